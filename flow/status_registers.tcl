# Each status register beside its pad, in the core row nearest the pad's core pin, locked before the placer's next
# pass. The pin must be valid by the next core edge at the pad into 10 pF, which a long route to the pad cell
# would not leave.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

foreach name $::env(STATUS_PADS) {
  set pad [$block findInst $name]
  if {$pad eq "NULL"} { utl::error FLW 981 "no status pad $name" }
  set net [[$pad findITerm c2p] getNet]
  set register {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} { set register [$iterm getInst] }
  }
  if {$register eq {}} { utl::error FLW 982 "the core pin of $name is not driven by a register" }

  # the core edge that faces the pad, and the row and site there
  set pin [[$pad findITerm c2p] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$register getMaster] getWidth]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} { $register setOrient [$row getOrient] }
  }
  $register setLocation $x $y
  $register setPlacementStatus LOCKED

  # the pad alone behind a strong buffer, since the register's own loads in the core slow its edge at the pad
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(STATUS_PAD_BUFFER)] ${name}_driver]
  set pad_net [odb::dbNet_create $block ${name}_driven]
  set pad_pin [$pad findITerm c2p]
  $pad_pin disconnect
  $pad_pin connect $pad_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $pad_net
  $buffer setOrient [$register getOrient]
  $buffer setLocation [expr {$x + $width}] $y
  $buffer setPlacementStatus LOCKED
  $buffer setDoNotTouch 1
  puts "status register: [$register getName] beside $name at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}
global_connect

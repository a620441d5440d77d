# A buffer beside each SRAM read pin that has a load. The read pins may drive only 64 fF at the slow corner, and
# the nets from the pin edge to the logic are long: after routing, timing repair had left read nets at 60 to 77 fF
# of extracted load. The net from the pin to its buffer stays a few um long and is kept from repair.
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster sg13g2_buf_4]
set offset [expr {int($::env(SRAM_BUFFER_OFFSET) * [$block getDbUnitsPerMicron])}]

set count 0
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} continue
  set outline [$memory getBBox]
  foreach pin [$memory getITerms] {
    if {![$pin isOutputSignal]} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue

    set name [string trim [regsub -all {[^A-Za-z0-9_]+} "[$memory getName]_[[$pin getMTerm] getName]" _] _]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set buffered [odb::dbNet_create $block ${name}_buffered]
    foreach load [$net getITerms] {
      if {[$load getInst] eq $memory} continue
      $load disconnect
      $load connect $buffered
    }
    foreach port [$net getBTerms] {
      $port disconnect
      $port connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered

    # on the pin's side of the memory, just outside its halo
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] - [$outline yMin] < [$outline yMax] - [$pin_box yMax]} {
      set y [expr {[$outline yMin] - $offset - [$buffer_master getHeight]}]
    } else {
      set y [expr {[$outline yMax] + $offset}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    incr count
  }
}
global_connect
puts "memory read pins: $count buffers of [$buffer_master getName] beside their pins"

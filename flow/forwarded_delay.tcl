# res_clk later by a fixed chain in front of its pad, so that its edges fall in the middle of the result port's
# window instead of 0.3 ns from its setup end at the slow corner with the duty cycle (specification, Result port)
set block [ord::get_db_block]
set db [ord::get_db]
set pad [$block findInst $::env(FORWARDED_DELAY_PAD)]
if {$pad eq "NULL"} { utl::error FLW 991 "no pad $::env(FORWARDED_DELAY_PAD)" }
set pin [$pad findITerm c2p]
set net [$pin getNet]
set box [$pin getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]

set number 0
foreach master_name $::env(FORWARDED_DELAY_CELLS) {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 992 "no master $master_name" }
  set cell [odb::dbInst_create $block $master forwarded_delay_$number]
  set out [odb::dbNet_create $block forwarded_delay_${number}_net]
  $pin disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out
  $pin connect $out
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  $cell setDoNotTouch 1
  set net $out
  incr number
}
global_connect
detailed_placement
puts "forwarded delay: $::env(FORWARDED_DELAY_CELLS) in front of $::env(FORWARDED_DELAY_PAD)"

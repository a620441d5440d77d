# Useful skew on the map read's capture: a delay cell behind each listed clock gate, so that the registers of the
# SRAM farthest along its early chain take the read later, where the paths that leave them have room (specification,
# Speed grade 125 MHz, Memories).
set block [ord::get_db_block]
set db [ord::get_db]
foreach gate_name $::env(CAPTURE_DELAY_GATES) {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} { utl::error FLW 993 "no clock gate $gate_name" }
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set name [string trim [regsub -all {[^A-Za-z0-9_]+} $gate_name _] _]
  foreach master_name $::env(CAPTURE_DELAY_CELLS) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 994 "no master $master_name" }
    set cell [odb::dbInst_create $block $master ${name}_delay]
    set gated [odb::dbNet_create $block ${name}_gated]
    $gated setSigType CLOCK
    $output disconnect
    $output connect $gated
    [$cell findITerm A] connect $gated
    [$cell findITerm X] connect $net
    set box [$gate getBBox]
    $cell setLocation [$box xMax] [$box yMin]
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
  }
  puts "capture delay: $::env(CAPTURE_DELAY_CELLS) behind $gate_name"
}
global_connect
detailed_placement

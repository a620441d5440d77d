set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin [dict create {*}$::env(SCAN_FLOP_MAP)]
set scan_enable [[[$block findInst u_io_scan_en] findITerm p2c] getNet]

# every flop becomes its scan twin, enabled from the scan_en pad; the chains are stitched after placement
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} continue

  set name [$inst getName]
  $inst rename "${name}.plain"
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$twin findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  [$twin findITerm SCE] connect $scan_enable
  incr count
}

set left [lsearch -all -inline [lmap inst [$block getInsts] { [$inst getMaster] getName }] sg13g2_df*]
if {[llength $left] > 0} {
  utl::error FLW 921 "[llength $left] flops have no scan twin, such as [lindex $left 0]"
}
puts "scan: $count flops replaced by scan flops"

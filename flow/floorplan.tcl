set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# area of the cells once every flop is a scan flop
set scan_twin [dict create {*}$::env(SCAN_FLOP_MAP)]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
  } elseif {[$master isCore]} {
    if {[dict exists $scan_twin [$master getName]]} {
      set master [$db findMaster [dict get $scan_twin [$master getName]]]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set cell_area [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]

# the outline is fixed in the settings; the utilization it gives this netlist is reported, and the flow check
# judges it against the target
scan "$::env(CORE_AREA)" "%f %f %f %f" core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "cells %.0f um2, macros %.0f um2, core %s, die %s: %.1f%% utilization" \
  $cell_area $macro_area $::env(CORE_AREA) $::env(DIE_AREA) [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# the divider's output buffer carries the forwarded clocks, and buffer removal must leave it
set_dont_touch [get_cells u_core/u_modulator/u_clock_out]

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

# square core at the target utilization, on a whole number of rows and sites
set grid 30.24
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set core_side [expr {ceil(sqrt(($cell_area + $macro_area) / $utilization) / $grid) * $grid}]

# pad ring outside the core, with room for the core ring and the pad connections
set core_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $::env(IO_LENGTH) + $::env(CORE_RING_SPACE)}]
set core_x0 [expr {ceil($core_offset / 0.48) * 0.48}]
set core_y0 [expr {ceil($core_offset / 3.78) * 3.78}]
set die_side [expr {ceil($core_side + 2 * max($core_x0, $core_y0))}]

set ::env(DIE_AREA) [format "0 0 %.0f %.0f" $die_side $die_side]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_x0 $core_y0 [expr {$core_x0 + $core_side}] [expr {$core_y0 + $core_side}]]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f um square, die %.0f um square" \
  $cell_area $macro_area $core_side $die_side]

# the divider's output buffer carries the forwarded clocks, and buffer removal must leave it
set_dont_touch [get_cells u_core/u_modulator/u_clock_out]

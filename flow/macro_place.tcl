set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# the memories, by instance and master
set map_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set fifo_master RM_IHPSG13_2P_512x32_c2_bm_bist
set expected [dict create \
  u_core/u_map0/u_macro $map_master u_core/u_map1/u_macro $map_master \
  u_core/u_map2/u_macro $map_master u_core/u_map3/u_macro $map_master \
  u_core/u_fifo_lo/u_macro $fifo_master u_core/u_fifo_hi/u_macro $fifo_master]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock] && ![dict exists $expected $name]} {
    utl::error FLW 911 "macro $name has no place in the floorplan"
  }
}
dict for {name master} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    utl::error FLW 912 "the floorplan needs $name, an instance of $master"
  }
}
set map_cell [[ord::get_db] findMaster $map_master]
set fifo_cell [[ord::get_db] findMaster $fifo_master]
set map_width [expr {[$map_cell getWidth] / double($dbu)}]
set map_height [expr {[$map_cell getHeight] / double($dbu)}]
set fifo_width [expr {[$fifo_cell getWidth] / double($dbu)}]
set fifo_height [expr {[$fifo_cell getHeight] / double($dbu)}]

# positions on the site grid and on whole rows
proc site_x {x} { expr {floor($x / 0.48) * 0.48} }
proc row_y {y core_y0} { expr {$core_y0 + floor(($y - $core_y0) / 3.78) * 3.78} }

# lower map row above the south band, pins turned north towards the lane field
set lower_y [row_y [expr {$core_y0 + $::env(SOUTH_BAND_HEIGHT)}] $core_y0]
place_macro -macro_name u_core/u_map2/u_macro -location [list [site_x $core_x0] $lower_y] -orientation MX -exact
place_macro -macro_name u_core/u_map3/u_macro -location [list [site_x [expr {$core_x1 - $map_width}]] $lower_y] -orientation MX -exact

# result fifo against the north edge, pins facing south
set fifo_y [row_y [expr {$core_y1 - $fifo_height}] $core_y0]
place_macro -macro_name u_core/u_fifo_lo/u_macro -location [list [site_x $core_x0] $fifo_y] -orientation R0 -exact
place_macro -macro_name u_core/u_fifo_hi/u_macro -location [list [site_x [expr {$core_x1 - $fifo_width}]] $fifo_y] -orientation R0 -exact

# upper map row below the north channel, pins facing south towards the lane field
set upper_y [row_y [expr {$fifo_y - $::env(NORTH_CHANNEL_HEIGHT) - $map_height}] $core_y0]
place_macro -macro_name u_core/u_map0/u_macro -location [list [site_x $core_x0] $upper_y] -orientation R0 -exact
place_macro -macro_name u_core/u_map1/u_macro -location [list [site_x [expr {$core_x1 - $map_width}]] $upper_y] -orientation R0 -exact

# soft blockages over the channels between facing macros, so that their wires get out
set macros [lmap name [dict keys $expected] { $block findInst $name }]
foreach lower $macros {
  foreach upper $macros {
    set a [$lower getBBox]
    set b [$upper getBBox]
    set left [expr {max([$a xMin], [$b xMin])}]
    set right [expr {min([$a xMax], [$b xMax])}]
    set gap [expr {([$b yMin] - [$a yMax]) / double($dbu)}]
    if {$right > $left && $gap > 0 && $gap < $::env(MACRO_CHANNEL_LIMIT)} {
      create_blockage -soft -region [list [expr {$left / double($dbu)}] [expr {[$a yMax] / double($dbu)}] \
        [expr {$right / double($dbu)}] [expr {[$b yMin] / double($dbu)}]]
    }
  }
}

# registers that the floorplan pins down: the adc capture under the south pads, the modulator at the mouth of the
# south corridor above the clock root, from where its epoch reaches every channel, and the result port between the
# fifos under the north pads
proc fence {name x0 y0 x1 y1 prefix} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $prefix [string map {\\ {}} [$inst getName]]]} {
      $region addInst $inst
      incr count
    }
  }
  if {$count == 0} { utl::error FLW 913 "fence $name holds no register named $prefix" }
  puts "fence $name: $count registers"
}

set halo [expr {int([lindex $::env(MACRO_PLACE_HALO) 1] * $dbu)}]
set adc_first [[[$block findInst u_io_adc_data_13] getBBox] xMin]
set adc_last [[[$block findInst u_io_adc_data_0] getBBox] xMax]
set band [expr {40 * $dbu}]
fence adc_capture [expr {max($adc_first, [$core xMin])}] [$core yMin] [expr {min($adc_last, [$core xMax])}] \
  [expr {[$core yMin] + $band}] u_core/u_adc_capture/*
set clock_pad [[$block findInst u_io_adc_clk] getBBox]
set clock_x [expr {([$clock_pad xMin] + [$clock_pad xMax]) / 2}]
set corridor_west [expr {[[[$block findInst u_core/u_map2/u_macro] getBBox] xMax] + $halo}]
set corridor_east [expr {[[[$block findInst u_core/u_map3/u_macro] getBBox] xMin] - $halo}]
set corridor_bottom [[[$block findInst u_core/u_map2/u_macro] getBBox] yMin]
lassign $::env(MODULATOR_FENCE) reach height
fence modulator [expr {max($corridor_west, $clock_x - int($reach * $dbu))}] $corridor_bottom \
  [expr {min($corridor_east, $clock_x + int($reach * $dbu))}] [expr {$corridor_bottom + int($height * $dbu)}] \
  u_core/u_modulator/*
set fifo_west [[[$block findInst u_core/u_fifo_lo/u_macro] getBBox] xMax]
set fifo_east [[[$block findInst u_core/u_fifo_hi/u_macro] getBBox] xMin]
fence result_port [expr {$fifo_west + $halo}] [expr {[$core yMax] - $band}] [expr {$fifo_east - $halo}] [$core yMax] \
  u_core/u_result_tx/*

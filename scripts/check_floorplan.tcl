# usage: openroad -exit scripts/check_floorplan.tcl, with CHECK_LEFS, CHECK_DEF and CHECK_CONFIG set
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# a setting of the flow's configuration files, of which the last one that sets it counts
proc flow_setting {name} {
  set found ""
  foreach path $::env(CHECK_CONFIG) {
    set file [open $path]
    set text [read $file]
    close $file
    if {[regexp -line "^export $name *\\??= *(.*)$" $text -> value]} { set found [string trim $value] }
  }
  if {$found eq ""} { fail "flow setting $name is missing" }
  return $found
}

# instances by name without the escapes that hierarchical names carry in DEF
set instances [dict create]
foreach cell [$block getInsts] {
  dict set instances [string map {\\ {}} [$cell getName]] $cell
}

proc inst {name} {
  global instances
  if {![dict exists $instances $name]} {
    fail "instance $name is missing"
    return NULL
  }
  return [dict get $instances $name]
}

proc plain_name {cell} {
  string map {\\ {}} [$cell getName]
}

# utilization of the core by cells and macros
set core [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $dbu / $dbu}]
set used 0.0
foreach cell [$block getInsts] {
  set master [$cell getMaster]
  if {[$master isBlock] || [$master isCore]} {
    set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.1f%% of a %.0f um2 core" $utilization $core_area]
# the placed design holds the tree's and repair's cells beyond the outline's target
set target [flow_setting CORE_UTILIZATION_TARGET]
set lowest [expr {$target - 4.0}]
set highest [expr {$target + 10.0}]
if {$utilization < $lowest || $utilization > $highest} {
  fail [format "utilization %.1f%% is outside %.0f%% to %.0f%% around the %s%% target" $utilization $lowest $highest $target]
}
set width [expr {([$core xMax] - [$core xMin]) / $dbu}]
set height [expr {([$core yMax] - [$core yMin]) / $dbu}]
if {abs($width - $height) > 1.0} { fail "core is $width by $height um, not square" }

# macro rows and orientations
set map_rows {
  u_core/u_map2/u_macro MX west lower
  u_core/u_map3/u_macro MX east lower
  u_core/u_map0/u_macro R0 west upper
  u_core/u_map1/u_macro R0 east upper
  u_core/u_fifo_lo/u_macro R0 west top
  u_core/u_fifo_hi/u_macro R0 east top
}
set row_y [dict create]
foreach {name orientation side row} $map_rows {
  set macro [inst $name]
  if {$macro eq "NULL"} continue
  set box [$macro getBBox]
  if {[$macro getOrient] ne $orientation} { fail "$name is [$macro getOrient], not $orientation" }
  if {$side eq "west" && [$box xMin] - [$core xMin] > 2 * $dbu} { fail "$name is not flush with the west core edge" }
  if {$side eq "east" && [$core xMax] - [$box xMax] > 2 * $dbu} { fail "$name is not flush with the east core edge" }
  dict lappend row_y $row [$box yMin]
}
foreach row {lower upper top} {
  if {![dict exists $row_y $row]} continue
  if {[llength [lsort -unique [dict get $row_y $row]]] != 1} { fail "the $row macro row is not level" }
}
if {[dict size $row_y] == 3 && !([lindex [dict get $row_y lower] 0] < [lindex [dict get $row_y upper] 0] &&
      [lindex [dict get $row_y upper] 0] < [lindex [dict get $row_y top] 0])} {
  fail "macro rows are not lower maps, upper maps, fifos from south to north"
}

# keep-outs: a halo round each macro, and soft blockages in the channels
set halo [lindex [flow_setting MACRO_PLACE_HALO] 0]
set intruders 0
foreach {name orientation side row} $map_rows {
  set macro [inst $name]
  if {$macro eq "NULL"} continue
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo * $dbu}]
  set y0 [expr {[$box yMin] - $halo * $dbu}]
  set x1 [expr {[$box xMax] + $halo * $dbu}]
  set y1 [expr {[$box yMax] + $halo * $dbu}]
  foreach cell [$block getInsts] {
    if {![[$cell getMaster] isCore]} continue
    set other [$cell getBBox]
    if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
      incr intruders
    }
  }
}
if {$intruders > 0} { fail "$intruders cells lie inside a macro halo of $halo um" }
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
if {$soft < 2} { fail "found $soft soft blockages, fewer than the two macro channels" }

# pad order on each side, west to east and south to north
set pad_order {
  south {u_io_s_iovdd0 u_io_mod_code u_io_mod_clk u_io_adc_ovr u_io_adc_data_13 u_io_adc_data_12 u_io_adc_data_11 u_io_adc_data_10 u_io_adc_data_9 u_io_adc_data_8 u_io_adc_data_7 u_io_adc_clk u_io_adc_data_6 u_io_adc_data_5 u_io_adc_data_4 u_io_adc_data_3 u_io_adc_data_2 u_io_adc_data_1 u_io_adc_data_0 u_io_s_iovss0}
  north {u_io_n_vdd0 u_io_n_vss0 u_io_n_iovdd0 u_io_n_iovss0 u_io_n_vdd1 u_io_n_vss1 u_io_n_iovdd1 u_io_res_data_3 u_io_res_data_2 u_io_res_valid u_io_res_clk u_io_res_data_1 u_io_res_data_0 u_io_n_iovss1 u_io_n_vdd2 u_io_n_vss2 u_io_n_iovdd2 u_io_n_iovss2 u_io_n_vdd3 u_io_n_vss3}
  east {u_io_e_vdd0 u_io_e_vss0 u_io_scan_in_0 u_io_scan_in_1 u_io_scan_in_2 u_io_scan_in_3 u_io_e_iovdd0 u_io_e_iovss0 u_io_scan_en u_io_test_mode u_io_e_vdd1 u_io_e_vss1 u_io_scan_out_0 u_io_scan_out_1 u_io_scan_out_2 u_io_scan_out_3 u_io_e_iovdd1 u_io_e_iovss1 u_io_e_vdd2 u_io_e_vss2}
  west {u_io_w_vdd0 u_io_w_vss0 u_io_rst_n u_io_sync_in u_io_w_iovdd0 u_io_w_iovss0 u_io_irq u_io_lock u_io_w_vdd1 u_io_w_vss1 u_io_w_iovdd1 u_io_w_iovss1 u_io_spi_cs_n u_io_spi_sclk u_io_spi_mosi u_io_spi_miso u_io_w_iovdd2 u_io_w_iovss2 u_io_w_vdd2 u_io_w_vss2}
}
set die [$block getDieArea]
dict for {side names} $pad_order {
  set previous -1
  foreach name $names {
    set pad [inst $name]
    if {$pad eq "NULL"} continue
    set box [$pad getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [dict create \
      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
      west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set on_side [expr {$nearest eq $side}]
    set position [expr {$side in {south north} ? $x : $y}]
    if {!$on_side} { fail "$name is not on the $side side" }
    if {$position <= $previous} { fail "$name is out of order on the $side side" }
    set previous $position
  }
}

# scan: every flop a scan flop, four chains from the scan input pads to the scan output gates, and the spare
# flip-flops outside them
set scan_flops 0
foreach cell [$block getInsts] {
  set master [[$cell getMaster] getName]
  if {[string match sg13g2_dfrbp* $master]} { fail "[plain_name $cell] is not a scan flop" }
  if {[string match sg13g2_sdf* $master] && ![string match spare_* [plain_name $cell]]} { incr scan_flops }
}
proc load_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}
# the next element of a chain behind a net, through buffers and inverter pairs that repair put in the path; on a
# high-fanout net of the compact part the next flop stands 14 levels down its repair tree
proc chain_step {net chain depth inversions} {
  if {$depth > 32} { return NULL }
  set through {}
  foreach iterm [load_of $net] {
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set even [expr {$inversions % 2 == 0}]
    if {$even && [string match sg13g2_sdf* $master] && $pin eq "SCD"} {
      return [list [[$cell findITerm Q] getNet] $cell]
    } elseif {$even && [string match sg13g2_dllrq* $master] && $pin eq "D"} {
      return [list [[$cell findITerm Q] getNet]]
    } elseif {$even && [plain_name $cell] eq "u_core/u_scan_gate_$chain" && $pin eq "B"} {
      return END
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend through [list [[$cell findITerm X] getNet] $inversions]
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      lappend through [list [[$cell findITerm Y] getNet] [expr {$inversions + 1}]]
    }
  }
  foreach branch $through {
    set found [chain_step [lindex $branch 0] $chain [expr {$depth + 1}] [lindex $branch 1]]
    if {$found ne "NULL"} { return $found }
  }
  return NULL
}

set lengths {}
set chained 0
for {set chain 0} {$chain < 4} {incr chain} {
  set pad [inst u_io_scan_in_$chain]
  if {$pad eq "NULL"} continue
  set net [[$pad findITerm p2c] getNet]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set found [chain_step $net $chain 0 0]
    set next [lindex $found 0]
    if {[llength $found] == 2} {
      incr length
      set last [lindex $found 1]
    }
    if {$next eq "END"} break
    if {$next eq "NULL"} {
      fail "scan chain $chain stops after $length flops at net [$net getName] without reaching u_core/u_scan_gate_$chain"
      break
    }
    set net $next
  }
  if {$last ne "" && [regexp {(^|/)stage1(\$|$)} [plain_name $last]]} {
    fail "scan chain $chain ends on a synchronizer's first stage [$last getName]"
  }
  lappend lengths $length
  incr chained $length
}
puts "scan chains: $lengths of $scan_flops scan flops"
if {$chained != $scan_flops} { fail "chains hold $chained flops, the design $scan_flops" }
if {[llength $lengths] == 4 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "scan chains are not balanced: $lengths"
}

# routing layers
if {[flow_setting MAX_ROUTING_LAYER] ne "Metal5"} { fail "signals may be routed above Metal5" }
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[string match TopMetal* [[$shape getTechLayer] getName]]} {
      fail "signal net [$net getName] is routed on TopMetal"
      break
    }
  }
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"

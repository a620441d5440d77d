set start [clock seconds]
set report_file $::env(ECO_REPORT)
set details_file [file rootname $report_file]_paths.txt
set report [open $report_file w]
set details [open $details_file w]

proc note {text} {
  puts $::report $text
  puts "eco: $text"
}

# routed design, both corners, both modes
read_db $::env(ECO_DB)
set block [ord::get_db_block]
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
foreach mode {func shift} {
  read_sdc -mode $mode $::env(ECO_SDC_DIR)/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
read_spef -name slow $::env(ECO_SPEF_SLOW)
read_spef -name fast $::env(ECO_SPEF_FAST)
set scenes {}
foreach mode {func shift} {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES) -spef $corner
    lappend scenes ${mode}_$corner
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl

note "design $::env(ECO_DB)"
note "parasitics $::env(ECO_SPEF_SLOW) (slow), $::env(ECO_SPEF_FAST) (fast)"
note "constraints $::env(ECO_SDC_DIR)/func.sdc, shift.sdc"

# The pads and bond pads carry their supply on both top metals, joined by TopVia2 arrays of their own. The via step
# of flow/pad_supply.tcl joins the supply shapes that overlap on TopMetal1 and TopMetal2, the cells' pins among them,
# and so also lays arrays of its own over the cells' ones, off their grid, which breaks the kit's rules TV2.a and
# TV2.b. Over a pad or a bond pad only the arrays centred where two of the grid's own shapes overlap, a strap and its
# patch, stay. The others are taken off in this last layout step, just before the database is written, and not where
# they are laid, since the timing repair of the layout steps between reads the supply grid and would place cells
# otherwise.
proc remove_pad_vias {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set top1 [$tech findLayer TopMetal1]
  set top2 [$tech findLayer TopMetal2]
  set pads {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master getName] eq $::env(IO_BONDPAD_NAME)} { lappend pads [$inst getBBox] }
  }
  set removed 0
  set kept 0
  foreach name {VDD VSS} {
    set shapes1 {}
    set shapes2 {}
    set vias {}
    foreach wire [[$block findNet $name] getSWires] {
      foreach sbox [$wire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
          if {[$via getBottomLayer] eq $top1 && [$via getTopLayer] eq $top2} { lappend vias $sbox }
        } elseif {[$sbox getTechLayer] eq $top1} {
          lappend shapes1 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        } elseif {[$sbox getTechLayer] eq $top2} {
          lappend shapes2 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    foreach sbox $vias {
      set over_pad 0
      foreach pad $pads {
        if {[$sbox xMax] > [$pad xMin] && [$sbox xMin] < [$pad xMax] && [$sbox yMax] > [$pad yMin]
            && [$sbox yMin] < [$pad yMax]} {
          set over_pad 1
          break
        }
      }
      if {!$over_pad} continue
      set x [$sbox xCenter]
      set y [$sbox yCenter]
      set own 0
      foreach a $shapes1 {
        lassign $a ax0 ay0 ax1 ay1
        if {$x <= $ax0 || $x >= $ax1 || $y <= $ay0 || $y >= $ay1} continue
        foreach b $shapes2 {
          lassign $b bx0 by0 bx1 by1
          if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
            set own 1
            break
          }
        }
        if {$own} break
      }
      if {$own} {
        incr kept
      } else {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
  puts "pad vias: $removed TopVia2 arrays taken off the pads' and bond pads' own supply pins, $kept kept on the straps"
  return $removed
}

# The output pads drive the board load of the constraints, far beyond their Liberty limits, and the nets from
# the pads to the ports may not be buffered. Limits on nets that reach a port are listed but not repaired.
proc on_board_net {pin} {
  if {[string first / $pin] < 0} {
    return 1
  }
  set iterm [$::block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  return [expr {[llength [[$iterm getNet] getBTerms]] > 0}]
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

# violations of every scene, counted and listed
proc check_scenes {stage} {
  set scratch $::details_file.scene
  set total 0
  set pins [dict create slew {} capacitance {} fanout {}]
  note ""
  note "$stage"
  note [format "  %-11s %9s %9s %6s %9s %9s %6s %6s %6s %7s %7s" scene setup_wns setup_tns ends \
    hold_wns hold_tns ends slew cap fanout waived]
  foreach scene $::scenes {
    set counts {}
    foreach side {max min} {
      report_checks -scenes $scene -path_delay $side -slack_max 0 -group_path_count 100000 \
        -endpoint_path_count 1 -format end -digits 3 > $scratch
      set ends 0
      foreach line [read_lines $scratch] {
        if {[string match "*(VIOLATED)*" $line]} {
          incr ends
          puts $::details "$stage $scene $side $line"
        }
      }
      set object [sta::find_scene $scene]
      if {($ends > 0) != ([sta::worst_slack_scene $object $side] < 0)} {
        utl::error FLW 962 "$scene: $ends ends read as violated against a worst $side slack of\
          [sta::worst_slack_scene $object $side] s"
      }
      lappend counts [expr {1e9 * [sta::worst_slack_scene $object $side]}] \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $object $side]}] $ends
      incr total $ends
    }
    report_check_types -scenes $scene -violators -max_slew -max_capacitance -max_fanout > $scratch
    array set limits {slew 0 capacitance 0 fanout 0}
    set waived 0
    set kind ""
    foreach line [read_lines $scratch] {
      if {[regexp {^max (slew|capacitance|fanout)} $line -> found]} {
        set kind $found
      } elseif {[string match "*(VIOLATED)*" $line]} {
        if {$kind eq ""} {
          utl::error FLW 960 "limit violation outside a section: $line"
        }
        regexp {^(\S+)} $line -> pin
        dict lappend pins $kind $pin
        if {[on_board_net $pin]} {
          incr waived
          puts $::details "$stage $scene board $kind $line"
        } else {
          incr limits($kind)
          incr total
          puts $::details "$stage $scene $kind $line"
        }
      }
    }
    lassign $counts setup_wns setup_tns setup_ends hold_wns hold_tns hold_ends
    note [format "  %-11s %9.3f %9.3f %6d %9.3f %9.3f %6d %6d %6d %7d %7d" $scene $setup_wns $setup_tns \
      $setup_ends $hold_wns $hold_tns $hold_ends $limits(slew) $limits(capacitance) $limits(fanout) $waived]
  }
  file delete $scratch

  # every pin over a limit in some scene, as the timer counts them
  foreach kind {slew capacitance fanout} {
    set read [llength [lsort -unique [dict get $pins $kind]]]
    set counted [sta::max_${kind}_violation_count]
    if {$read != $counted} {
      utl::error FLW 963 "$read pins read over their $kind limit, where the timer counts $counted"
    }
  }
  return $total
}

if {[info exists ::env(ECO_CHECK_ONLY)]} {
  set violations [check_scenes "after, as extracted"]
  note ""
  note "$violations violations"
  note "run time [expr {[clock seconds] - $start}] s"
  close $report
  close $details
  exit
}

set violations [check_scenes "before, as routed"]
if {$violations == 0} {
  note ""
  set removed [remove_pad_vias]
  if {$removed == 0} {
    note "nothing to repair: the database is written unchanged"
  } else {
    note "no timing repair: the database is written with $removed via arrays over the pads taken off"
  }
  note "run time [expr {[clock seconds] - $start}] s"
  write_db $::env(ECO_RESULT)
  close $report
  close $details
  exit
}
note ""
note "$violations violations: repair"

# what the repair may change
proc pin_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient]
  }
  return [lsort $pins]
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [pin_signature $net]
  }
}

# board nets stay as they are
set board_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend board_nets $net
  }
}

set_dont_use $::env(DONT_USE_CELLS)
set cells_before [llength [$block getInsts]]
remove_fillers
set fillers [expr {$cells_before - [llength [$block getInsts]]}]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# A functional ECO's repair may change only the ECO's own cells and add new ones, so that every cell of the
# release it started from stays as its frozen comparison wants it.
set held_cells {}
if {[info exists ::env(ECO_OWN_PREFIX)] && $::env(ECO_OWN_PREFIX) ne ""} {
  foreach inst [$block getInsts] {
    if {![string match $::env(ECO_OWN_PREFIX)* [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
}

set design_args {}
if {[info exists ::env(CAP_MARGIN)] && $::env(CAP_MARGIN) ne ""} {
  lappend design_args -cap_margin $::env(CAP_MARGIN)
}
if {[info exists ::env(SLEW_MARGIN)] && $::env(SLEW_MARGIN) ne ""} {
  lappend design_args -slew_margin $::env(SLEW_MARGIN)
}
repair_design {*}$design_args

set setup_margin 0
if {[info exists ::env(SETUP_SLACK_MARGIN)] && $::env(SETUP_SLACK_MARGIN) ne ""} {
  set setup_margin $::env(SETUP_SLACK_MARGIN)
}
# the ECO's own hold margin, smaller than the flow's, so that it pads only the ends that fail
set hold_margin $::env(ECO_HOLD_SLACK_MARGIN)
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

foreach net $board_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}

# legalize new and resized cells around the others
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed [expr {$cells_before - $fillers - ([llength [$block getInsts]] - $added)}]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
note "cells: $added added, $resized resized, $removed removed, [llength $locked] held in place"

# wires of nets whose pins changed are routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [pin_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
note "nets routed again: $rerouted"

global_route -end_incremental
set drc_file [file rootname $report_file]_drc.rpt
detailed_route -output_drc $drc_file -verbose 1
set route_violations 0
foreach line [read_lines $drc_file] {
  if {[string match "violation type*" $line]} {
    incr route_violations
  }
}
if {$route_violations == 0 && [file size $drc_file] > 0} {
  utl::error FLW 964 "$drc_file lists violations in a form not read here"
}
note "detailed routing: $route_violations violations"
set antenna_violations [check_antennas -report_file [file rootname $report_file]_antennas.txt]
note "antennas: $antenna_violations violations"

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

note "run time [expr {[clock seconds] - $start}] s"
close $report
close $details

# a result with routing violations is kept aside, so that make does not take it
if {$route_violations > 0 || $antenna_violations > 0} {
  write_db [file rootname $::env(ECO_RESULT)]_drc.odb
  utl::error FLW 961 "detailed routing left $route_violations violations and $antenna_violations antenna violations"
}
remove_pad_vias
write_db $::env(ECO_RESULT)

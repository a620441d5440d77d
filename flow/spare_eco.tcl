set start [clock seconds]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  puts $::report $text
  puts "eco: $text"
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
foreach mode {func shift} {
  read_sdc -mode $mode $::env(ECO_SDC_DIR)/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
read_spef -name extracted $::env(ECO_SPEF)
set scenes {}
foreach mode {func shift} {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES) -spef extracted
    lappend scenes ${mode}_$corner
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
note "design $::env(ECO_DB)"
note "spares $::env(ECO_SPARES)"

# timing of the start design on its own extraction
note "before, as extracted"
note [format "  %-11s %9s %9s" scene setup_wns hold_wns]
foreach scene $scenes {
  set object [sta::find_scene $scene]
  note [format "  %-11s %9.3f %9.3f" $scene [expr {1e9 * [sta::worst_slack_scene $object max]}] \
    [expr {1e9 * [sta::worst_slack_scene $object min]}]]
}

# every net's pins and every cell's place, to prove later that only the new nets changed
proc pin_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
  }
  return [lsort $pins]
}

set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [pin_signature $net]
  }
}
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# fillers come out; those that no spare overlaps go back in their places later
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $::env(FILL_CELLS) [$master getName]] >= 0} {
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# spares and their ties at their cluster's centre, dont-touch once connected
set spares [read_lines $::env(ECO_SPARES)]
set added {}
set new_nets {}
set centres [dict create]
foreach line $spares {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    net {
      set name [lindex $fields 1]
      if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 991 "the spares add net $name, which the design holds already"
      }
      odb::dbNet_create $block $name
      lappend new_nets $name
    }
    cell {
      lassign $fields kind name master_name x y
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 992 "no cell $master_name for $name"
      }
      if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 993 "the spares add cell $name, which the design holds already"
      }
      set inst [odb::dbInst_create $block $master $name]
      dict set centres $name [list $x $y]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend added $inst
    }
    connect {
      lassign $fields kind name pin net_name
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        utl::error FLW 994 "the spares connect $name/$pin to $net_name, and one of them is missing"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 995 "$name has no pin $pin"
      }
      $iterm connect $net
    }
    default {
      utl::error FLW 996 "unread line in $::env(ECO_SPARES): $line"
    }
  }
}
global_connect
foreach inst $added {
  $inst setDoNotTouch 1
}
foreach name $new_nets {
  [$block findNet $name] setDoNotTouch 1
}
set kinds [dict create]
set clusters [dict create]
foreach inst $added {
  dict incr kinds [[$inst getMaster] getName]
  regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster
  dict set clusters $cluster 1
}
note "spares: [llength $added] cells in [dict size $clusters] clusters, [llength $new_nets] tie nets"
dict for {kind count} $kinds {
  note "  $kind $count"
}

# legal sites near each centre, with every cell of the design locked
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original $name]} continue
  lassign [dict get $original $name] master location orient
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
    puts "moved: $name $master $location $orient to [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
}
if {$moved > 0} {
  utl::error FLW 997 "$moved cells of the design moved or changed"
}
set spread 0
foreach inst $added {
  lassign [$inst getLocation] x y
  lassign [dict get $centres [$inst getName]] u v
  set spread [expr {max($spread, hypot($x / double($dbu) - $u, $y / double($dbu) - $v))}]
}
note [format "placement: 0 cells of the design moved, spares placed up to %.1f um from their centres" $spread]

# only the new nets may have changed
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $signatures $name]} {
    if {[dict get $signatures $name] ne [pin_signature $net]} {
      utl::error FLW 998 "net $name of the design changed its pins"
    }
    continue
  }
  if {[lsearch -exact $new_nets $name] < 0} {
    utl::error FLW 999 "net $name is new, and not one of the spares"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr routed
}
note "nets routed: $routed, all new"

global_route -end_incremental
set drc_file [file rootname $::env(ECO_REPORT)]_drc.rpt
set antenna_file [file rootname $::env(ECO_REPORT)]_antennas.txt
detailed_route -output_drc $drc_file -verbose 1

proc route_violations {path} {
  set count 0
  foreach line [read_lines $path] {
    if {[string match "violation type*" $line]} {
      incr count
    }
  }
  if {$count == 0 && [file size $path] > 0} {
    utl::error FLW 990 "$path lists violations in a form not read here"
  }
  return $count
}

set violations [route_violations $drc_file]
set antennas [check_antennas -report_file $antenna_file]
note "detailed routing: $violations violations, $antennas antenna violations"
set round 0
while {$antennas > 0 && $round < 3} {
  incr round
  repair_antennas -ratio_margin 30
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $original [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  detailed_route -output_drc $drc_file -verbose 1
  set violations [route_violations $drc_file]
  set antennas [check_antennas -report_file $antenna_file]
  note "antenna round $round: $violations routing violations, $antennas antenna violations"
}

# fillers back where no spare stands, and new ones in the gaps left
set spans [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set clash 0
  if {[dict exists $spans $y]} {
    foreach span [dict get $spans $y] {
      if {[lindex $span 0] < $right && $x < [lindex $span 1]} {
        set clash 1
        break
      }
    }
  }
  if {$clash} continue
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
set before_fill [llength [$block getInsts]]
filler_placement -prefix ECO2_FILLER_ $::env(FILL_CELLS)
set new_fillers [expr {[llength [$block getInsts]] - $before_fill}]
check_placement -verbose
global_connect
note "fillers: [expr {[llength $fillers] - $restored}] of [llength $fillers] removed where spares stand,\
  $new_fillers new ones in the gaps left"

# what the frozen comparison will find taken out of the design
set out [open [file rootname $::env(ECO_REPORT)]_removed.txt w]
set removed 0
foreach name [lsort [dict keys $original]] {
  if {[$block findInst $name] eq "NULL"} {
    puts $out $name
    incr removed
  }
}
close $out
note "removed from the design: $removed cells, all fillers"
foreach name [read_lines [file rootname $::env(ECO_REPORT)]_removed.txt] {
  if {$name ne "" && [lsearch -exact $::env(FILL_CELLS) [lindex [dict get $original $name] 0]] < 0} {
    utl::error FLW 989 "$name was removed, and is not a filler"
  }
}

note "run time [expr {[clock seconds] - $start}] s"
close $report
if {$violations > 0 || $antennas > 0} {
  write_db [file rootname $::env(ECO_RESULT)]_drc.odb
  utl::error FLW 988 "detailed routing left $violations violations and $antennas antenna violations"
}
write_db $::env(ECO_RESULT)

set start [clock seconds]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  puts $::report $text
  puts "eco: $text"
}

# new names take the database's escapes, so that they read as flat names like the others
proc flat_name {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}

# new cells take the release's own prefix, since an earlier ECO's names stand in the database
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1_"}]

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
foreach mode {func shift} {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
note "design $::env(ECO_DB)"
note "patch $::env(ECO_PATCH)"

# every net's pins, to find the nets whose wiring must change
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

# fillers come out for the new cells; those that no new cell overlaps go back in their places later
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

# the patch: new nets and cells, then the changed registers rewired. The gates it removes go last, once repair
# is done, because repair names its buffers by a counter and would reuse the names of cells gone before it.
set patch [read_lines $::env(ECO_PATCH)]
set added {}
set registers {}
foreach line $patch {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    net {
      if {[$block findNet [lindex $fields 1]] ne "NULL"} {
        utl::error FLW 971 "the patch adds net [lindex $fields 1], which the design holds already"
      }
      odb::dbNet_create $block [flat_name [lindex $fields 1]]
    }
    cell - register {
      lassign $fields kind name master_name x y
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 972 "no cell $master_name for $name"
      }
      set inst [odb::dbInst_create $block $master [flat_name $name]]
      if {$inst eq "NULL"} {
        utl::error FLW 973 "cell $name could not be added"
      }
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend added $name
      if {$kind eq "register"} {
        lappend registers $inst
      }
    }
  }
}
foreach line $patch {
  set fields [split $line \t]
  set kind [lindex $fields 0]
  if {$kind ne "connect" && $kind ne "rewire"} continue
  lassign $fields kind name pin net_name
  set inst [$block findInst $name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    utl::error FLW 974 "the patch connects $name/$pin to $net_name, and one of them is missing"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 975 "$name has no pin $pin"
  }
  if {$kind eq "rewire"} {
    $iterm disconnect
  }
  $iterm connect $net
}
global_connect
note "patch: [llength $added] cells added, of them [llength $registers] registers"

# the design's cells stay where they are
proc hold_in_place {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::original [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc release {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

set held [hold_in_place]
detailed_placement
release $held
check_placement -verbose

# each new register joins the chain of its nearest register on the same clock net's tree, right behind it
proc scan_successor {inst} {
  set net [[$inst findITerm Q] getNet]
  # spare flip-flops have no output net
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name eq "SCD" || ([string match sg13g2_dllr* [[[$iterm getInst] getMaster] getName]] && $name eq "D")} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Both new scan hops get a delay cell. Hold repair on placement estimates read them up to 0.3 ns slower than
# routed, and could not mend them on nets driven by the design's own flip-flops.
set delay_master [$db findMaster sg13g2_dlygate4sd3_1]
set delays 0
proc scan_delay {net register} {
  set name ${::prefix}scan_delay_$::delays
  incr ::delays
  set inst [odb::dbInst_create $::block $::delay_master $name]
  $inst setLocation {*}[$register getLocation]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return $output
}

set chains {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || ![dict exists $original [$inst getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  set next [scan_successor $inst]
  if {$clock eq "NULL" || $next eq "NULL"} continue
  lappend chains [list $inst [clock_root $clock] $next [[$inst findITerm SCE] getNet]]
}
# Each new register takes its clock from a leaf of its tree near its place, now that the place is known; the patch
# only named a net of the right tree. The leaves around the register file are full, and the nearest with room lay up
# to 960 um away, which broke sign-off's clock slew limit. A register with no leaf with room within reach gets a
# new leaf buffer, of the nearest leaf buffer's size, on that leaf buffer's own branch net, and the buffer takes
# the other new registers near it.
set reach [expr {60 * $dbu}]
set leaves [dict create]
foreach entry $chains {
  lassign $entry inst root
  set leaf [[$inst findITerm CLK] getNet]
  dict set leaves $root [$leaf getName] $leaf
}

proc nearest_leaf {leaves x y room} {
  set best ""
  dict for {name leaf} $leaves {
    if {$room && [fanout $leaf] >= 8} continue
    set driver [[$leaf getFirstOutput] getInst]
    lassign [$driver getLocation] u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  return $best
}

set new_leaves {}
set waiting $registers
while {[llength $waiting]} {
  set waiting [lassign $waiting register]
  set clock [$register findITerm CLK]
  set root [clock_root [$clock getNet]]
  if {![dict exists $leaves $root]} {
    utl::error FLW 980 "no leaf of the clock tree of [$register getName]"
  }
  lassign [$register getLocation] x y
  set best [nearest_leaf [dict get $leaves $root] $x $y 1]
  if {$best ne "" && [lindex $best 0] <= $reach} {
    $clock disconnect
    $clock connect [lindex $best 1]
    continue
  }

  # a new leaf on the branch of the nearest leaf buffer whose branch has room
  set branch ""
  set template ""
  set best_distance ""
  dict for {name leaf} [dict get $leaves $root] {
    set driver [[$leaf getFirstOutput] getInst]
    set parent [[$driver findITerm A] getNet]
    if {[fanout $parent] >= 8} continue
    lassign [$driver getLocation] u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set branch $parent
      set template $driver
    }
  }
  if {$branch eq ""} {
    utl::error FLW 981 "no branch with room on the clock tree of [$register getName]"
  }
  set name ${::prefix}clock_leaf_[llength $new_leaves]
  set buffer [odb::dbInst_create $block [$template getMaster] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm X] connect $net
  lappend new_leaves $buffer
  dict set leaves $root [$net getName] $net
  $clock disconnect
  $clock connect $net

  # the new registers nearest to it join it, up to the fanout limit
  set others {}
  foreach other $waiting {
    lassign [$other getLocation] u v
    lappend others [list [expr {abs($u - $x) + abs($v - $y)}] $other]
  }
  set taken {}
  foreach entry [lsort -integer -index 0 $others] {
    lassign $entry distance other
    if {[fanout $net] >= 8 || $distance > 2 * $reach} break
    [$other findITerm CLK] disconnect
    [$other findITerm CLK] connect $net
    lappend taken $other
  }
  set rest {}
  foreach other $waiting {
    if {[lsearch -exact $taken $other] < 0} {
      lappend rest $other
    }
  }
  set waiting $rest
}
note "clock: [llength $registers] registers on leaves within [expr {$reach / $dbu}] um, [llength $new_leaves] new leaf\
  buffers on branches of the tree"

set used {}
set stitched 0
foreach register $registers {
  set root [clock_root [[$register findITerm CLK] getNet]]
  lassign [$register getLocation] x y
  set best ""
  foreach entry $chains {
    lassign $entry inst clock next enable
    if {$clock ne $root || [dict exists $used $inst] || [fanout $enable] >= 8} continue
    lassign [$inst getLocation] u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst $next $enable]
    }
  }
  if {$best eq ""} {
    utl::error FLW 976 "no scan chain on the clock of [$register getName]"
  }
  lassign $best distance previous next enable
  dict set used $previous 1
  set chain [$next getNet]
  [$register findITerm SCD] connect [scan_delay $chain $register]
  [$register findITerm SCE] connect $enable
  $next disconnect
  $next connect [scan_delay [[$register findITerm Q] getNet] $register]
  incr stitched
}
note "scan: $stitched registers stitched in behind their nearest register of the same clock, with $delays delay cells"

# repair touches only the new cells and the nets they join
set kept_nets {}
set kept_insts {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net isDoNotTouch]} {
    lappend kept_nets $net
    continue
  }
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [pin_signature $net]} {
    $net setDoNotTouch 1
  }
}
foreach line $patch {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "remove"} continue
  foreach iterm [[$block findInst [lindex $fields 1]] getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_insts $inst
  } elseif {[dict exists $original [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) -verbose
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
foreach inst $kept_insts {
  $inst setDoNotTouch 1
}
# Repair may still shift a cell of the design by a site, whatever its dont-touch mark. Such cells go back to their
# places and sizes before the new cells are legalized around them.
set restored_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original $name]} continue
  lassign [dict get $original $name] master location orient
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    $inst swapMaster [$db findMaster $master]
    $inst setOrient $orient
    $inst setLocation {*}$location
    lappend restored_cells $name
  }
}
note "cells of the design put back after repair: [llength $restored_cells] [lrange $restored_cells 0 9]"
set held [hold_in_place]
detailed_placement
release $held
check_placement -verbose

# the gates of the replaced cones, and antenna diodes left alone on their nets
set removed {}
set diodes {}
foreach line $patch {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "remove"} continue
  set inst [$block findInst [lindex $fields 1]]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "the patch removes [lindex $fields 1], which the design does not hold"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [$iterm getNet]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getBTerms]] > 0} continue
    set loads [$net getITerms]
    set only_diodes 1
    foreach iterm $loads {
      if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        set only_diodes 0
      }
    }
    if {!$only_diodes} continue
    foreach iterm $loads {
      lappend diodes [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}
note "removed: [llength $removed] gates and [llength $diodes] antenna diodes"

# nothing of the design may have moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original $name]} continue
  lassign [dict get $original $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
    puts "moved: $name $master $location $orient to [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]\
      status [$inst getPlacementStatus] dont_touch [$inst isDoNotTouch]"
  }
}
if {$moved > 0} {
  utl::error FLW 977 "$moved cells of the design moved"
}

# nets whose pins changed are routed again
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
set new_count 0
foreach inst [$block getInsts] {
  if {![dict exists $original [$inst getName]]} {
    incr new_count
  }
}
note "cells: $new_count added in all, 0 moved; nets routed again: $rerouted"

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
    utl::error FLW 978 "$path lists violations in a form not read here"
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
  set held [hold_in_place]
  detailed_placement
  release $held
  detailed_route -output_drc $drc_file -verbose 1
  set violations [route_violations $drc_file]
  set antennas [check_antennas -report_file $antenna_file]
  note "antenna round $round: $violations routing violations, $antennas antenna violations"
}

# fillers back where no new cell stands, and new ones in the gaps left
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
filler_placement -prefix [string toupper $::prefix]FILLER_ $::env(FILL_CELLS)
check_placement -verbose
global_connect
note "fillers: [llength $fillers] taken out, $restored put back in their places"

# what the frozen comparison will find taken out of the design, and the flip-flops new on its clock tree
set present [dict create]
foreach inst [$block getInsts] {
  dict set present [$inst getName] 1
}
set out [open [file rootname $::env(ECO_REPORT)]_removed.txt w]
set count 0
foreach name [lsort [dict keys $original]] {
  if {![dict exists $present $name]} {
    puts $out $name
    incr count
  }
}
close $out
set out [open [file rootname $::env(ECO_REPORT)]_clock_tree.txt w]
foreach inst [concat $registers $new_leaves] {
  puts $out [$inst getName]
}
close $out
note "removed from the design: $count cells, fillers and diodes included"

note "run time [expr {[clock seconds] - $start}] s"
close $report
if {$violations > 0 || $antennas > 0} {
  write_db [file rootname $::env(ECO_RESULT)]_drc.odb
  utl::error FLW 979 "detailed routing left $violations violations and $antennas antenna violations"
}
write_db $::env(ECO_RESULT)

# Each reset stage of the datapath, its flop and its test-mode bypass side by side, is locked at the centre of the
# registers that it clears. Left free, the placer pulls every stage to the synchronizer, because the stage's own
# reset net hardly lengthens when the stage leaves its registers and all its small nets lead there.
# A stage already locked clear of every other fixed cell stays, so that a second pass after cells placed without
# regard to the stages moves only those that they cover.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set dbu [$block getDbUnitsPerMicron]

# registers behind a net, through buffers and inverters
proc stage_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set inputs 0
      set outputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} { incr inputs }
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend outputs [$pin getNet] }
      }
      if {![[$inst getMaster] isSequential] && $inputs == 1 && [llength $outputs] == 1} {
        lappend nets [lindex $outputs 0]
      } else {
        lappend loads $inst
      }
    }
  }
  return $loads
}

# stages, found by their bypass and the flop that drives it
set stages {}
foreach inst [$block getInsts] {
  if {![string match *_reset/u_bypass [string map {\\ {}} [$inst getName]]]} continue
  set select [$inst findITerm A0]
  set output [$inst findITerm X]
  if {$select eq "NULL" || $output eq "NULL" || [$select getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    utl::error FLW 991 "reset bypass [$inst getName] is not a connected mux"
  }
  set flop {}
  foreach iterm [[$select getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set flop [$iterm getInst] }
  }
  if {$flop eq {} || ![[$flop getMaster] isSequential]} {
    utl::error FLW 992 "reset bypass [$inst getName] is not driven by a flop"
  }
  set loads [stage_loads [$output getNet]]
  if {[llength $loads] == 0} { utl::error FLW 993 "reset stage [$flop getName] clears no register" }
  lappend stages [list $flop $inst $loads]
}
if {[llength $stages] == 0} { utl::error FLW 994 "no reset stages in the design" }

# the registers need places first, which the flow has not given them when the pads fix every pin
foreach stage $stages {
  if {![[lindex $stage 2 0] isPlaced]} {
    global_placement -skip_io -density $::env(PLACE_DENSITY)
    break
  }
}

# fixed cells by row, as spans of x
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
proc take {y x0 x1} {
  global taken
  dict lappend taken $y [list $x0 $x1]
}
proc free {y x0 x1} {
  global taken
  if {![dict exists $taken $y]} { return 1 }
  foreach span [dict get $taken $y] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { return 0 }
  }
  return 1
}
set own [dict create]
foreach stage $stages {
  dict set own [[lindex $stage 0] getName] 1
  dict set own [[lindex $stage 1] getName] 1
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [dict exists $own [$inst getName]]} continue
  set box [$inst getBBox]
  set y [expr {[$core yMin] + (([$box yMin] - [$core yMin]) / $row_height) * $row_height}]
  for {} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $rows $y]} { take $y [$box xMin] [$box xMax] }
  }
}

# a stage that stands clear, locked by an earlier pass, stays
set moving {}
foreach stage $stages {
  lassign $stage flop mux loads
  set box [$flop getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set width [expr {[[$flop getMaster] getWidth] + [[$mux getMaster] getWidth]}]
  if {[$flop getPlacementStatus] eq "LOCKED" && [$mux getPlacementStatus] eq "LOCKED"
      && [free $y $x [expr {$x + $width}]]} {
    take $y $x [expr {$x + $width}]
  } else {
    lappend moving $stage
  }
}

# the others at the free place in a row nearest the centre of their registers
foreach stage $moving {
  lassign $stage flop mux loads
  lassign [list [$core xMax] [$core yMax] [$core xMin] [$core yMin]] x0 y0 x1 y1
  foreach inst $loads {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set width [expr {[[$flop getMaster] getWidth] + [[$mux getMaster] getWidth]}]
  set x [expr {($x0 + $x1 - $width) / 2}]
  set y [expr {($y0 + $y1 - $row_height) / 2}]

  set best {}
  foreach row_y [lsort -integer [dict keys $rows]] {
    set rise [expr {abs($row_y - $y)}]
    if {$best ne {} && $rise >= [lindex $best 0]} continue
    foreach segment [dict get $rows $row_y] {
      lassign $segment left right orient
      set start [expr {min(max($x, $left), $right - $width)}]
      set start [expr {$left + (($start - $left) / $site_width) * $site_width}]
      if {$start < $left} continue
      for {set step 0} {$step * $site_width <= $right - $left} {incr step} {
        set found 0
        foreach place [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
          if {$place < $left || $place + $width > $right || ![free $row_y $place [expr {$place + $width}]]} continue
          set distance [expr {$rise + abs($place - $x)}]
          if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $place $row_y $orient] }
          set found 1
        }
        if {$found || ($best ne {} && $rise + $step * $site_width >= [lindex $best 0])} break
      }
    }
  }
  if {$best eq {}} { utl::error FLW 995 "no free place in the rows for reset stage [$flop getName]" }

  lassign $best distance place row_y orient
  foreach inst [list $flop $mux] {
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $place $row_y
    $inst setPlacementStatus LOCKED
    incr place [[$inst getMaster] getWidth]
  }
  take $row_y [lindex $best 1] $place
  set reach 0
  foreach inst $loads {
    lassign [$inst getLocation] load_x load_y
    set reach [expr {max($reach, abs($load_x - [lindex $best 1]) + abs($load_y - $row_y))}]
  }
  puts [format "reset stage: %s at (%.2f, %.2f), %.1f um from the centre, %d registers, the farthest %.0f um away" \
    [string map {\\ {}} [$flop getName]] [expr {[lindex $best 1] / double($dbu)}] [expr {$row_y / double($dbu)}] \
    [expr {$distance / double($dbu)}] [llength $loads] [expr {$reach / double($dbu)}]]
}
puts "reset stages: [llength $stages] found, [llength $moving] placed and locked"

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SRAM outlines for the plan
set macros $::env(RESULTS_DIR)/spare_macros.txt
set stream [open $macros w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $stream [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $stream

set plan $::env(RESULTS_DIR)/spare_cells.tsv
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
puts [exec python3 [file join [file dirname $::env(SPARE_PLAN)] spare_floorplan.py] --lef {*}$lefs \
  --core {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }] \
  --macros $macros --halo $::env(SPARE_MACRO_HALO) --count $::env(SPARE_CLUSTERS) \
  --clusters $::env(RESULTS_DIR)/spare_clusters.tsv --cells $plan --report $::env(REPORTS_DIR)/spare_plan.txt]

# cells, tie nets and connections of the plan
set clusters [dict create]
set tie_nets {}
set file [open $plan]
foreach line [split [string trimright [read $file] \n] \n] {
  set words [split $line \t]
  switch [lindex $words 0] {
    net {
      lappend tie_nets [odb::dbNet_create $block [lindex $words 1]]
    }
    cell {
      lassign $words - name master_name x y
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { utl::error FLW 961 "no master $master_name for spare $name" }
      set inst [odb::dbInst_create $block $master $name]
      dict lappend clusters [list $x $y] $inst
    }
    connect {
      lassign $words - name pin net_name
      set iterm [[$block findInst $name] findITerm $pin]
      $iterm connect [$block findNet $net_name]
    }
    default { utl::error FLW 962 "unknown line in $plan: $line" }
  }
}
close $file
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# row segment that holds a span at a height, with its orientation
proc row_at {y x0 x1} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} { return $row }
  }
  return NULL
}

# Each cluster stands in two abutting rows centred on its point, on the site grid. The cells are locked, so that
# the placer builds round them, and carry dont_touch, so that no repair or buffer removal takes them.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set count 0
dict for {point insts} $clusters {
  lassign $point x y
  set total 0
  foreach inst $insts { incr total [[$inst getMaster] getWidth] }
  set first_row [expr {[$core yMin] + int((round($y * $dbu) - [$core yMin]) / $row_height) * $row_height}]
  set lines [list {} {}]
  set width 0
  foreach inst $insts {
    set line [expr {$width < $total / 2 ? 0 : 1}]
    lset lines $line [concat [lindex $lines $line] $inst]
    incr width [[$inst getMaster] getWidth]
  }
  foreach line {0 1} {
    set line_insts [lindex $lines $line]
    set line_width 0
    foreach inst $line_insts { incr line_width [[$inst getMaster] getWidth] }
    set row_y [expr {$first_row + $line * $row_height}]
    set x0 [expr {round($x * $dbu) - $line_width / 2}]
    set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_width) * $site_width}]
    set row [row_at $row_y $x0 [expr {$x0 + $line_width}]]
    if {$row eq "NULL"} { utl::error FLW 963 "no row holds the spare cluster at ($x, $y)" }
    foreach inst $line_insts {
      $inst setOrient [$row getOrient]
      $inst setLocation $x0 $row_y
      $inst setPlacementStatus LOCKED
      $inst setDoNotTouch 1
      incr x0 [[$inst getMaster] getWidth]
      incr count
    }
  }
}

global_connect
puts "spares: [dict size $clusters] clusters of [expr {$count / max(1, [dict size $clusters])}] cells placed and locked"

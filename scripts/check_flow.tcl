foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# names in the constraints that match nothing
# The timer only warns about a pattern that matches nothing, and drops it or the whole constraint, so the object
# queries are wrapped while the constraints are read.
proc checked_query {query args} {
  set result [sdc_$query {*}$args]
  if {"-quiet" in $args || "-of_objects" in $args} { return $result }
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-filter -hsc}} {
      lappend options $word [lindex $args [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  foreach pattern $patterns {
    if {[llength [sdc_$query -quiet {*}$options $pattern]] == 0} {
      fail "[file tail [info script]]: $query $pattern matches nothing"
    }
  }
  return $result
}

set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
  rename $query sdc_$query
  interp alias {} $query {} checked_query $query
}
read_sdc $::env(CHECK_SDC)
foreach query $queries {
  interp alias {} $query {}
  rename sdc_$query $query
}

# unconstrained endpoints
# Forwarded clock outputs carry a generated clock and no output delay. An endpoint that is timed for setup and
# lost only its hold check to a written false path is constrained as intended.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set setup_report $::env(CHECK_REPORTS)/3_check_flow_setup.txt
check_setup -verbose -unconstrained_endpoints > $setup_report
set file [open $setup_report]
set listed 0
set unconstrained 0
foreach line [split [read $file] \n] {
  if {[regexp {^Warning: } $line]} {
    set listed [regexp {unconstrained endpoint} $line]
    continue
  }
  set name [string trim $line]
  if {!$listed || $name eq "" || $name in $clock_sources} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin ne "" && [get_property $pin slack_max] ne "INF"} continue
  fail "endpoint $name is unconstrained"
  incr unconstrained
}
close $file
puts "unconstrained endpoints: $unconstrained"

# macros: fixed, inside the core, on the grid, in an orientation their views allow, and apart
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
set hard {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isBlock]} { lappend hard $inst }
  if {![$master isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} { fail "macro $name is [$inst getPlacementStatus], not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name reaches outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} { fail "macro $name at ($x, $y) is off the manufacturing grid" }
  set orientation [$inst getOrient]
  set allowed [expr {$orientation eq "R0" ||
    ($orientation eq "MX" && [$master getSymmetryX]) ||
    ($orientation eq "MY" && [$master getSymmetryY]) ||
    ($orientation eq "R180" && [$master getSymmetryX] && [$master getSymmetryY]) ||
    ($orientation in {R90 R270 MXR90 MYR90} && [$master getSymmetryR90])}]
  if {!$allowed} { fail "macro $name is $orientation, which [$master getName] does not allow" }
}
for {set i 0} {$i < [llength $hard]} {incr i} {
  set inst [lindex $hard $i]
  set box [$inst getBBox]
  foreach other [lrange $hard [expr {$i + 1}] end] {
    if {$inst ni $macros && $other ni $macros} continue
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
        [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}
puts "macros: [llength $macros]"

# supply pins and the grid
set supplies [dict create]
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    } else {
      dict incr supplies [$net getName]
    }
  }
}
if {[llength $loose] > 0} {
  fail "[llength $loose] supply pins are not on a supply net, such as [join [lrange $loose 0 9] {, }]"
}
dict for {name pins} $supplies {
  puts "supply $name: $pins pins"
  if {[llength [[$block findNet $name] getSWires]] == 0} continue
  if {[catch {check_power_grid -net $name} message]} {
    fail "supply $name: $message"
  }
}

# cells
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

if {$failures > 0} {
  puts "FLOW CHECK FAILED: $failures"
  exit 1
}
puts "FLOW CHECK PASSED"

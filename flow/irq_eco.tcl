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
note "plan $::env(ECO_PLAN)"

# worst slack of every scene, and of the paths to the interrupt pin
proc port_slack {port scene side} {
  set paths [find_timing_paths -to [get_ports $port] -path_delay $side -scenes $scene]
  if {[llength $paths] == 0} {
    utl::error FLW 979 "no $side path to $port in $scene"
  }
  return [expr {1e9 * [[lindex $paths 0] slack]}]
}

note "before, as extracted"
note [format "  %-11s %9s %9s %9s %9s" scene setup_wns hold_wns irq_setup irq_hold]
foreach scene $scenes {
  set object [sta::find_scene $scene]
  note [format "  %-11s %9.3f %9.3f %9.3f %9.3f" $scene [expr {1e9 * [sta::worst_slack_scene $object max]}] \
    [expr {1e9 * [sta::worst_slack_scene $object min]}] [port_slack irq $scene max] [port_slack irq $scene min]]
}
report_checks -to [get_ports irq] -path_delay max -scenes func_slow -fields {cap slew fanout} -digits 3 \
  > [file rootname $::env(ECO_REPORT)]_irq_before.txt

# every net's pins and every cell's place and master, to prove that only the planned nets changed
proc pin_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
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
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# the plan names nets as the netlist writes them, and the database keeps the hierarchy's slashes escaped
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc find_net {name} {
  foreach form [list $name [string map {/ \\/} $name]] {
    set net [$::block findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

# the plan's connections, each from the net it names, so that a database other than the planned one stops here
set planned_nets {}
set untouched {}
set connections 0
foreach line [read_lines $::env(ECO_PLAN)] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    net {
      set name [lindex $fields 1]
      if {[find_net $name] ne "NULL"} {
        utl::error FLW 981 "the plan adds net $name, which the design holds already"
      }
      odb::dbNet_create $block [string map {/ \\/} $name]
      lappend planned_nets $name
    }
    connect {
      lassign $fields kind inst_name pin from to
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        utl::error FLW 982 "the plan names cell $inst_name, which the design lacks"
      }
      set iterm [$inst findITerm $pin]
      set net [find_net $to]
      if {$iterm eq "NULL" || $net eq "NULL"} {
        utl::error FLW 983 "the plan connects $inst_name/$pin to $to, and one of them is missing"
      }
      set now [$iterm getNet]
      set now_name [expr {$now eq "NULL" ? "-" : [plain [$now getName]]}]
      if {$now_name ne $from} {
        utl::error FLW 984 "$inst_name/$pin is on $now_name, and the plan expects $from"
      }
      # spares and their ties are dont-touch, which also bars new connections
      foreach object [list $inst $now $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
          $object setDoNotTouch 0
          lappend untouched $object
        }
      }
      if {$now ne "NULL"} {
        $iterm disconnect
        lappend planned_nets $from
      }
      $iterm connect $net
      lappend planned_nets $to
      incr connections
    }
    default {
      utl::error FLW 985 "unread line in $::env(ECO_PLAN): $line"
    }
  }
}
foreach object [lsort -unique $untouched] {
  $object setDoNotTouch 1
}
set planned_nets [lsort -unique $planned_nets]
note "connections: $connections pins moved, [llength $planned_nets] nets whose pins change"

# nothing else changes: no cell added, removed, moved or resized, and no other net's pins
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original $name]} {
    utl::error FLW 986 "cell $name was added"
  }
  if {[dict get $original $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]} {
    utl::error FLW 987 "cell $name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $original]} {
  utl::error FLW 988 "cells were removed"
}
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [pin_signature $net]} continue
  if {[lsearch -exact $planned_nets [plain $name]] < 0} {
    utl::error FLW 989 "net $name changed its pins outside the plan"
  }
  lappend changed $net
}
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "nets routed again: [llength $changed]"

# each spare tie keeps at most the loads it had
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^spare_c[0-9]+_low_[0-9]+$} $name] && [llength [$net getITerms]] > \
      [llength [dict get $signatures $name]]} {
    utl::error FLW 990 "tie net $name has more loads than before"
  }
}

global_route -end_incremental
set drc_file [file rootname $::env(ECO_REPORT)]_drc.rpt
detailed_route -output_drc $drc_file -verbose 1
set violations 0
foreach line [read_lines $drc_file] {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
if {$violations == 0 && [file size $drc_file] > 0} {
  utl::error FLW 991 "$drc_file lists violations in a form not read here"
}
set antennas [check_antennas -report_file [file rootname $::env(ECO_REPORT)]_antennas.txt]
note "detailed routing: $violations violations, $antennas antenna violations"

# the router may also have moved neighbours' wires; the frozen comparison counts them at sign-off
foreach inst [$block getInsts] {
  if {[dict get $original [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]} {
    utl::error FLW 992 "cell [$inst getName] moved during routing"
  }
}

note "run time [expr {[clock seconds] - $start}] s"
close $report
if {$violations > 0 || $antennas > 0} {
  write_db [file rootname $::env(ECO_RESULT)]_drc.odb
  utl::error FLW 993 "detailed routing left $violations violations and $antennas antenna violations"
}
write_db $::env(ECO_RESULT)

# The model's own session, timed at the points of the model's tables: a session like the one that writes the timing
# model (the routed database, one corner's libraries, the model's constraints and the corner's parasitics) gives
# - for each input with checks, the setup and hold requirement at the port against each clock edge, with the
#   derates on and the clock uncertainty off, as the model's check tables hold them (the writer puts the derates
#   into the checks and leaves the uncertainty to the top);
# - for each output, the arrival after each clock edge at each load point of the model's output tables, with the
#   derates off, as its delay tables hold them (the top derates the model's delays; its early tables equal the
#   session's underated arrivals).
# Every slew at the ports is 0 here, as in flat timing, and so is the first slew point of each table.
# 'model_ports.py arc-offsets' sets these beside the model's tables.
proc fail {message} {
  puts "FAIL arcs: $message"
  exit 1
}

read_db $::env(ARCS_DB)
foreach lib $::env(ARCS_LIBS) {
  read_liberty $lib
}
read_sdc $::env(ARCS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ARCS_SPEF)

# The launch edge is read from the arrival at the startpoint, which needs each clock's default waveform.
foreach sdc [glob [file join [file dirname $::env(ARCS_SDC)] *.sdc]] {
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[regexp -- {-waveform} $text]} {
    fail "$sdc sets a clock waveform"
  }
}

# points: each input with checks, and each output (data or clock) with the load points of its tables in pF
set file [open $::env(ARCS_POINTS)]
if {[gets $file] ne "port\tkind\tload"} {
  fail "no point table in $::env(ARCS_POINTS)"
}
set points {data {} clock {}}
set inputs {}
while {[gets $file line] >= 0} {
  lassign [split $line \t] name kind load
  if {[llength [split $line \t]] != 3 || !($kind eq "check" && $load eq "-"
      || $kind in {data clock} && [string is double -strict $load])} {
    fail "unparsed line in $::env(ARCS_POINTS): $line"
  }
  if {$kind eq "check"} {
    lappend inputs $name
  } else {
    dict update points $kind ports {
      dict lappend ports $name $load
    }
  }
}
close $file
if {[dict size [dict get $points data]] == 0 || [llength $inputs] == 0} {
  fail "no output load points or no inputs in $::env(ARCS_POINTS)"
}

# The last clock edge at or before a time within a period, for clocks with their default waveform. A path's points
# carry their times within the launch period (the path adds whole periods where launch and capture clocks differ).
# A clock tree longer than half a period would shift the edge by that half period, which the comparison with the
# model then shows as a difference of nanoseconds.
proc edge_before {clock time} {
  set half [expr {[get_property $clock period] / 2.0}]
  set edges [expr {int(floor($time / $half + 1e-9))}]
  return [list [expr {$edges % 2 == 0 ? "rise" : "fall"}] [expr {$edges * $half}]]
}

# Inputs: the requirement at the port against the capturing clock edge, the worst over the registers that the
# port reaches. Setup: the data delay to the register less (capture clock arrival less setup) after the edge; hold:
# (capture clock arrival plus hold) after the edge less the data delay. Paths to outputs are left out.
set_clock_uncertainty 0 [all_clocks]
set checks [open $::env(ARCS_CHECKS_OUT) w]
puts $checks "port\tclock_pin\tedge\tcheck\ttransition\tvalue"
set check_rows 0
foreach name $inputs {
  set port [get_ports -quiet $name]
  if {$port eq "" || [get_property $port direction] ne "input"} {
    fail "$name is not an input of the design"
  }
  set worst {}
  foreach {check delay} {setup max hold min} {
    foreach transition {rise fall} {
      foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                      -${transition}_from $port] {
        set clock [get_property $path endpoint_clock]
        if {$clock eq "" || [get_property $clock is_virtual] || [get_ports -quiet [get_full_name [get_property $path endpoint]]] ne ""} {
          continue
        }
        set path_points [get_property $path points]
        set data [expr {[get_property [lindex $path_points end] arrival] - [get_property [lindex $path_points 0] arrival]}]
        set required [get_property $path required]
        lassign [edge_before $clock $required] edge edge_time
        set value [expr {$check eq "setup" ? $data - ($required - $edge_time) : ($required - $edge_time) - $data}]
        set key [list [get_full_name [lindex [get_property $clock sources] 0]] $edge $check $transition]
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
          dict set worst $key $value
        }
      }
    }
  }
  if {[dict size $worst] == 0} {
    fail "no checked path starts at $name"
  }
  dict for {key value} $worst {
    puts $checks "$name\t[join $key \t]\t[format %.5f $value]"
    incr check_rows
  }
}
close $checks
unset_timing_derate

# Outputs: each path's arrival less its launch edge, the last edge of the launching clock at or before the
# startpoint's arrival, the latest and earliest at each load point. The clocks that capture each output are noted
# where they are forwarded at another output.
proc measure_outputs {ports out captures_out} {
  set rows 0
  dict for {name loads} $ports {
    set port [get_ports -quiet $name]
    if {$port eq "" || [get_property $port direction] ne "output"} {
      fail "$name is not an output of the design"
    }
    set captures {}
    foreach load [lsort -real -unique $loads] {
      set_load $load $port
      set worst {}
      foreach delay {max min} {
        foreach transition {rise fall} {
          foreach path [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1000 \
                          -unique_paths_to_endpoint -${transition}_to $port] {
            set clock [get_property $path startpoint_clock]
            if {$clock eq "" || [get_property $clock is_virtual]} {
              continue
            }
            set capture [get_property $path endpoint_clock]
            if {$capture ne ""} {
              foreach source [get_ports -quiet [get_full_name [get_property $capture sources]]] {
                if {[get_property $source direction] eq "output" && [get_full_name $source] ni $captures} {
                  lappend captures [get_full_name $source]
                }
              }
            }
            set clock_pin [get_full_name [lindex [get_property $clock sources] 0]]
            set path_points [get_property $path points]
            lassign [edge_before $clock [get_property [lindex $path_points 0] arrival]] edge edge_time
            set delay_ns [expr {[get_property [lindex $path_points end] arrival] - $edge_time}]
            set key [list $clock_pin $edge $transition]
            if {![dict exists $worst $key $delay]
                || ($delay eq "max" ? $delay_ns > [dict get $worst $key $delay] : $delay_ns < [dict get $worst $key $delay])} {
              dict set worst $key $delay $delay_ns
            }
          }
        }
      }
      if {[dict size $worst] == 0} {
        fail "no timed path ends at $name"
      }
      dict for {key values} $worst {
        lassign $key clock_pin edge transition
        set max [expr {[dict exists $values max] ? [format %.5f [dict get $values max]] : "none"}]
        set min [expr {[dict exists $values min] ? [format %.5f [dict get $values min]] : "none"}]
        puts $out "$name\t$clock_pin\t$edge\t$transition\t$load\t$max\t$min"
        incr rows
      }
    }
    foreach source $captures {
      puts $captures_out "$name\t$source"
    }
  }
  return $rows
}

set out [open $::env(ARCS_OUT) w]
puts $out "port\tclock_pin\tedge\ttransition\tload\tmax\tmin"
set captures [open $::env(ARCS_CAPTURES_OUT) w]
puts $captures "port\tclock_output"
set rows [measure_outputs [dict get $points data] $out $captures]

# Forwarded clocks end no data path, and the model times them as arcs from the clock port to the output. Their
# generated clocks are taken off, and each output is timed as data against every clock at an input, so that the
# clock path from the clock port through the divider and the pad becomes the data path.
set clock_outputs [dict keys [dict get $points clock]]
foreach clock [all_clocks] {
  foreach source [get_ports -quiet [get_full_name [get_property $clock sources]]] {
    if {[get_full_name $source] in $clock_outputs} {
      delete_generated_clock $clock
    }
  }
}
if {$clock_outputs ne ""} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_output_delay 0 -add_delay -clock $clock [get_ports $clock_outputs]
    }
  }
  incr rows [measure_outputs [dict get $points clock] $out $captures]
}
close $captures
close $out
puts "PASS arcs: $check_rows requirements at [llength $inputs] inputs, $rows arrivals at [llength [dict keys [dict get $points data]]] data and [llength $clock_outputs] clock outputs"

proc fail {message} {
  puts "FAIL bounds: $message"
  exit 1
}

foreach lib $::env(MODEL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(MODEL_NETLIST)
link_design $::env(MODEL_TOP)
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
# antenna diodes, which the netlist leaves out, load the nets as in the model's own session
if {[info exists ::env(MODEL_SPEF_CELLS)]} {
  source [file join [file dirname [info script]] spef_cells.tcl]
  add_spef_cells $::env(MODEL_SPEF_CELLS)
}
read_spef $::env(MODEL_SPEF)

# slews of the model's check tables
set file [open $::env(MODEL_LIB)]
set model [read $file]
close $file
set template {variable_1 : related_pin_transition;\s*variable_2 : constrained_pin_transition;\s*}
append template {index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);}
set clock_slews {}
set data_slews {}
foreach {match clock_index data_index} [regexp -all -inline $template $model] {
  lappend clock_slews {*}[split $clock_index ,]
  lappend data_slews {*}[split $data_index ,]
}
if {$clock_slews eq ""} {
  fail "no check table template in $::env(MODEL_LIB)"
}

# The constraints come without the ports' own bounds, and each port gets one of 100 ns here, so that the bound
# less the slack is the delay to the register plus setup or recovery, without clock latency. The timer missed
# the worst path of a bound that every path violates (0 ns), so the bound is kept far above every path.
set bound 100.0
set ports [get_ports $::env(MODEL_PORTS)]
if {[llength $ports] != [llength $::env(MODEL_PORTS)]} {
  fail "not every port of $::env(MODEL_PORTS) is in $::env(MODEL_TOP)"
}
foreach port $ports {
  set_max_delay $bound -ignore_clock_latency -from $port
}

# clocks with the input port of each
set clocks {}
foreach clock [all_clocks] {
  foreach source [get_ports -quiet [get_full_name [get_property $clock sources]]] {
    if {[get_property $source direction] eq "input"} {
      lappend clocks $clock $source
    }
  }
}

# worst check at each pair of slews, by clock edge and data edge
set file [open $::env(MODEL_BOUNDS) w]
puts $file "port\tclock_pin\tedge\tdata\tclock_slew\tdata_slew\tcheck"
set count 0
foreach clock_slew [lsort -real -unique $clock_slews] {
  foreach {clock source} $clocks {
    set_input_transition $clock_slew $source
  }
  foreach data_slew [lsort -real -unique $data_slews] {
    set_input_transition $data_slew $ports
    foreach port $ports {
      foreach {clock source} $clocks {
        foreach edge {rise fall} {
          foreach data {rise fall} {
            set paths [find_timing_paths -${data}_from $port -${edge}_to $clock -path_delay max -group_path_count 1]
            if {$paths eq ""} {
              continue
            }
            set worst [lindex [lsort -real [lmap path $paths {get_property $path slack}]] 0]
            if {$worst <= 0} {
              fail "[get_full_name $port] misses the bound of $bound ns"
            }
            puts $file [join [list [get_full_name $port] [get_full_name $source] $edge $data $clock_slew $data_slew \
              [format %.5f [expr {$bound - $worst}]]] \t]
            incr count
          }
        }
      }
    }
  }
}
close $file
if {$count == 0} {
  fail "no path from $::env(MODEL_PORTS) to a register"
}
puts "PASS bounds: $count checks of $::env(MODEL_PORTS) written to $::env(MODEL_BOUNDS)"

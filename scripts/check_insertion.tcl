foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

proc fail {message} {
  puts "FAIL insertion delay: $message"
  exit 1
}

# Extracted parasitics after routing, estimated ones on a placed design. A bond pad meets its pad cell's pin by
# abutment, so the extraction has no wire on a port's net and the pad pin's capacitance alone loads the board driver.
if {$::env(CHECK_SPEF) ne ""} {
  if {![file readable $::env(CHECK_SPEF)]} {
    fail "no extracted parasitics $::env(CHECK_SPEF), which a sign-off run writes"
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted parasitics from $::env(CHECK_SPEF)"
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found \d+ unannotated drivers} $annotation]} { fail "no report of the parasitics' annotation" }
  set bond_pad_nets 0
  set open_outputs 0
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      incr open_outputs
      continue
    }
    if {$pin ne ""} {
      set net [get_full_name [get_nets -of_objects $pin]]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net $name
    } else {
      fail "cannot find the unannotated driver $name"
    }
    if {[get_ports -quiet $net] ne ""} {
      incr bond_pad_nets
      continue
    }
    if {[get_property $pin clocks] ne ""} { fail "clock net driven by $name has no parasitics" }
  }
  set parasitics "$parasitics, $bond_pad_nets port nets without wire, $open_outputs open outputs"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "parasitics estimated from the placement"
}

set port_name $::env(CHECK_CLOCK_PORT)
set clock ""
foreach candidate [all_clocks] {
  if {[get_property $candidate is_generated]} continue
  foreach source [get_property $candidate sources] {
    if {[get_full_name $source] eq $port_name} { set clock $candidate }
  }
}
if {$clock eq ""} { fail "no clock is defined on the port $port_name" }

# the pad cell on the port's net, and its pin towards the core
set pad ""
foreach pin [get_pins -of_objects [get_nets $port_name]] {
  set core [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  if {[llength $core] == 1} { lassign [list $pin $core] pad core_pin }
}
if {$pad eq ""} { fail "no pad cell on the port $port_name" }

# The kit's flops and memories take their clock on the rising edge of the clock pin, and its latches close on
# the rising edge of GATE_N or the falling edge of GATE. The pad edge behind that pin edge follows from the
# sense of the clock at the register.
proc closing_edge {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set port [get_property $pin lib_pin_name]
  if {[regexp {^(sg13g2_s?df|RM_IHPSG13_)} $cell]} { return rise }
  if {[regexp {^sg13g2_dl} $cell] && $port eq "GATE_N"} { return rise }
  if {[regexp {^sg13g2_dl} $cell] && $port eq "GATE"} { return fall }
  fail "does not know the clock edge of $cell/$port"
}

set report [open $::env(CHECK_REPORT) w]
puts $report "pad_edge\tregister_pin\tearliest_ns\tlatest_ns"
set measured {rise {} fall {}}
set other_clocks 0
foreach {kind sense pad_edge} {
  -edge_triggered -rise_clock rise -edge_triggered -fall_clock fall
  -level_sensitive -rise_clock fall -level_sensitive -fall_clock rise
} {
  foreach pin [all_registers -clock_pins $kind $sense $clock] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne [get_name $clock]} {
      if {[lsearch -exact [lmap other $clocks { get_name $other }] [get_name $clock]] >= 0} { incr other_clocks }
      continue
    }
    set pin_edge [closing_edge $pin]
    set earliest [expr {[get_property $pin arrival_min_$pin_edge] - [get_property $pad arrival_min_$pad_edge]}]
    set latest [expr {[get_property $pin arrival_max_$pin_edge] - [get_property $pad arrival_max_$pad_edge]}]
    if {$earliest < 0 || $latest < $earliest} {
      fail [format "arrival at %s is %.3f to %.3f ns after the pad, which cannot be" [get_full_name $pin] $earliest $latest]
    }
    dict lappend measured $pad_edge [list [get_full_name $pin] $earliest $latest]
    puts $report [format "%s\t%s\t%.3f\t%.3f" $pad_edge [get_full_name $pin] $earliest $latest]
  }
}
close $report
if {$other_clocks > 0} { fail "$other_clocks registers see [get_name $clock] together with another clock" }

# latest and earliest arrival for each pad edge
set limit $::env(CHECK_LIMIT_NS)
set worst {"" 0.0 0.0}
set count 0
puts "insertion delay from the $port_name pad at the slow corner, with $parasitics"
dict for {pad_edge entries} $measured {
  if {[llength $entries] == 0} continue
  incr count [llength $entries]
  set late [lindex [lsort -real -decreasing -index 2 $entries] 0]
  set early [lindex [lsort -real -increasing -index 1 $entries] 0]
  puts [format "  %s pad edge: %d registers, earliest %.3f ns at %s, latest %.3f ns at %s" $pad_edge \
    [llength $entries] [lindex $early 1] [lindex $early 0] [lindex $late 2] [lindex $late 0]]
  if {[lindex $late 2] > [lindex $worst 2]} { set worst $late }
}
if {$count == 0} { fail "no register is clocked from $port_name" }

# The SDC's board driver drives the pad pin. Its slew there sets the input pad's delay, most of all on the
# falling edge.
foreach edge {rise fall} {
  puts [format "  %s pad edge: slew %.3f ns at %s, pad cell %.3f ns to %s" $edge [get_property $pad slew_max_$edge] \
    [get_full_name $pad] [expr {[get_property $core_pin arrival_max_$edge] - [get_property $pad arrival_max_$edge]}] \
    [get_full_name $core_pin]]
}

set line [format "insertion delay %.3f ns from the %s pad at %s, limit %.1f ns" \
  [lindex $worst 2] $port_name [lindex $worst 0] $limit]
if {[lindex $worst 2] > $limit} {
  puts "FAIL $line"
  exit 1
}
puts "PASS $line"

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach lib $::env(READ_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READ_NETLIST)
link_design $::env(READ_TOP)
read_sdc $::env(READ_SDC)
set_propagated_clock [all_clocks]
puts "constraints: [llength [all_clocks]] clocks from $::env(READ_SDC)"
if {[llength [all_clocks]] == 0} {
  fail "constraints: no clock"
}

# parasitics: every net annotated
if {[info exists ::env(READ_SPEF)]} {
  read_spef $::env(READ_SPEF)
  set annotation $::env(READ_OUT).annotation
  report_parasitic_annotation -report_unannotated > $annotation
  set file [open $annotation]
  set text [read $file]
  close $file
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "parasitics: no annotation summary in $annotation"
  }
  # a driver whose net has no load and no wire (unused memory outputs), or that has no net at all (the spares'
  # open outputs), has nothing to annotate
  set dangling 0
  foreach line [split $text \n] {
    if {![string match " *" $line]} {
      continue
    }
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} {
      fail "parasitics: unparsed line in $annotation: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
      incr dangling
    }
  }
  puts "parasitics: $unannotated unannotated drivers ($dangling without a load) and $partial partially unannotated"
  if {$unannotated > $dangling || $partial > 0} {
    fail "parasitics: unannotated nets, see $annotation"
  }
}

# model: one cell with the design's ports
if {[info exists ::env(READ_MODEL)]} {
  read_liberty $::env(READ_MODEL)
  set cell [get_lib_cells -quiet */$::env(READ_TOP)]
  if {[llength $cell] != 1} {
    fail "model: [llength $cell] cells named $::env(READ_TOP) after reading $::env(READ_MODEL)"
  }
  set library [get_name [get_property $cell library]]
  set pins 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [get_lib_pins -quiet $library/$::env(READ_TOP)/$name]
    if {$pin eq ""} {
      fail "model: no pin $name"
    }
    if {[get_property $pin direction] ne [get_property $port direction]} {
      fail "model: pin $name is [get_property $pin direction], the port [get_property $port direction]"
    }
    incr pins
  }
  puts "model: $library has all $pins ports"
}

# worst setup and hold slack at each port, for the comparison of model and flat timing
if {[info exists ::env(READ_SLACKS)]} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  set file [open $::env(READ_SLACKS) w]
  puts $file "port\tdirection\tsetup\thold"
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
      set worst none
      foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne "none"} {
        set worst [format %.3f $worst]
      }
      lappend slacks $worst
    }
    puts $file "$name\t$direction\t[join $slacks \t]"
  }
  close $file
}

puts "PASS $::env(READ_NETLIST)"

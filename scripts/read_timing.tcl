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

# Cells that the logical netlist leaves out but the parasitics load (antenna diodes) are added where they have a
# timing view, or flat timing loses their pins. Bond pads have none, and the hand-off clears their nets' capacitance.
if {[info exists ::env(READ_SPEF_CELLS)]} {
  source [file join [file dirname [info script]] spef_cells.tcl]
  add_spef_cells $::env(READ_SPEF_CELLS)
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
proc worst_slacks {port side} {
  set slacks {}
  foreach delay {max min} {
    set worst none
    foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks $worst
  }
  return $slacks
}

# With READ_CREDIT, the table adds what flat timing credits each slack for the clock path that launch and capture
# share, found as the slack less that without the credit.
if {[info exists ::env(READ_SLACKS)]} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  set rows {}
  foreach port $ports {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    dict set rows [get_full_name $port] [worst_slacks $port $side]
  }
  set header "port\tdirection\tsetup\thold"
  if {[info exists ::env(READ_CREDIT)]} {
    append header "\tsetup_credit\thold_credit"
    set sta_crpr_enabled 0
    foreach port $ports {
      set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      set credits {}
      foreach with [dict get $rows [get_full_name $port]] without [worst_slacks $port $side] {
        lappend credits [expr {$with eq "none" || $without eq "none" ? "none" : $with - $without}]
      }
      dict set rows [get_full_name $port] [concat [dict get $rows [get_full_name $port]] $credits]
    }
    set sta_crpr_enabled 1
  }
  set file [open $::env(READ_SLACKS) w]
  puts $file $header
  foreach port $ports {
    set values [lmap value [dict get $rows [get_full_name $port]] {
      expr {$value eq "none" ? "none" : [format %.4f $value]}
    }]
    puts $file "[get_full_name $port]\t[get_property $port direction]\t[join $values \t]"
  }
  close $file
}

puts "PASS $::env(READ_NETLIST)"

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

set folder $::env(CHECK_PATHS)
file mkdir $folder

# the worst path through each signal port, at both ends of the window
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in $clock_ports} continue
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set name [string map {[ _ ] {}} [get_full_name $port]]
  foreach kind {max min} {
    report_checks $side $port -path_delay $kind -format json -digits 4 > $folder/${name}_$kind.json
  }
}

# the pad of a port, as its pin on the port's net and its pin towards the core
proc pad_of {port} {
  set name [get_full_name $port]
  set inward [expr {[get_property $port direction] eq "input" ? "output" : "input"}]
  foreach pin [get_pins -of_objects [get_nets $name]] {
    set core [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == $inward"]
    if {[llength $core] == 1 && [get_full_name $core] ne [get_full_name $pin]} { return [list $pin $core] }
  }
  error "no pad on the port $name"
}

# the clock pin of the register behind a pad, through buffers and inverters
proc driving_register {pin} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} { error "[get_full_name $pin] has [llength $driver] drivers" }
    set cell [get_cells -of_objects $driver]
    if {[regexp {^sg13g2_s?df} [get_property $cell ref_name]]} {
      return [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} { error "[get_full_name $cell] between a register and its pad is no buffer" }
  }
  error "no register within 20 cells of a forwarded clock's pad"
}

# time from one pin's edge to another's, early or late
proc span {from from_edge to to_edge kind} {
  format %.4f [expr {[get_property $to arrival_${kind}_$to_edge] - [get_property $from arrival_${kind}_$from_edge]}]
}

# forwarded clocks: insertion at the register that drives each, the path to its pad, and the pad
set forwarded [open $folder/forwarded.tsv w]
puts $forwarded "port\tclock\tedge\tregister\tinsertion_early\tinsertion_late\tcore_early\tcore_late\tpad_early\tpad_late"
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    if {[get_property $source direction] ne "output"} continue
    lassign [pad_of $source] pad_pin core_pin
    set register [driving_register $core_pin]
    set master [get_property $register clocks]
    if {[llength $master] != 1} { error "[get_full_name $register] sees [llength $master] clocks" }
    set master_pad [lindex [pad_of [get_property $master sources]] 0]
    set rising [lmap pin [all_registers -clock_pins -rise_clock $master] { get_full_name $pin }]
    set sense [expr {[get_full_name $register] in $rising ? "rise" : "fall"}]
    foreach edge {rise fall} {
      set row [list [get_full_name $source] [get_name $clock] $edge [get_full_name $register]]
      foreach {from from_edge to to_edge} [list $master_pad $sense $register rise $register rise $core_pin $edge \
          $core_pin $edge $pad_pin $edge] {
        lappend row [span $from $from_edge $to $to_edge min] [span $from $from_edge $to $to_edge max]
      }
      puts $forwarded [join $row \t]
    }
  }
}
close $forwarded

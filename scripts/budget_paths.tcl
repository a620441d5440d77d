foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

if {![file readable $::env(CHECK_SPEF)]} {
  puts "Error: no extracted parasitics $::env(CHECK_SPEF)"
  exit 1
}
read_spef $::env(CHECK_SPEF)

# A bond pad meets its pad cell's pin by abutment, so a port's net has no wire and carries only pin capacitance.
# Other nets without parasitics are counted in the summary.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  puts "Error: no report of the parasitics' annotation"
  exit 1
}
set unannotated {}
set open_outputs 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
    incr open_outputs
    continue
  }
  set net [expr {$pin ne "" ? [get_full_name [get_nets -of_objects $pin]] : $name}]
  if {[get_ports -quiet $net] eq ""} { lappend unannotated $name }
}

set folder $::env(CHECK_PATHS)
file mkdir $folder
set summary [open [file join $folder paths.txt] w]
puts $summary "parasitics $::env(CHECK_SPEF)"
puts $summary "unannotated [llength $unannotated] [join [lrange $unannotated 0 9] { }]"

# register behind each forwarded clock's pad, through buffers and inverters
set register_pins {}
foreach pin [all_registers -clock_pins] { dict set register_pins [get_full_name $pin] 1 }
proc clock_register {pin depth} {
  if {$depth > 20} { return "" }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} { return "" }
  set cell [get_cells -of_objects $driver]
  foreach other [get_pins -of_objects $cell] {
    if {[dict exists $::register_pins [get_full_name $other]]} { return [get_full_name $other] }
  }
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] != 1} { return "" }
  return [clock_register $inputs [incr depth]]
}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    if {[get_property $source direction] ne "output"} continue
    set register ""
    foreach pad_pin [get_pins -of_objects [get_nets [get_full_name $source]]] {
      foreach core_pin [get_pins -quiet -of_objects [get_cells -of_objects $pad_pin] -filter "direction == input"] {
        if {$register eq ""} { set register [clock_register $core_pin 0] }
      }
    }
    if {$register eq ""} {
      puts "Error: no register drives the forwarded clock [get_full_name $source]"
      exit 1
    }
    puts $summary "forwarded [get_full_name $source] $register"
  }
}

# worst path through each signal port, both checks, with the clocks in full
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach kind {max min} {
    set file [file join $folder "[string map {[ _ ] {}} $name]_$kind.rpt"]
    report_checks $side $port -path_delay $kind -format full_clock_expanded -fields {input_pin} -digits 4 > $file
    puts $summary "port $name $kind [file tail $file]"
  }
}
close $summary

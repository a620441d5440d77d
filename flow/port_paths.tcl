read_db $::env(ECO_DB)
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_sdc -mode func $::env(ECO_SDC_DIR)/func.sdc
set_mode func
set_propagated_clock [all_clocks]
read_spef -name extracted $::env(ECO_SPEF)
foreach corner {slow fast} {
  define_scene func_$corner -mode func -liberty $::env([string toupper $corner]_LIB_FILES) -spef extracted
}
source $::env(PLATFORM_DIR)/setRC.tcl

# worst setup and hold slack to each port at both corners, and the slow setup path
set report [open $::env(ECO_REPORT) w]
puts $report "parasitics $::env(ECO_SPEF)"
puts $report [format "  %-11s %-8s %9s %9s" scene port setup hold]
foreach port $::env(ECO_PORTS) {
  foreach scene {func_slow func_fast} {
    set slacks {}
    foreach side {max min} {
      set paths [find_timing_paths -to [get_ports $port] -path_delay $side -scenes $scene]
      if {[llength $paths] == 0} {
        utl::error FLW 963 "no $side path to $port in $scene"
      }
      lappend slacks [expr {1e9 * [[lindex $paths 0] slack]}]
    }
    puts $report [format "  %-11s %-8s %9.3f %9.3f" $scene $port {*}$slacks]
  }
}
close $report
foreach port $::env(ECO_PORTS) {
  report_checks -to [get_ports $port] -path_delay max -scenes func_slow -fields {cap slew fanout} -digits 3 \
    >> [file rootname $::env(ECO_REPORT)]_paths.txt
}

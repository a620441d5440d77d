read_db $::env(TIMING_DB)
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

proc fail {message} {
  puts "FAIL parasitics timing: $message"
  exit 1
}

# nets of the pads and ports, whose pad metal the extractions count differently
set pad_nets {}
foreach net [get_nets -quiet -of_objects [get_pins -quiet -of_objects \
  [get_cells -quiet -filter "ref_name =~ sg13g2_IOPad* || ref_name =~ bondpad_*" *]]] {
  dict set pad_nets [get_full_name $net] 1
}
foreach net [get_nets -quiet -of_objects [all_inputs]] {
  dict set pad_nets [get_full_name $net] 1
}
foreach net [get_nets -quiet -of_objects [all_outputs]] {
  dict set pad_nets [get_full_name $net] 1
}
if {[dict size $pad_nets] == 0} { fail "no pad or port nets found" }

proc report_case {name} {
  set report [open $::env(TIMING_REPORT_DIR)/$name.txt w]
  set caps [open $::env(TIMING_REPORT_DIR)/$name.caps w]
  set total 0.0
  set nets 0
  foreach net [get_nets *] {
    if {[dict exists $::pad_nets [get_full_name $net]]} continue
    set cap [$net wire_capacitance [sta::cmd_scene] max]
    puts $caps "[get_full_name $net] [format %.4e [expr {$cap * 1e12}]]"
    set total [expr {$total + $cap}]
    incr nets
  }
  close $caps
  puts $report "case $name"
  puts $report [format "wire capacitance %.3f pF on %d nets without pads" [expr {$total * 1e12}] $nets]
  puts $report [format "worst setup and recovery slack %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]
  puts $report [format "total negative slack %.3f ns" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]

  # worst setup or recovery slack of each endpoint, the worst first
  set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] < 20} { fail "only [llength $ends] endpoints timed in case $name" }
  foreach path $ends {
    puts $report [format "end %s %.3f" [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
  close $report
  puts "$name: [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, [format %.3f [expr {$total * 1e12}]] pF"
}

# a SPEF, the router's extraction under each layer RC file, or estimates from the placement or a new global route
set parasitics $::env(TIMING_PARASITICS)
if {[file extension $parasitics] eq ".spef"} {
  if {![file readable $parasitics]} { fail "cannot read $parasitics" }
  read_spef $parasitics
  report_case $::env(TIMING_CASE)
} elseif {$parasitics eq "extraction"} {
  foreach {name rc_file} $::env(TIMING_RC_FILES) {
    source $rc_file
    extract_parasitics -ext_model_file $::env(TIMING_RCX_RULES)
    write_spef $::env(TIMING_REPORT_DIR)/$name.spef
    read_spef $::env(TIMING_REPORT_DIR)/$name.spef
    report_case $name
  }
} else {
  source $::env(TIMING_FASTROUTE_TCL)
  if {$parasitics eq "global_routing"} {
    global_route
  }
  foreach {name rc_file} $::env(TIMING_RC_FILES) {
    source $rc_file
    estimate_parasitics -$parasitics
    report_case $name
  }
}

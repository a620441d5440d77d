read_db $::env(LAYOUT_DB)

# one corner and one mode a session, so that the forwarded clocks take their latency from the same corner as the data
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
# a part's own layer parasitics where it has them, as the flow's stages read them
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if {$::env(LAYOUT_PARASITICS) eq "placement" || $::env(LAYOUT_PARASITICS) eq "global_routing"} {
  estimate_parasitics -$::env(LAYOUT_PARASITICS)
} else {
  read_spef $::env(LAYOUT_PARASITICS)
}

set report $::env(LAYOUT_REPORT)
report_checks -path_delay max -group_path_count 5 -format end -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_clock_latency -digits 3 >> $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

if {[info exists ::env(LAYOUT_DEF)]} {
  write_def $::env(LAYOUT_DEF)
}

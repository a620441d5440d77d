read_db $::env(PLACE_DB)

# the slow corner alone, in functional mode
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(FUNC_SDC)
# a part's own layer parasitics where it has them, as the flow's stages read them
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -format end -digits 3 > $::env(PLACE_TIMING)
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $::env(PLACE_TIMING)
report_checks -path_delay min -group_path_count 5 -digits 3 >> $::env(PLACE_TIMING)
report_wns -digits 3 >> $::env(PLACE_TIMING)
report_tns -digits 3 >> $::env(PLACE_TIMING)
report_worst_slack -min -digits 3 >> $::env(PLACE_TIMING)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(PLACE_TIMING)

write_def $::env(PLACE_DEF)

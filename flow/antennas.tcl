# Timing repair after global routing buffers paths last, and it can leave a long net behind a new buffer with no
# check of its load. Slew and capacitance are repaired once more on the global routes.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -cap_margin $::env(CAP_MARGIN) -verbose
detailed_placement
global_route -end_incremental

# diodes with a margin under the ratios, since detailed routing lengthens some nets beyond their global routes
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

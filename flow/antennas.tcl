# diodes with a margin under the ratios, since detailed routing lengthens some nets beyond their global routes
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

lassign $argv netlist reports

set_thread_count $::env(NUM_CORES)

# libraries, slow corner first for the units and the macros last
read_liberty -dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold} \
  $::env(SYNTH_LIBS)
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEFS)

# design
set_flatten_separator /
read_rtl -top $::env(DESIGN_NAME) $::env(RTL_FILES)

# registers keep their names and polarity, so that sign-off and the equivalence check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# pads drive every port, so layout adds no port buffers
set_layout_estimate -no_port_buffers

# every pad is a package pin, also the scan inputs that only layout connects
set_dont_touch [get_cells u_io_*]

read_sdc $::env(SYNTH_SDC)
synthesize

write_netlist $netlist
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
write_register_record -flat $reports/synth_registers.tsv

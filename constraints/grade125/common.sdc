set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# asynchronous inputs
# rst_n and sync_in follow no clock of the chip, so they get a one-period bound from the pad in place of a
# budget, and no hold check
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n sync_in}]
set_false_path -hold -from [get_ports {rst_n sync_in}]

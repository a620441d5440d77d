source [file join [file dirname [info script]] func.sdc]

# scan_en is left free in layout, so that the scan paths get hold repair with the functional ones
unset_case_analysis [get_ports scan_en]

# test_mode is left free as well, so that rst_n's way through the reset stages' bypass to every register, which scan
# shift times against the 8 ns bound, is repaired with the functional paths. The SPI clock mux keeps the functional
# clock, and test_mode itself, which the tester holds in each mode, starts no timed path.
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_pins u_core/u_spi_slave/u_clock_mux/u_cell/S]
set_false_path -from [get_ports test_mode]

# The flow repairs both corners in one session, where the forwarded clocks' latency mixes them and reads the result
# and code outputs' hold about 1 ns short, so its hold repair padded them until the fast corner's setup failed. Their
# hold is judged by sign-off one corner at a time.
set_false_path -hold -to [get_ports {res_data[*] res_valid mod_code}]

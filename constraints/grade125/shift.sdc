# core_clk, which also clocks the spi flops through the clock mux
create_clock -name core_clk -period 40.0 [get_ports adc_clk]

# test_mode high selects the core clock at the spi clock mux, drives scan_out and bypasses the reset synchronizer
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# tester budgets
set tester_inputs [get_ports {adc_data[*] adc_ovr spi_cs_n spi_sclk spi_mosi scan_in[*] scan_en test_mode}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 1.0 $tester_inputs
set_output_delay -clock core_clk -max 10.0 [all_outputs]
set_output_delay -clock core_clk -min -1.0 [all_outputs]

# core_clk
create_clock -name core_clk -period 8.0 [get_ports adc_clk]

# mod_clk and res_clk, forwarded from the divider that toggles on the falling core edge
create_generated_clock -name mod_clk -source [get_ports adc_clk] -edges {2 4 6} [get_ports mod_clk]
create_generated_clock -name res_clk -source [get_ports adc_clk] -edges {2 4 6} [get_ports res_clk]

# spi_sclk
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# test_mode low selects spi_sclk at the clock mux and the synchronized core reset
set_case_analysis 0 [get_ports test_mode]
# scan_en low closes the scan path of every flop and leaves the clock gates to their enables
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# adc interface
set_input_delay -clock core_clk -max 4.5 [get_ports {adc_data[*] adc_ovr}]
set_input_delay -clock core_clk -min 1.0 [get_ports {adc_data[*] adc_ovr}]

# code output
set_output_delay -clock mod_clk -max 8.0 [get_ports mod_code]
set_output_delay -clock mod_clk -min -1.0 [get_ports mod_code]
# mod_code changes only on the core edge after mod_clk rises, so it has 15 ns to the next rising edge, and
# its hold is checked against the edge before the change. A testbench assertion holds the RTL to this.
set_multicycle_path 2 -setup -start -to [get_ports mod_code]
set_multicycle_path 1 -hold -start -to [get_ports mod_code]

# result port, sampled on both edges of res_clk
set_output_delay -clock res_clk -max 3.0 [get_ports {res_data[*] res_valid}]
set_output_delay -clock res_clk -min -1.0 [get_ports {res_data[*] res_valid}]
set_output_delay -clock res_clk -clock_fall -max 3.0 -add_delay [get_ports {res_data[*] res_valid}]
set_output_delay -clock res_clk -clock_fall -min -1.0 -add_delay [get_ports {res_data[*] res_valid}]

# spi, mode 0
set_input_delay -clock spi_sclk -clock_fall -max 15.0 [get_ports spi_mosi]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports spi_mosi]
set_output_delay -clock spi_sclk -max 15.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
# spi_cs_n resets the slave's shift register and is synchronized into the core, so like rst_n it gets a one-period
# bound from the pad to every register, and no hold check
set_max_delay 8.0 -ignore_clock_latency -from [get_ports spi_cs_n] -to [all_registers]
set_false_path -hold -from [get_ports spi_cs_n]

# status outputs
set_output_delay -clock core_clk -max 0.0 [get_ports {irq lock}]
set_output_delay -clock core_clk -min -1.0 [get_ports {irq lock}]

# scan pins, idle in this mode
set_input_delay -clock core_clk -max 4.5 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay -clock core_clk -min 1.0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay -clock core_clk -max 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min -1.0 [get_ports {scan_out[*]}]

# spi to core crossings
# data crosses only behind the synchronized request and acknowledge, so each direction gets a one-period bound
# and no hold check
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]

# adc_clk duty cycle of 45 to 55% at its pad: the falling edge, from which the divider makes mod_clk and res_clk,
# lies up to 0.4 ns either side of the half period
set_clock_latency -source -fall -early -0.4 [get_clocks core_clk]
set_clock_latency -source -fall -late 0.4 [get_clocks core_clk]

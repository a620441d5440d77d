# Artvin-DEI speed grade 125 MHz: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 60000                  # twice the estimate of about 30,000 cells

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3                # per rail, under the sustained workload

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true                 # seal ring and fill in the assembled GDS

[timing]
max_delay_ns = 8               # crossings and asynchronous inputs: one core period

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["mod_clk", "res_clk"]
modes = ["func"]
period_ns = 16
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["mod_clk", "res_clk"]
modes = ["shift"]
period_ns = 80
uncertainty_ns = [0.05, 0.3]
optional = true

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "shift"]
period_ns = 50
uncertainty_ns = [0.05, 0.3]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
uncertainty_ns = [0.05, 0.3]

# board budgets, functional mode
[[timing.port]]
name = ["adc_data*", "adc_ovr"]
modes = ["func"]
input_ns = [1.0, 4.5]          # after the data clock edge at its pad
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = ["mod_code"]
modes = ["func"]
output_ns = [-1.0, 8.0]        # valid 8 ns before the forwarded rising edge, held 1 ns
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["res_data*", "res_valid"]
modes = ["func"]
output_ns = [-1.0, 3.0]        # valid 3 ns before each forwarded edge, held 1 ns
both_edges = true
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["spi_*"]
modes = ["func"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [1.0, 4.5]
output_ns = [-1.0, 0.0]        # status pins: valid by the next core edge at the pad
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# tester budgets, scan shift at 25 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [-1.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# sustained search: a full map in ceil(2 x chips / (8 x lanes)) code periods
[[goal]]
figure = "bench_code_chips"
min = 1023

[[goal]]
figure = "search_map_margin"
value = "(2 * bench_code_chips - 1) - (bench_map_cycles / (2 * bench_code_chips) - 1) * 8 * bench_lanes"
min = 0

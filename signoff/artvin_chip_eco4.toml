include = ["signoff/artvin_chip.limits.toml", "signoff/artvin_chip_eco4.frozen.toml"]
design = "designs/artvin_chip_eco4.json"
patience = 3

[vars]
release = "build/flow/results/ihp-sg13g2/artvin_chip/eco3"
synthesis = "build/flow/results/ihp-sg13g2/artvin_chip/eco4"
layout = "build/flow/results/ihp-sg13g2/artvin_chip/eco4_repair"

[files]
synth = "$synthesis/1_2_yosys.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# the kit's views with the bond pad that the pad ring places over each I/O cell
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by location after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes between clock domains or edges, transparent only in shift"

[[timing.macro_pin]]
name = ["u_io_mod_code/pad", "u_io_mod_clk/pad", "u_io_res_data_*/pad", "u_io_res_valid/pad", "u_io_res_clk/pad", "u_io_irq/pad", "u_io_lock/pad", "u_io_spi_miso/pad", "u_io_scan_out_*/pad"]
reason = "the output pads drive the specification's 10 pF board load, beyond their Liberty limits of 2.1 to 2.6 pF and 1.2 ns although their delay tables reach it"

# the kit's extra rules are left out above 10,000 cells, as at a release
[decks]
extra_rules = false

# crossings and asynchronous inputs
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "in scan shift the reset synchronizer is bypassed and every flip-flop takes rst_n directly, which the tester holds high"

[[crossing]]
scheme = "synchroniser"
from = ["sync_in"]
to = ["u_core.u_sync_in.stage1"]
reason = "restart request from an outside pin"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_spi_slave.u_cs_sync.stage1"]
reason = "chip select seen by the core, which arms the SPI slave after a reset once it has been high for three cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.request"]
reason = "request toggle of the SPI handshake, one change per frame"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_slave.command", "u_core.u_spi_slave.write_data"]
reason = "the completed command and data are read by the core only after the synchronized request toggle, and change again only in the next frame, at least 2 us later"

[[crossing]]
scheme = "other"
from = ["u_core.u_reg_file.bus_read_data"]
to = ["u_core.u_spi_slave.miso", "u_core.u_spi_slave.shift"]
reason = "the read answer is held in a core register from about 50 ns after the command byte and loaded by the SPI domain at the 16th falling spi_sclk edge, at least 300 ns later, so it is stable when taken"

[[crossing]]
scheme = "other"
from = ["spi_cs_n", "u_core.u_spi_slave.armed"]
to = ["u_core.u_spi_slave.bit_count", "u_core.u_spi_slave.miso", "u_core.u_spi_slave.shift"]
reason = "frame reset: spi_cs_n high or armed low holds the frame logic in reset, released by spi_cs_n falling while spi_sclk is low, at least 25 ns before the first rising spi_sclk edge. The constraints bound spi_cs_n at 10 ns from its pad to every register, within that lead, and do not relate it to spi_sclk. armed falls only with rst_n, which holds the frame logic in reset itself, and rises while spi_cs_n still holds the reset, because spi_cs_n stays high for at least 100 ns after rst_n rises and after a frame that rst_n cut (interface manual, Resets and SPI)"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
reason = "chip reset: asserted asynchronously everywhere and released in the core domain by reset_sync, whose test-mode bypass is built of gates that the functional mode's case analysis holds on the synchronized reset. The SPI domain takes rst_n directly, because spi_sclk runs only during frames. The constraints bound rst_n at 10 ns from the pad to every register, and a frame may start only 100 ns or more after rst_n rises (interface manual, Resets), so no spi_sclk edge comes near the release"

# release 1.4 is a functional ECO on the routed release 1.3 design: only the patch's cones may change
[frozen]
start = "$release/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the restart and mode change mends are laid into the release 1.3 layout with every one of its cells in place: the gates of the replaced cones are removed, fillers make room for the new cells, and the new flip-flops hang on leaves of the existing clock tree (the names, generated from the layout stage, are in the included exception list)"

# the ECO's own targets, set from the patch before the layout run: 1,948 cells, 1,819 removed gates, 1,948 new
# nets and 843 nets of release 1.3 that take a new load. Each of the 25 new flip-flops brings two scan delay cells,
# and repair buffers on the new nets and new clock leaf buffers may add up to a tenth of the patch. The repair on
# sign-off's extraction may add up to 100 buffers more. The router also rewires neighbours of the changed nets,
# allowed here as many again.
[[goal]]
figure = "cells_added"
max = 2293

[[goal]]
figure = "cells_removed"
max = 1819

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5582

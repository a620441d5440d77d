# Artvin-DEI

Artvin-DEI is a multi-reflection laser interferometry processor, a standalone IHP SG13G2 chip at 100 MHz. It phase-modulates an external laser with a programmable m-sequence of 127 to 1,023 chips, samples a balanced photodetector through a 14-bit ADC at 100 MSPS, and recovers up to eight reflections: in search mode it builds a delay map of the whole code in two SRAM buffers, and in tracking mode eight channels follow one reflection each and report carrier phase and fractional delay once per code period. Results leave as 64-bit records on a 4-bit double data rate port, and a host controls the chip over SPI. The chip is one flat level, `artvin_chip`, with an 80-pad ring, six SRAMs and about 52,000 cells at 6 lanes a channel, on a 2,858 um square die.

![routed chip](doc/images/artvin_chip_route.png)

The picture is the routed chip of sign-off run 5, release 1.0 (`flow/picture.tcl` on the final DEF, scaled to 400 pixels with ImageMagick). Release 1.1 differs from it only in about a thousand cells, most of them around the register file (`runs/signoff-6/artvin_chip_eco1_patch.png`), release 1.2 adds 63 clusters of spare cells (`runs/signoff-8/artvin_chip_eco2_spares.png`), and release 1.3 rewires ten of them in metal (`runs/eco3/artvin_chip_eco3_wires.png`).

## Releases

| release | commit | design | sign-off |
|---|---|---|---|
| 1.0 | 08d445b | ba897f7 | run 5 on a clean checkout of ba897f7, again in run 6, and with the release bars in run 8 |
| 1.1 | 227df7a | 15d163b | run 6 on a clean checkout of 15d163b, and with the release bars in run 8 |
| 1.2 | 09fe600 | fc746c5 | run 8 on a clean checkout of fc746c5, with the release bars |
| 1.3 | 204c3e6 | fa5d989 | run 9 on a clean checkout of fa5d989, with the release bars |

A release is named by its commit. The design column gives the commit whose sign-off inputs the release carries. Sign-off run 9 ran `signoff run --release` on all four configurations from one clean checkout of fa5d989. Sign-off run 8 ran `signoff run --release` on all three configurations from one clean checkout of fc746c5, so that nothing could stand open; runs 5 and 6 ran without the release bars. Run 7, the same from commit 39d875d, also gave SIGNOFF PASS for all three, but two of the project's own checks stopped on release 1.2's layout, and commit fc746c5 mended them. The commits after a release's design change only documents, records, the hand-off and its read-back, and CI's document check (after release 1.3), and for release 1.1 one build fix (69d3b4e), after which a make called from another no longer added the own don't-use cells twice; it leaves every stamp and result of the top-level make as it was.

Release 1.2 changes the testbench of releases 1.0 and 1.1 in one place: each run is forked into a process of its own, which leaves every run's output as it was and cuts the bench's build time to about a third. Their designs, layouts and figures are unchanged, and run 8 rebuilt and signed off both again.

### Release 1.3

Release 1.3 adds `IRQ_ENABLE.ACTIVE_LOW` (bit 7), which makes the `irq` pin active low for boards whose interrupt input is active low (interface manual, Registers, where the pin's level in reset, before the bit is set, under the soft reset and in scan shift is stated). With the bit at its reset value the chip behaves as release 1.2. It is a metal-only ECO on the spare cells of the routed release 1.2 database: no cell, filler or base layer of release 1.2 is added, removed, moved or resized.

- The change is `eco/irq_polarity.patch`, applied after release 1.2's patches; its RTL changes the register file only. `make eco3` plans the change from the release 1.2 netlist (the register's MUX, flip-flop and XOR from cluster c37, the read-back from c33, the clock from the leaf `eco1_clock_leaf_5_net`), rewires the spares, routes the 25 changed nets incrementally and checks itself; `make eco3-gds` builds its GDS and `runs/eco3/artvin_chip_eco3_wires.png` shows the spares used and the new wires (specification, Release 1.3).
- The `irq` port path went from +1.330 to +0.891 ns setup at the slow corner on the router's extraction; on sign-off's extraction its slack is 0.615 ns, within the status outputs' board budget.
- The interface manual states an erratum of every release (Mode changes): with `CONTROL.RUN` clear a mode change waits for the map frame in progress, and a map already taken for sending is still sent. The testbench run `mode_held_by_map`, written against the manual without the erratum, fails on the release 1.2 and 1.3 RTL and stays in as a listed miss of `make bench-eco3-corners`, which also runs `mode_sync_late`, `run_stop_disabled` and `irq_polarity` (review table, R19).
- The release 1.2 bench gives the same pins on the release 1.2 and 1.3 RTL in eleven of its twelve runs. In `spi_sweep`, whose register test writes all ones to `IRQ_ENABLE`, including bit 7, which release 1.2 called reserved, `irq` is inverted and bit 7 reads back 1 until the test writes the register's reset value again; every other pin is identical. `make eco3-pins` checks exactly that, and the 1.2 bench's `spi_sweep` reports those two reads as errors on the release 1.3 RTL.
- The hand-off models are read back against flat timing at all three corners, and each limit of that comparison follows from a stated cause: the shared clock path's credit, the pad's load axis, the writer's own pessimism measured against its session at every table point, and 1 ps of rounding either way (integration notes, Hand-off views; review table, R21 and R22).

Release 1.3 is signed off. One `make signoff` from a clean checkout of commit fa5d989 rebuilt releases 1.0 to 1.3 and ran `signoff run --release` on each configuration: SIGNOFF PASS for all four, and the project's six own checks passed on each layout, the scan shift with release 1.3's chain lengths among them (sign-off run 9, `runs/2026-12-22-signoff-9.rst`). The frozen comparison against release 1.2 passed 12 of 12 items: 0 cells added, removed, moved and resized, and 27 nets rerouted against the goal of at most 100. `make handoff` builds release 1.3's views and `make handoff-1.2` release 1.2's.

Open in release 1.3:

- `mode_held_by_map` fails (3 errors), the listed miss of the erratum above.
- The 1.2 bench's `spi_sweep` does not give identical pins on the release 1.3 RTL, because it writes the new bit; the comparison accepts only the inverted `irq` and the bit's read-back while the bit is written.
- The hand-off models' writer puts 3 to 8 ps of pessimism into its late clock-to-output tables (8.1 ps on `irq` and `lock` at the slow corner), a cause inside the writer that is not found. Each model is checked against its own session at every table point, and the read-back allows exactly that pessimism (`runs/2026-12-22-handoff-models.rst`). Against OpenSTA's flat timing of the same views, the timer of sign-off, the models read `spi_miso`'s hold up to 3.2 ps optimistic (0.9 ps at the fast corner, with 27 ns of slack), because the writer's timer calculates some stages' delays differently on the same parasitics; that difference is reported, not judged, and the bounded inputs' tables are OpenSTA's own (integration notes, Hand-off views).
- The sign-off bench holds twelve runs, its maximum, so the corner runs and `irq_polarity` alone run outside sign-off, in `make bench-eco3-corners`, which CI and `make signoff` run. `ACTIVE_LOW` is checked in sign-off's bench at the end of `spi_sweep`.

### Release 1.2

Release 1.2 adds spare cells for a later metal-only fix and corrects two errata of the interface manual. Its RTL, netlist and behaviour are those of release 1.1.

- 63 clusters of ten spare cells (2- and 3-input NAND and NOR, AND-OR-invert, XOR, 2-to-1 multiplexer, inverter, buffer and a scan flip-flop with reset), 630 in all or 1.02% of the logic, so that every standard cell lies within 150 um of a cluster (147 um measured). Inputs are tied low by four tie cells a cluster, outputs are open, and every spare, tie and tie net is named `spare_*` (specification, Spare cells).
- The manual's mode-change rule now states the RTL's decision edge, E + 38 of the period that starts at epoch E, and the `spi_sclk` edge that reaches it (interface manual, Mode changes; review table, R17). The RTL is unchanged, because it never cuts a frame, splits a record or counts a period twice.
- The manual defines the lock bit, the `lock` pin and `IRQ_STATUS.LOCK_CHANGE` of a channel that was disabled in a period that a restart cuts short, from the RTL's behaviour, and the testbench's model now agrees (interface manual, Lock hysteresis; review table, R18).

The spares are an all-layer ECO on the routed release 1.1 database by release 1.1's rules: `make eco2` plans the clusters, places them with every release 1.1 cell locked and fillers taken out only where a spare stands, ties them, routes only the new tie nets incrementally and checks the result; `make eco2-gds` builds its GDS. The testbench cases of the errata are the patch `eco/errata_tests.patch`, applied after release 1.1's, and make refuses release 1.2's sources if their RTL differs from release 1.1's. The configuration `signoff/artvin_chip_eco2.toml` includes the same locked limits and has a frozen comparison against the release 1.1 layout with goals set from the plan. `runs/2026-12-22-eco2.rst` records the ECO and `runs/2026-12-22-signoff-8.rst` the sign-off of all three releases, run 7 among them.

Release 1.2 is signed off. One `make signoff` from a clean checkout of commit fc746c5 rebuilt releases 1.0, 1.1 and 1.2 and ran `signoff run --release` on each configuration: SIGNOFF PASS with 30, 31 and 31 checks passed, and the project's six own checks passed on each layout (sign-off run 8). The spare ECO added 882 cells, removed none, moved none of release 1.1's and rerouted 410 nets, and left every slack as it was (setup +0.237 ns, hold +0.059 ns). `make handoff-1.2` builds release 1.2's views.

### Release 1.1

Release 1.1 adds lock hysteresis: the register `LOCK_HYSTERESIS` (0x12) lowers the threshold at which a locked tracking channel is released, so that the `lock` pin and `IRQ_STATUS.LOCK_CHANGE` no longer chatter when |Pr| lies near `LOCK_THRESHOLD`. With its reset value of 0 the chip behaves as release 1.0, cycle for cycle at every pin (interface manual, Lock hysteresis).

Release 1.1 is a functional ECO on the routed release 1.0 design, and release 1.0 stays buildable and signed off as it is. The change is a patch (`eco/lock_hysteresis.patch`) that make applies to a copy of the RTL, testbench and model. `make eco1` synthesizes the patched RTL, copies the changed cones into the release 1.0 database where that design lacks their function, removes the gates that then drive nothing, places the new cells with every release 1.0 cell locked, stitches the new flip-flops into a scan chain, hangs them on the clock tree and routes incrementally; `make eco1-gds` builds its GDS. The ECO has its own sign-off configuration, `signoff/artvin_chip_eco1.toml`, with the same locked limits, a frozen comparison against the release 1.0 layout and goals set from the patch. `runs/2026-12-21-eco1.rst` records the ECO and `runs/2026-12-21-signoff-6.rst` the sign-off of both releases.

Release 1.1 is signed off. One `make signoff` from a clean checkout of commit 15d163b rebuilt release 1.0 and release 1.1 and gave SIGNOFF PASS for both configurations, with 28 checks passed for release 1.0 and 29 for release 1.1 (sign-off run 6), and the project's six own checks passed on both layouts. Release 1.0's rebuilt layout is byte for byte that of run 5. The ECO added 1,032 cells, removed 616, moved none of release 1.0's and rerouted 3,096 nets; sign-off's equivalence check proved the routed netlist against the patched synthesis. `make handoff-1.1` builds release 1.1's views, and `make handoff-1.0` release 1.0's.

### Release 1.0

Release 1.0 is commit 08d445b, whose design is that of commit ba897f7. One `make signoff` from a clean checkout of ba897f7 gave SIGNOFF PASS with 28 checks passed, and the project's six own checks passed on the same layout (run 5). Its database is rebuilt exactly from the committed files: a rebuild gave a final DEF byte for byte equal to run 5's.

It contains the RTL and its testbench and reference model, the constraints of the functional and scan shift modes, the flow from RTL through synthesis, scan, floorplan, power grid, placement, clock tree, routing and the ECO stage to the chip GDS with pad ring, seal ring and fill, the sign-off configuration, the project's own sign-off checks, the hand-off views and reports (`make handoff-1.0`), the specification, interface manual, review table and integration notes, and the run records.

### Open

Open in every release, each listed in the integration notes:

- No power-up sequence has been simulated, and the kit states no order of the 1.2 V and 3.3 V supplies.
- The kit's fill generator could serve Metal1, TopMetal1 and TopMetal2 but is not used (see `runs/2026-12-21-fill.rst`).
- The I/O supply current is measured only as a bound from the pads' power (see the specification), not by an analysis of `IOVDD` and `IOVSS`.
- The testbenches of releases 1.0 to 1.2 do not run a mode write that the synchronizer takes one edge late near the decision edge, a mode change held back by a completed map that waits to be sent, or a period stopped by clearing `CONTROL.RUN` with a channel disabled; release 1.3's corner runs do. The release 1.0 and 1.1 testbenches keep the manual's old mode-change rule, which gives the same period as the corrected one for every write they make.
- The erratum of mode changes with `CONTROL.RUN` clear (interface manual, Mode changes).

Open in releases 1.1 and 1.2:

- The release 1.1 ECO's repair shifted or resized four release 1.0 buffers despite their dont-touch mark. The stage put them back before legalization, and the frozen comparison found no moved or resized cell.

Open in releases 1.2 and 1.3:

- The spare flip-flops are held in reset with their clocks tied low. A fix that uses one needs a clock leaf with fewer than eight sinks nearby, as the release 1.1 ECO found or added.
- The spare plan's own failure, a cell out of reach of every candidate centre, has not been seen on a bad input; the check of the final layout has.

## Targets and results

Release 1.0's figures come from sign-off run 5, a whole `make signoff` from a clean checkout of commit ba897f7, and runs 6 and 8 gave the same. Release 1.1's come from sign-off run 6, a whole `make signoff` from a clean checkout of commit 15d163b, and run 8 gave the same. Release 1.2's come from sign-off run 8, a whole `make signoff` with the release bars from a clean checkout of commit fc746c5, which signed off all three releases in 5,761 s. `runs/signoff.csv` holds run 6's figures of releases 1.0 and 1.1 and release 1.2's from two runs without the release bars on a clean checkout of 778ca14; the release bars of runs 7 and 8 compared every configuration with them. Release 1.3's come from sign-off run 9, a whole `make signoff` with the release bars from a clean checkout of commit fa5d989, which signed off all four releases; its release bars compared release 1.3 with the figures of a run without the bars on the work tree of the same design (recorded in `runs/signoff.csv`), and releases 1.0 to 1.2 with theirs. The records are `runs/2026-12-21-signoff-5.rst`, `runs/2026-12-21-signoff-6.rst`, `runs/2026-12-22-signoff-8.rst` and `runs/2026-12-22-signoff-9.rst`.

| target | specification | release 1.0 (run 5) | release 1.1 (run 6) | release 1.2 (run 8) | release 1.3 (run 9) |
|---|---|---|---|---|---|
| core clock at the slow corner, 5% OCV, 0.3 ns setup and 0.05 ns hold uncertainty, both modes, hold also fast | 10 ns | setup slack +0.235 ns, hold slack +0.059 ns, 42 of 42 slack items | setup slack +0.237 ns, hold slack +0.059 ns, 42 of 42 slack items | setup slack +0.237 ns, hold slack +0.059 ns, 42 of 42 slack items | setup slack +0.237 ns, hold slack +0.059 ns, 42 of 42 slack items |
| board budgets at the pins, every mode and corner | interface specification | met; the per-group split into pad cell, core routing and clock insertion agrees with flat slack within 1 ps and every part is within its share (`make check-budget`) | met; split and flat slack agree, and every part is within its share | met; split and flat slack agree, and every part is within its share | met; split and flat slack agree, and every part is within its share; `irq` setup margin 0.615 ns at the slow corner |
| clock insertion from the adc_clk pad, slow corner | at most 3.5 ns | 1.55 to 2.01 ns on the rising edge, 2.44 ns on the falling edge to the mod_clk divider (`make check-insertion`) | 2.44 ns on the falling edge at worst | 2.44 ns on the falling edge at worst | 2.44 ns on the falling edge at worst |
| port registers against their mean clock arrival, slow corner | 0.5 ns (core_clk), 1.5 ns (spi_sclk) | 0.143 ns and 0.487 ns | 0.145 ns and 0.480 ns | 0.145 ns and 0.480 ns | 0.145 ns and 0.480 ns |
| clock pin slew, typical corner | at most 150 ps | 65 ps | 69 ps | 69 ps | 69 ps |
| cell count | about 30,000, corrected to about 52,000 | 52,186 synthesized at 6 lanes | 52,637 synthesized | 52,637 synthesized, as release 1.1, and 882 spare and tie cells added in the layout | 52,629 in the synthesis of the patched RTL, the equivalence reference; the layout keeps release 1.2's cells |
| search map at 1,023 chips | ceil(2,046 / 48) = 43 periods | 87,978 cycles, margin 29 bins (bench `workload`) | the same | the same | the same |
| core utilization | 52% at RTL freeze | 51.7% at synthesis with scan flops; 53.7% placed with the tree, repair and read-pin buffers | 51.8% at synthesis; 53.8% placed | 51.8% at synthesis; 54.1% placed with the spares | 51.8% at synthesis; 54.1% placed, as release 1.2 |
| die area | at most 8,168,164 um2 | 8,168,164 um2 (2,858 um square) | the same outline, frozen | the same outline, frozen | the same outline, frozen |
| static IR drop per rail on the sustained workload | at most 3% | 0.25% (2.99 mV) on VDD, 0.26% (3.16 mV) on VSS | 0.26% (3.17 mV) at worst | 0.26% (3.17 mV) at worst | 0.26% (3.17 mV) at worst |
| core supply pads, ring and straps against the technology LEF's DC current limits | within the limits | 13.2% of the limit at worst, on a Metal1 rail (`make check-current`) | 13.2%, the same rail | 13.2%, the same rail | 13.2%, the same rail |
| I/O supply pads and ring against the technology LEF's DC current limits | within the limits | 4.9% at the supply pads, 8.7% in the ring, as a bound from the pads' power (run 6, `make check-current`) | 4.9% and 8.7% | 4.9% and 8.7% | 4.9% and 8.7% |
| signals on Metal1 to Metal5 | no signal above Metal5 | routing check 6 of 6 | 6 of 6 | 6 of 6 | 6 of 6 |
| DRC and LVS of the assembled chip with pad ring, seal ring and fill | no error, no waiver | DRC clean (3 of 3), LVS 25 of 25 | DRC clean (3 of 3), LVS 25 of 25 | DRC clean (3 of 3), LVS 25 of 25; the strict antenna deck finds no violation | DRC clean (3 of 3), LVS 25 of 25 |
| power on the sustained workload, typical corner | | 60.0 mW, 20.8 mW of it in the pads | 60.2 mW, 20.8 mW in the pads | 60.2 mW, 20.8 mW in the pads | 60.2 mW |
| testbench on RTL and netlists, coverage, mutants | all runs pass, 90% of lines and branches, the bars | 10 runs pass on the RTL, 20 of 20 on both netlists; coverage passes; 30 of 30 mutants and 19 of 20 in control logic (the survivor leaves the pins unchanged, see the specification) | 12 runs pass on the RTL, 24 of 24 on both netlists; coverage passes; mutants pass, with the same survivor; the pins of both RTLs under the 1.0 bench match (`make eco1-pins`) | 12 runs pass on the RTL, with the errata's cases in `mode_change` and `sync`, 24 of 24 on both netlists; coverage passes; mutants pass, with the same survivor | 12 runs pass on the RTL, with `ACTIVE_LOW` in `spi_sweep`, 24 of 24 on both netlists; coverage 98.5% of lines and 96% of branches; mutants pass, with the same survivor; corner runs pass but the listed miss `mode_held_by_map` (`make bench-eco3-corners`); the 1.2 bench's pins on both RTLs match under the active-low rule (`make eco3-pins`) |
| scan shift through every chain, four-state outputs after reset | every bit out after the chain length, no unknown | 4 chains of 2,085 cycles; none unknown (`make check-scan check-xprop`) | chains of 2,085, 2,085, 2,112 and 2,085 cycles; none unknown | chains of 2,085, 2,085, 2,112 and 2,085 cycles; none unknown | chains of 2,085, 2,086, 2,112 and 2,085 cycles; none unknown |
| ECO: the release 1.0 layout kept | ports, pins, pin order, outline, placement and clock tree frozen | | frozen check 7 of 7; 1,032 cells added (goal at most 1,068), 616 removed (616), 0 moved (0), 3,096 nets rerouted (3,676) | |  |
| ECO: the release 1.1 layout kept | ports, pins, pin order, outline, placement and clock tree frozen | | | frozen check 7 of 7; 882 cells added (goal at most 882), 0 removed (0), 0 moved (0), 410 nets rerouted (1,008) |  |
| ECO: the release 1.2 layout kept | ports, pins, pin order, outline, placement, base layers, clock tree but the new sink, TopVia1 to TopMetal2 frozen | | | | frozen check 12 of 12; 0 cells added, removed, moved and resized (goal 0 each), 27 nets rerouted (goal at most 100) |
| spare cells | about 1% of the logic's cells, every standard cell within about 150 um of a cluster | | | 630 spares in 63 clusters (1.02%), 147 um at worst (`make eco2`) | 10 used from clusters c37 and c33, 620 left on their ties |
| ECO: function | the patched RTL | | equivalence of the routed netlist with the patched synthesis, 6 of 6 | equivalence of the routed netlist with release 1.1's synthesis, 6 of 6 | equivalence of the routed netlist with release 1.3's synthesis, 6 of 6 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs sign-off's lock, design, bench, mutant and coverage checks of all four configurations side by side, release 1.3's runs beyond its sign-off bench (`make bench-eco3-corners`), the comparisons of the pins of the release 1.0 and 1.1 RTLs under the 1.0 bench (`make eco1-pins`) and of the 1.2 and 1.3 RTLs under the 1.2 bench (`make eco3-pins`), the check that every repository path that the README, documents and run records name exists (`make check-doc-paths`), and the flow through placement, and after placement the flow check, the equivalence check of the placed netlist against the RTL, sign-off's early constraint check and the floorplan check. Release 1.2's RTL is release 1.1's, so it needs no pin comparison of its own. On a clean clone of commit c1889ee with an empty HOME it passed all thirteen steps in 345 s; the longest step was release 1.3's bench (343 s). Clones of 15c0618 and ece3afe passed the twelve steps before the document check in 375 and 372 s, the second beside a sign-off run. CI leaves nothing out.

| target | result |
|---|---|
| `make synth floorplan place` | synthesized netlist, floorplan with pad ring, macros, power grid and scan, placed design in `build/flow` |
| `make cts grt route` | clock tree, global and detailed routing, with the flow's timing report by mode and corner |
| `make eco` | the ECO stage on the routed design: repair of what still violates, incremental routing, the final files |
| `make gds` | the chip GDS with seal ring and fill, from the ECO stage's result |
| `make eco1` | release 1.1: the patch applied to a copy (`build/eco1/src`), its synthesis, the functional patch, the ECO on the release 1.0 database and the check of its final files |
| `make eco1-gds` | release 1.1's GDS with seal ring and fill, and its pictures |
| `make eco1-pins` | the ten release 1.0 runs on both RTLs, every pin compared |
| `make eco1-frozen` | the committed exception list of the frozen comparison checked against the ECO's own (`eco1-frozen-update` renews it) |
| `make eco2` | release 1.2: the spare cluster plan over the release 1.1 layout, the spares laid into its database, the check of the final files and the spare check |
| `make eco2-gds` | release 1.2's GDS with seal ring and fill, its route picture and the picture of the spares |
| `make eco2-frozen` | the check that release 1.2 adds only spares and fillers and takes out only fillers, which the frozen comparison's name pattern relies on |
| `make eco3` | release 1.3: the patch applied after release 1.2's (`build/eco3/src`), its synthesis, the plan of the change on release 1.2's spares, the metal-only ECO on the release 1.2 database with its self-check |
| `make eco3-gds` | release 1.3's GDS with seal ring and fill, its route picture and the picture of the spares used and the new wires |
| `make eco3-frozen` | the check that the plan's flip-flop is the only clock tree exception of the frozen comparison |
| `make eco3-pins` | the twelve release 1.2 runs on the release 1.2 and 1.3 RTLs, every pin compared under the active-low rule |
| `make check-doc-paths` | every repository path named in the README, `doc/`, the run records and `tools/README.rst` exists; paths under `build/` are results and are not checked |
| `make bench-eco3-corners` | release 1.3's corner runs and `irq_polarity`, with `mode_held_by_map` as a listed miss that must fail |
| `make ci` | the CI run above |
| `make signoff` | all four releases from a clean checkout to GDS, then `signoff run --release` on each configuration and the project's own checks on each layout (`make checks`, `checks-eco1`, `checks-eco2`, `checks-eco3`), with release 1.1's and 1.3's pin comparisons and release 1.3's corner runs, three releases side by side as their layouts are done, each with four threads (four side by side ran out of memory); each release's output goes to `build/signoff-logs`. On a clean checkout it took 4,489 s (run 9). `SIGNOFF_RECORD=1` runs without the release bars and writes the configurations' figures to `runs/signoff.csv`, which the bars compare and never write |
| `make handoff` | after `make signoff`, whose reports and checks it reads: release 1.3's hand-off views (GDS, LEF, netlists, SPEF and Liberty by corner, SDC by mode), each read back, every corner's model against flat timing, and the pad list, timing and IR reports, in `build/handoff`; `make handoff-1.2`, `handoff-1.1` and `handoff-1.0` do the same for the earlier releases in `build/handoff-1.2`, `build/handoff-1.1` and `build/handoff-1.0` |

The project needs the installed sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, OpenSTA, Verilator and KLayout. The synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are listed in `tools/README.rst`. `build/` may be a link to a cache folder; every result in it is rebuilt by make from the committed files.

## Documents

- `doc/specification.rst`: the chip's specification, floorplan, clocking, board timing budgets, sizes and margins
- `doc/interface.rst`: pins, registers, records and arithmetic, for verification
- `doc/design_review.rst`: review findings and the test or run that covers each
- `doc/integration.rst`: pad list, bonding, supplies, clocks, board timing, scan and the hand-off views, for chip integration
- `runs/`: the table of runs and a record of each run that decided something

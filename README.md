# Artvin-DEI

Artvin-DEI is a multi-reflection laser interferometry processor, a standalone IHP SG13G2 chip at 100 MHz. It phase-modulates an external laser with a programmable m-sequence of 127 to 1,023 chips, samples a balanced photodetector through a 14-bit ADC at 100 MSPS, and recovers up to eight reflections: in search mode it builds a delay map of the whole code in two SRAM buffers, and in tracking mode eight channels follow one reflection each and report carrier phase and fractional delay once per code period. Results leave as 64-bit records on a 4-bit double data rate port, and a host controls the chip over SPI. The chip is one flat level, `artvin_chip`, with an 80-pad ring, six SRAMs and about 52,000 cells at 6 lanes a channel, on a 2,858 um square die.

![routed chip](doc/images/artvin_chip_route.png)

The picture is the routed chip of sign-off run 5 (`flow/picture.tcl` on the final DEF, scaled to 400 pixels with ImageMagick).

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its design is that of commit ba897f7. The commits after it change the hand-off views' parasitics, the documents and the run records, and none of the sign-off inputs. The chip is signed off: one `make signoff` from a clean checkout of commit ba897f7 gave SIGNOFF PASS with 28 checks passed, and the project's six own checks passed on the same layout. The lock check was not applicable in that clean clone, which stands outside the project's working tree, and it passes in the working tree.

It contains the RTL and its testbench and reference model, the constraints of the functional and scan shift modes, the flow from RTL through synthesis, scan, floorplan, power grid, placement, clock tree, routing and the ECO stage to the chip GDS with pad ring, seal ring and fill, the sign-off configuration, the project's own sign-off checks, the hand-off views and reports (`make handoff`), the specification, interface manual, review table and integration notes, and the run records.

Open in this release, each listed in the integration notes:

- No power-up sequence has been simulated, and the kit states no order of the 1.2 V and 3.3 V supplies.
- Sign-off does not analyse the I/O supplies, so their current per pad is not measured.
- The hand-off timing models leave out the bounds of `rst_n`, `sync_in` and `spi_cs_n`, and read 1.3 to 1.6 ns optimistic on them.
- The kit's fill generator could serve Metal1, TopMetal1 and TopMetal2 but is not used (see `runs/2026-12-21-fill.rst`).

## Targets and results

Every figure below comes from sign-off run 5, a whole `make signoff` from a clean checkout of commit ba897f7, unless the run column names another. `runs/signoff.csv` holds that run's figures, and `runs/2026-12-21-signoff-5.rst` its record.

| target | specification | measured | sign-off run |
|---|---|---|---|
| core clock at the slow corner, 5% OCV, 0.3 ns setup and 0.05 ns hold uncertainty, both modes, hold also fast | 10 ns | setup slack +0.235 ns, hold slack +0.059 ns, 42 of 42 slack items in both modes at three corners | 5 |
| board budgets at the pins, every mode and corner | interface specification | met; the per-group split into pad cell, core routing and clock insertion agrees with flat slack within 1 ps and every part is within its share (`make check-budget`) | 5 |
| clock insertion from the adc_clk pad, slow corner | at most 3.5 ns | 1.55 to 2.01 ns on the rising edge to 8,269 registers, 2.44 ns on the falling edge to the mod_clk divider (`make check-insertion`) | 5 |
| port registers against their mean clock arrival, slow corner | 0.5 ns (core_clk), 1.5 ns (spi_sclk) | 0.143 ns and 0.487 ns | 5 |
| cell count | about 30,000, corrected to about 52,000 | 52,186 synthesized at 6 lanes | 5 |
| search map at 1,023 chips | ceil(2,046 / 48) = 43 periods | 87,978 cycles, margin 29 bins | 5 (bench `workload`) |
| core utilization | 52% at RTL freeze | 51.7% of the frozen outline at synthesis with scan flops; 53.7% placed with the tree, repair and read-pin buffers | 5 |
| die area | at most 8,168,164 um2 | 8,168,164 um2 (2,858 um square) | 5 |
| static IR drop per rail on the sustained workload | at most 3% | 0.25% (2.99 mV) on VDD, 0.26% (3.16 mV) on VSS | 5 |
| supply pads, ring and straps against the technology LEF's DC current limits | within the limits | 13.2% of the limit at worst, on a Metal1 rail (`make check-current`) | 5 |
| signals on Metal1 to Metal5 | no signal above Metal5 | routing check 6 of 6 | 5 |
| DRC and LVS of the assembled chip with pad ring, seal ring and fill | no error, no waiver | DRC clean (3 of 3), LVS 25 of 25 | 5 |
| power on the sustained workload, typical corner | | 60.0 mW, 20.8 mW of it in the pads | 5 |
| testbench on RTL and netlists, coverage, mutants | all runs pass, 90% of lines and branches, the bars | 10 runs pass on the RTL, 20 of 20 on both netlists; coverage passes; 30 of 30 mutants and 19 of 20 in control logic (the survivor is equivalent at the pins, see the specification) | 5 |
| scan shift through every chain, four-state outputs after reset | every bit out after the chain length, no unknown | 4 chains of 2,085 cycles; 800 samples of each control output, none unknown (`make check-scan check-xprop`) | 5 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs sign-off's lock, design, bench, mutant and coverage checks beside the flow through placement, and after placement the flow check, the equivalence check of the placed netlist against the RTL, sign-off's early constraint check and the floorplan check. On a clean clone of commit f506487 with an empty HOME it passed all six steps in 961 s, beside one layout run.

| target | result |
|---|---|
| `make synth floorplan place` | synthesized netlist, floorplan with pad ring, macros, power grid and scan, placed design in `build/flow` |
| `make cts grt route` | clock tree, global and detailed routing, with the flow's timing report by mode and corner |
| `make eco` | the ECO stage on the routed design: repair of what still violates, incremental routing, the final files |
| `make gds` | the chip GDS with seal ring and fill, from the ECO stage's result |
| `make ci` | the CI run above |
| `make signoff` | the chip from a clean checkout to GDS, the sign-off command, and the project's own checks (`make checks`); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make handoff` | after `make signoff`, whose reports and checks it reads: the hand-off views (GDS, LEF, netlists, SPEF and Liberty by corner, SDC by mode), each read back, and the pad list, timing and IR reports, in `build/handoff` |

The project needs the installed sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, OpenSTA, Verilator and KLayout. The synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are listed in `tools/README.rst`. `build/` may be a link to a cache folder; every result in it is rebuilt by make from the committed files.

## Documents

- `doc/specification.rst`: the chip's specification, floorplan, clocking, board timing budgets, sizes and margins
- `doc/interface.rst`: pins, registers, records and arithmetic, for verification
- `doc/design_review.rst`: review findings and the test or run that covers each
- `doc/integration.rst`: pad list, bonding, supplies, clocks, board timing, scan and the hand-off views, for chip integration
- `runs/`: the table of runs and a record of each run that decided something

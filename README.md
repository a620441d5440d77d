# Artvin-DEI

Artvin-DEI is a multi-reflection laser interferometry processor, a standalone IHP SG13G2 chip at 100 MHz. It phase-modulates an external laser with a programmable m-sequence of 127 to 1,023 chips, samples a balanced photodetector through a 14-bit ADC at 100 MSPS, and recovers up to eight reflections. In search mode it builds a delay map of the whole code in two SRAM buffers, and in tracking mode eight channels follow one reflection each and report carrier phase and fractional delay once per code period. Results leave as 64-bit records on a 4-bit double data rate port, and a host controls the chip over SPI. The chip is one flat level, `artvin_chip`, with an 80-pad ring, six SRAMs and about 52,000 cells at 6 lanes a channel. Three parts are built from this repository: the released chip (releases 1.0 to 1.4) on a 2,858 um square die, the compact derivative `artvin_chip_compact`, with release 1.4's function on a 2,500 um square die at about 75% core utilization, and the speed grade `artvin_chip_125`, with release 1.4's function at 125 MHz for a 125 MSPS converter on a 2,888.24 um square die. Release 1.4 mends the restart and mode-change faults that releases 1.0 to 1.3 share (`doc/releases.rst`).

![routed chip](doc/images/artvin_chip_route.png)

The picture shows release 1.0's routed chip from sign-off run 5, which later releases change only in small areas.

## Targets and results

The figures come from sign-off run 14 (`runs/2026-12-25-signoff-14.rst`), `make signoff` with the release bars on the work tree of commit 17119b6, after the GDS correction of every part (`doc/releases.rst`, GDS correction): the supply via arrays that the pad supply step laid over the pads' and bond pads' own vias are taken off, and the metal fill is laid as rectangles that keep the kit's fill rules. The designs are unchanged, and their final DEFs differ from the earlier ones only in those 30 arrays. Run 14 gave SIGNOFF PASS for releases 1.0 to 1.4 and the compact part, with the project's own checks passed on each, and the speed grade failed only on its listed items. The seventh own check, `check-kit-drc`, which runs the kit's main deck and extra rules on the back end of the whole GDS, ran beside the sign-off on some parts only (below).

The speed grade `artvin_chip_125` is not signed off. Its timing at 8 ns, DRC, LVS, IR drop, power, clocks and the equivalence of its routed netlist pass in sign-off. Open: three runs of release 1.4's testbench fail at 8 ns on release 1.4's own RTL too, which leaves bench, coverage, mutants and gatesim open, and the project's board budget check finds 17 parts beyond their shares of the grade's budget table while every group meets its board figure (`signoff/pending`).

| target | specification | release 1.4 | compact part | speed grade (8 ns) |
|---|---|---|---|---|
| core clock, slow corner, both modes (hold also fast) | 10 ns (grade 8 ns), 5% OCV, 0.3 ns setup and 0.05 ns hold uncertainty | setup +0.053 ns, hold +0.082 ns, 42 of 42 slack items | setup +0.223 ns, hold +0.080 ns, 42 of 42 | setup +0.092 ns, hold +0.092 ns, 42 of 42 |
| board budgets at the pins, every mode and corner | interface specification | met and within the shares, `irq` setup margin 0.567 ns (slow corner) | met and within the shares, `irq` 1.524 ns | met; 17 parts beyond their shares (pending) |
| clock insertion from the adc_clk pad, slow corner | at most 3.5 ns | 2.443 ns at worst (falling edge) | 2.320 ns at worst | 2.671 ns at worst |
| clock pin slew, typical corner | at most 150 ps | 98 ps | 66 ps | 63 ps |
| cell count | about 30,000, corrected to about 52,000 | 52,779 synthesized; 2,184 cells added to release 1.3's layout, 1,819 removed | 52,779 synthesized, release 1.4's netlist | 55,020 synthesized at 8 ns |
| search map at 1,023 chips | ceil(2,046 / 48) = 43 periods | 87,978 cycles, margin 29 bins | the same | the same |
| core utilization | 52% at RTL freeze (specification); compact part 75 to 76% | 51.86% at synthesis, 54.2% placed | 75.90% at synthesis with the spares, 78.6% placed; 52% not met by this part, by design (review C1) | 51.01% at synthesis, 53.5% placed |
| die area | 2,858 um square; compact part at most 6,250,000 um2 | 8,168,164 um2, frozen | 6,250,000 um2 | 8,341,930 um2 (2,888.24 um square) |
| static IR drop per rail, sustained workload | at most 3% | 0.27% (3.19 mV) | 0.29% (3.43 mV) | 0.30% (3.64 mV) |
| core supply current, pads to straps | within the LEF's DC limits | 14.3% of the limit (a Metal1 rail) | 20.5% | 15.7% |
| I/O supply current, pads and ring | within the LEF's DC limits | 4.9% and 8.7%, a bound from the pads' power | 4.9% and 8.7% | 6.2% and 10.8% |
| signal layers | Metal1 to Metal5 | 6 of 6 | 6 of 6 | 6 of 6 |
| DRC and LVS of the assembled chip | no error, no waiver | DRC 3 of 3, LVS 25 of 25; the kit's main deck and extra rules on the back end of the whole GDS: no marker of a design rule outside the kit cells' own | DRC 3 of 3, LVS 23 of 23; the kit's decks on the back end: none | DRC 3 of 3, LVS 25 of 25; the kit's decks on the back end: none |
| testbench, coverage, mutants | all runs pass, 90% of lines and branches, the bars | 12 runs on the RTL and 24 of 24 on the netlists pass, coverage 98.5% and 96%, mutants pass; corner runs and the six new runs pass but the listed miss `mode_held_by_map`, and the six fail on release 1.3's RTL | the same RTL: 12 runs and 24 of 24 pass, coverage 98.5% and 96%, mutants pass | open: 3 of 12 runs fail at 8 ns, as on release 1.4's RTL; pins equal to release 1.4's in all runs at 8 and 10 ns |
| scan shift, outputs after reset | every bit out after the chain length, no unknown | chains of 2,098, 2,094, 2,116 and 2,085 cycles, none unknown | 4 chains of 2,098 to 2,099 cycles, none unknown | 4 chains of 2,146 to 2,147 cycles, none unknown |
| ECO: release 1.3's layout kept | ports, pins, outline, placement and clock tree frozen | 7 of 7, none of release 1.3's cells moved, 5,557 nets rerouted (goal at most 5,582) | not applicable: a new layout from synthesis | not applicable |
| ECO: function | the patched RTL | routed netlist equivalent to release 1.4's synthesis, 6 of 6 | equivalent, 6 of 6 | equivalent, 6 of 6 |

## Open

- Sign-off's drc takes the kit's pads, bond pads and memories as black boxes and, at a release, leaves the kit's extra rules out. The own check `check-kit-drc` (`scripts/check_kit_drc.py`) runs the kit's main deck, without its front-end, grid and angle tables, and the extra rules, on the back-end layers, on the whole GDS. The extra rules' front-end rules, the latch-up rules among them, run on the chip in neither: on every layer the extra rules did not finish in 50 minutes on the compact die.
- `check-kit-drc` counts apart and does not fail on the recommended rules Pad.fR_M2 to Pad.fR_TM2, 1,184 markers where each bond pad meets its I/O cell, which sign-off's drc notes in the same way, nor on the markers that the kit's cells show when checked alone (the bond pads' Pad.kR, the memories' bit cells' V1.c1).
- In sign-off run 14 `check-kit-drc` ran on releases 1.0 and 1.4, the compact part and the speed grade, and found no marker of a design rule outside the kit cells' own on any of them; it did not run on releases 1.1 to 1.3.
- No power-up sequence has been simulated, and the kit states no order of the 1.2 V and 3.3 V supplies.
- The kit's fill generator could serve Metal1, TopMetal1 and TopMetal2 but is not used.
- The I/O supply current is only bounded from the pads' power, not analysed on `IOVDD` and `IOVSS`.
- The corner cases of mode changes and restarts run only in the testbenches of releases 1.3 and 1.4.
- `mode_held_by_map` stays in as a listed miss of releases 1.3 and 1.4: it expects a waiting map to hold a mode change back, which neither the interface manual's rule nor release 1.4's RTL does.
- Release 1.4's patch is judged equal to its synthesis on 32 draws of random states before layout; the proof is sign-off's equivalence check of the routed result.
- Release 1.4's setup slack at the slow corner is +0.053 ns, against release 1.3's +0.237 ns, on paths through the ECO's new cells.
- In releases 1.1 and 1.2 the ECO's repair shifted or resized four dont-touch buffers, and the stage put them back.
- In releases 1.2 to 1.4 the spare flip-flops are held in reset with their clocks tied low.
- Compact part: the GatPoly fill laid over the Activ fill is judged by the kit's fill rules GFil.a, b, c, f and j only in the project's own check in `make compact`, since those rules are among the kit's extra rules, which sign-off's deck does not run.
- Compact part: global routing left 7 gcell edges one track over their adjusted capacity (4 on Metal2, 3 on Metal4), with free tracks on each, and detailed routing cleared them (0 violations).
- Compact part: the worst spare distance, 148.3 um, leaves 1.7 um to the 150 um rule.
- Compact part and speed grade: the ECO stage repairs on sign-off's own extraction of the routed design, which `make` runs by `signoff run --only parasitics`, so the build needs the sign-off command.
- Speed grade: not signed off (above); its hand-off views are built, but `make handoff-grade125` fails their read-back: the slow model's 20 checks on `mod_clk` against the falling `adc_clk` edge read 0.38 to 0.42 ns more pessimistic than the model's own session, about the 0.4 ns of duty-cycle latency that the grade's constraints put on that edge (not traced further).
- Speed grade: `res_clk` has no delay beyond its driver, since the result port's window is bound by hold at the slow corner (specification, Result port); the loop engine keeps release 1.3's RTL.
- Speed grade: spi_mosi's core routing reads 3.45 ns in run 12 against 1.19 ns in run 11, a cause not traced; its setup margin is 6.29 ns.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs the benches of all five release configurations and of the speed grade, release 1.3's and 1.4's corner runs, release 1.4's new runs on release 1.3's RTL (each must fail), the pin comparisons, the document path check, and the flow through placement with its four checks for release 1.0 and, beside it, for the compact part and the speed grade. On a clean clone of commit 9b7a2b2 with an empty HOME and no other environment it passed all 27 steps in 604 s, the longest being release 1.4's bench, beside the start of a `make signoff` on another clone.

| target | result |
|---|---|
| `make synth floorplan place`, `cts grt route`, `eco`, `gds` | release 1.0's layout, to the GDS |
| `make eco1`, `eco2`, `eco3`, `eco4` and `eco1-gds` to `eco4-gds` | releases 1.1 to 1.4 as ECOs on the release before, and their GDS |
| `make eco1-frozen` to `eco4-frozen` | the checks behind each frozen comparison (`eco1-frozen-update` and `eco4-frozen-update` renew release 1.1's and 1.4's) |
| `make eco1-pins`, `eco3-pins` | the pins of the 1.0 and 1.1 RTLs under the 1.0 bench, and of 1.2 and 1.3 under the 1.2 bench |
| `make bench-eco3-corners`, `bench-eco4-corners` | release 1.3's and 1.4's corner runs and `irq_polarity`, with `mode_held_by_map` a listed miss; release 1.4 adds one run for each case of its mends |
| `make bench-eco4-before` | release 1.4's new runs on release 1.3's RTL, where each must fail |
| `make check-doc-paths` | every repository path that the documents name exists |
| `make ci` | the CI run above |
| `make signoff` | all five releases, the compact part and the speed grade to GDS, `signoff run --release` on each and the seven own checks (`make checks`, `checks-eco1` to `checks-eco4`, `checks-compact`, `checks-grade125`), the last of them `check-kit-drc`, the kit's decks on the back end of the whole GDS (about 26 minutes and 7 GB a part, beside three sign-off runs); run 14 ran it with the first six and `check-kit-drc` by hand beside it; 4,793 s on a clean clone of 9b7a2b2 for releases 1.0 to 1.2, the compact part and the grade (run 13), where a race then stopped releases 1.3 and 1.4, which ran by hand in 2,241 s and 1,980 s; commit 0697cdf orders that race out; `make -j 3 eco3-gds eco4-gds` on a clean clone of 3de6a11 built both in 997 s with the same DEFs, but the change has not run in a whole `make signoff` |
| `make handoff` | after `make signoff`, release 1.4's hand-off views, each read back (`handoff-1.3` to `handoff-1.0` for earlier releases) |
| `make compact` | the compact part's layout to GDS, with its spare check (`compact-place`, `compact-early`, `compact-equiv`, `compact-check-floorplan`, `compact-check-flow` for CI) |
| `make signoff-compact` | its sign-off and own checks |
| `make handoff-compact` | after `make signoff`, its hand-off views, each read back |
| `make grade125` | the speed grade's layout to GDS from release 1.4's sources with `grade125/rtl.patch`, with its spare check (`grade125-place`, `grade125-early`, `grade125-equiv`, `grade125-check-floorplan`, `grade125-check-flow` for CI) |
| `make grade125-pins` | every pin of release 1.4's RTL and the grade's under release 1.4's bench at 8 and 10 ns |
| `make bench-grade125`, `signoff-grade125`, `handoff-grade125` | the grade's bench, its sign-off with its own checks, and its hand-off views |

The installed command `signoff` is the project's sign-off, a tool the project needs, and only SIGNOFF PASS counts. The project also needs OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, OpenSTA, Verilator and KLayout. `tools/README.rst` lists which tool runs each step. `build/` may be a link to a cache folder, and make rebuilds all of it from the committed files.

## Documents

- `doc/specification.rst`: specification, floorplan, clocking, budgets, sizes and margins
- `doc/interface.rst`: pins, registers, records and arithmetic, for verification
- `doc/design_review.rst`: review findings and the test or run that covers each
- `doc/integration.rst`: pads, supplies, clocks, board timing, scan and hand-off views
- `doc/releases.rst`: each release's changes, sign-off, figures and targets
- `runs/runs.rst`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and the step each runs

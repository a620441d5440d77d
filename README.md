# Artvin-DEI

Artvin-DEI is a multi-reflection laser interferometry processor, a standalone IHP SG13G2 chip at 100 MHz. It phase-modulates an external laser with a programmable m-sequence of 127 to 1,023 chips, samples a balanced photodetector through a 14-bit ADC at 100 MSPS, and recovers up to eight reflections: in search mode it builds a delay map of the whole code in two SRAM buffers, and in tracking mode eight channels follow one reflection each and report carrier phase and fractional delay once per code period. Results leave as 64-bit records on a 4-bit double data rate port, and a host controls the chip over SPI. The chip is one flat level, `artvin_chip`, with an 80-pad ring, six SRAMs and about 52,000 cells at 6 lanes a channel.

![routed chip](doc/images/artvin_chip_route.png)

The picture is the routed chip of sign-off run 2 (`flow/picture.tcl` on the final DEF, scaled to 400 pixels with ImageMagick).

## Targets and results

Figures come from the runs named in `runs/runs.rst`; the sign-off figures are from run 2 on the routed chip of this commit's flow. The chip is **not signed off**: the last whole sign-off run ended SIGNOFF FAIL with 24 checks passed, and every open item stands in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| core clock at the slow corner, 5% OCV, 0.3 ns setup and 0.05 ns hold uncertainty, both modes, hold also fast | 10 ns | setup slack +0.660 ns, hold slack +0.053 ns, every mode and corner | sign-off run 2 |
| board budgets at the pins | interface specification | met in sign-off's timing; the project's per-group split still reads spi_miso and irq short (open) | sign-off run 2 |
| clock insertion from the adc_clk pad, slow corner | at most 3.5 ns | 1.48 to 1.98 ns on the rising edge; 3.91 ns on the falling edge to the mod_clk divider (open) | first routed chip |
| port registers against their mean arrival | within 500 ps | port skew 0.54 ns at sign-off's 3% or 500 ps with macros, passed | sign-off run 2 |
| cell count | about 30,000, corrected to about 52,000 | 52,319 synthesized at 6 lanes | sign-off run 2 |
| search map at 1,023 chips | ceil(2,046 / 48) = 43 periods | 87,978 cycles, margin 29 bins | bench `workload` |
| core utilization | 52% | outline set at 52% (core 2,116.8 um, die 2,858 um); 53.6% routed with repair cells | sign-off run 2 |
| static IR drop per rail | at most 3% | 0.25% (3.0 mV) on the workload | sign-off run 2 |
| supply pads, ring and straps against the technology LEF's DC current limits | within the limits | 12.4% of the limit at worst (a Metal1 rail), pads 2% (`make check-current` on run 2's currents) | sign-off run 2 |
| signals on Metal1 to Metal5 | no signal above Metal5 | routed signals pass; the 42 bond-pad ports sit on TopMetal2 (open) | sign-off run 2 |
| DRC and LVS with seal ring and fill | no error, no waiver | LVS passes; DRC marks only the metal fill (tile width and grid, open) | sign-off run 2 |
| testbench, coverage, mutants | all runs pass, 90% lines and branches, the bars | ten runs pass; coverage passes; 30 of 30 and 19 of 20 mutants caught | sign-off run 2 |

## Status

RTL freeze: commit e24540b, with the outline derived at 52% from the frozen netlist (see the specification).

Closed: specification, interface and review table; reference model; full RTL; the chip testbench, which checks every map bin and tracking record bit for bit against the model; the flow from RTL to the assembled GDS with pad ring, seal ring and fill; the floorplan, flow and equivalence checks in CI; the project's own sign-off scripts.

Open, each in `signoff/pending` with its figure: the bond-pad ports' layer, the metal fill's DRC rules, the spi_miso pad and two SRAM read pins against their capacitance limits, the gate-level simulation after the testbench's reset fix, the falling-edge insertion delay of the mod_clk divider, and the per-group budget script against sign-off's timing.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs sign-off's lock, design, bench, mutant and coverage checks, the flow through placement with its checks, the equivalence check of the placed netlist against the RTL, sign-off's early constraint check and the floorplan check.

| target | result |
|---|---|
| `make synth floorplan place` | synthesized netlist, floorplan with pad ring, macros, power grid and scan, placed design in `build/flow` |
| `make ci` | the CI run above |
| `make gds` | the assembled chip GDS with seal ring and fill in `build/flow` |
| `make signoff` | the chip from a clean checkout to GDS, the sign-off command, and the project's own checks (`make checks`) |

The project needs the installed sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator and KLayout. The synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are listed in `tools/README.rst`. `build/` may be a link to a cache folder; every result in it is rebuilt by make from the committed files.

## Documents

- `doc/specification.rst`: the chip's specification, floorplan, clocking, sizes and margins
- `doc/interface.rst`: pins, registers, records and arithmetic, for verification
- `doc/design_review.rst`: review findings and the test or run that covers each
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `runs/`: the table of runs and a record of each run that decided something

# Artvin-DEI

Artvin-DEI is a multi-reflection laser interferometry processor, a standalone IHP SG13G2 chip at 100 MHz. It phase-modulates an external laser with a programmable m-sequence of 127 to 1,023 chips, samples a balanced photodetector through a 14-bit ADC at 100 MSPS, and recovers up to eight reflections: in search mode it builds a delay map of the whole code in two SRAM buffers, and in tracking mode eight channels follow one reflection each and report carrier phase and fractional delay once per code period. Results leave as 64-bit records on a 4-bit double data rate port, and a host controls the chip over SPI. The chip is one flat level, `artvin_chip`, with an 80-pad ring, six SRAMs and about 52,000 cells at 6 lanes a channel.

![placed chip](doc/images/artvin_chip_place.png)

The picture is the placed chip of the trial run (`flow/picture.tcl` on the placed DEF, scaled down to 400 pixels with ImageMagick).

## Targets and results

Figures come from the runs named in `runs/runs.rst`, on the commit that this README was last updated with. The chip is **not signed off**.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.3 ns setup uncertainty | 10 ns | +0.750 ns on core_clk at placement, ideal clocks | trial placement |
| board budgets at the pins | interface specification | result port -3.1 ns at placement with an ideal forwarded clock; to be judged after the clock tree | trial placement |
| clock insertion from the adc_clk pad | at most 3.5 ns | not yet measured | |
| cell count | about 30,000 (corrected to about 52,000, see the run record) | 51,884 cells at 6 lanes | first synthesis |
| search map at 1,023 chips | ceil(2,046 / (8 x 6)) = 43 periods | 87,978 cycles (43 periods), margin 29 bins | bench, run `workload` |
| core utilization | 52% | 52.9% placed | trial placement |
| static IR drop per rail | at most 3% | not yet measured | |
| DRC and LVS with seal ring and fill | no error, no waiver | not yet run | |

## Status

Closed: the specification, interface and review table; the reference model; the full RTL; the chip testbench (ten runs, every map bin and tracking record bit for bit against the model), which passes sign-off's lock, design and bench checks; the flow through placement on the designed floorplan with scan chains; the floorplan check.

Open: clock tree, routing, the assembled GDS with seal ring and fill, and a whole sign-off run; coverage and mutant figures; the project's own sign-off scripts. `signoff/pending` lists each open item with its figure.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs sign-off's lock, design and bench checks, the flow through placement with its checks, the equivalence check of the placed netlist against the RTL, sign-off's early constraint check and the floorplan check.

| target | result |
|---|---|
| `make synth floorplan place` | synthesized netlist, floorplan with pad ring, macros, power grid and scan, placed design in `build/flow` |
| `make ci` | the CI run above |

The project needs the installed sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator and KLayout. The synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are listed in `tools/README.rst`. `build/` may be a link to a cache folder; every result in it is rebuilt by make from the committed files.

## Documents

- `doc/specification.rst`: the chip's specification, floorplan, clocking, sizes and margins
- `doc/interface.rst`: pins, registers, records and arithmetic, for verification
- `doc/design_review.rst`: review findings and the test or run that covers each
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `runs/`: the table of runs and a record of each run that decided something

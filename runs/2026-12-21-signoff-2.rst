Sign-off run 2 on the routed chip
=================================

The whole sign-off command ran on a copy of the routed database and assembled GDS of 09:15 (lock-up latch nets renamed, so that the final netlist reads), in about 90 minutes at four threads. 24 checks passed. The verdict was SIGNOFF FAIL, with gatesim, crossings, routing, drc, electrical and record failing.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - detail
   * - lock, design, bench, coverage, mutants, size
     - pass
     - mutants 30 of 30 and 19 of 20 in control logic
   * - equiv, rtl, structure
     - pass
     - the final netlist against the synthesized one and against the RTL, with scan_en and test_mode at 0
   * - slack, corners, clocks, sdc, constrained, exceptions, parasitics
     - pass
     - setup slack 0.660 ns and hold slack 0.053 ns in both modes at three corners, clock latency 2.10 ns, port skew 0.54 ns
   * - placement, macros, grid, antenna, power, ir
     - pass
     - 59.9 mW on the workload, static drop 0.25% (3.0 mV)
   * - lvs
     - pass, 26 of 26
     -
   * - gatesim
     - fail on the final netlist from the second random start
     - the testbench judged res_valid in the first cycle, before the reset reached it; fixed in the testbench afterwards
   * - crossings
     - fail
     - no entries yet; with the entries added afterwards, a run of the check alone passes 12 of 12
   * - routing
     - fail, top_layer
     - the 42 ports on the bond pads' TopMetal2
   * - drc
     - fail, 7 fill rules
     - 95,000 fill tiles wider than 5 um on Metal2 to Metal5 and 1,361 off the 5 nm grid; no marker on the design's own shapes
   * - electrical
     - fail, capacitance
     - spi_miso's pad pin at 10.25 pF against its tables' 10 pF; two SRAM read pins at 66 to 67 fF against 64 fF
   * - record
     - error
     - no runs/signoff.csv

Excerpts::

  PASS  slack        42 of 42 items passed
  PASS  lvs          26 of 26 items passed
  PASS  ir           2 of 2 items passed
  FAIL  drc          3 of 10 items passed
          fail rule/M2Fil.a2: 35753 of '5.18. M2Fil.a2 : Max. Metal2:filler width is 5.0 um'
  FAIL  electrical   13 of 19 items passed
          fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_io_spi_miso/pad 1.025e+04 fF (at most 1e+04)
  SIGNOFF FAIL artvin_chip (not signed off): 24 passed; failed: gatesim, crossings, routing, drc, electrical, record

Figures: synthesized cells 52,319, die 8.17 mm2 (2,858 um square), core 4.48 mm2, cell area 1.044 mm2, utilization 53.6%, wire length 3.41 m, power 59.9 mW, search map margin 29 bins.

The project's supply current check on this run's current files passes: 12.4% of the technology LEF's DC limit at worst, on a Metal1 rail, with the pads at 2% and 748,152 segments and vias judged::

  PASS supply current: 12.4% of the DC current limit at worst, 0.055 mA on VSS Metal1 at (362.75, 1428.84) to (372.00, 1428.84), 0.44 um wide (rails), over 748152 segments and vias

What followed: the crossings are listed with their schemes, the testbench waits for the power-up reset before it judges the port, and each remaining item stands in signoff/pending with its fix. Not rerun since: the whole command on a layout with those fixes.

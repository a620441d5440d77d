First routed chip and first whole sign-off run
==============================================

The chip at 6 lanes was taken through clock tree, timing repair in both modes at the slow and fast corners, routing on Metal1 to Metal5, antenna repair, fill cells, seal ring and metal fill, and the sign-off command was run whole on a copy of that routed database and GDS (the run was stopped after about 80 minutes with only the DRC left).

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - detail
   * - lock, design, size
     - pass
     -
   * - slack
     - pass, 42 of 42
     - setup slack 0.660 ns, hold slack 0.053 ns over both modes and three corners
   * - corners, clocks, sdc, constrained, exceptions
     - pass
     -
   * - placement, macros, grid, antenna
     - pass
     -
   * - lvs
     - pass, 26 of 26
     - kit macros and pads as black boxes
   * - electrical
     - fail
     - the 15 output pads' pad pins against their own Liberty limits of 2.1 to 2.6 pF and 1.2 ns at the 10 pF board load, and two SRAM read pins 1.7 and 3.4 fF over 64 fF in the shift mode
   * - routing
     - fail
     - 42 ports above Metal5: the top-level pins sit on the bond pads' TopMetal2
   * - parasitics, rtl, structure, crossings, equiv, power, ir, gatesim on the final netlist
     - error
     - the final netlist names a lock-up latch and its output net alike (``scan_lockup_0_0``), which the netlist reader refuses
   * - bench, coverage
     - fail
     - the testbench was being edited during the run (lock pin check); it passes on its committed state
   * - drc
     - not finished
     -

Excerpts::

  PASS  slack        42 of 42 items passed
  PASS  lvs          26 of 26 items passed
  FAIL  routing      5 of 6 items passed
          fail top_layer: 42 nets above Metal5: adc_clk on TopMetal2 at 1588.000 105.000 um, ...
  ERROR rtl          0 of 1 items passed
          error run: yosys exited with 1: ... Cannot add cell `\scan_lockup_0_0' because a signal with the same name was already created

Fixes that followed: the stitch script names each lock-up latch's output net ``scan_lockup_C_N_q``; the output pads' pad pins are listed under the specification's board load with their reason; the sign-off configuration carries the bond pad's LEF and GDS. The top-layer item needs the ports' pin shapes on the bond pads, which carry every metal from Metal2 to TopMetal2, to be declared on Metal5; the ports are still bonded on TopMetal2.

The project's own checks on the same layout: scan shift passes on all four chains (2,084 to 2,085 cells each), no control output is unknown after reset, utilization is 51.7%, the insertion delay from the adc_clk pad is 1.48 to 1.98 ns on the rising edge but 3.50 to 3.91 ns on the falling edge that clocks the ``mod_clk`` divider (limit 3.5 ns), and the board budget script reports spi_miso 1.8 ns and irq 0.7 ns short at the slow corner, which sign-off's slack check on its own extraction does not see. Both misses stay open.

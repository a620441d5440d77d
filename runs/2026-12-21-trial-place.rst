Trial placement at 10 ns
========================

The full chip at 6 lanes was synthesized, floorplanned and placed with scan flip-flops, four stitched chains, clock gates, 5% OCV and the specification's uncertainties, with ``make synth floorplan place`` at four threads in about 1.5 minutes. Timing below is at the slow corner in the functional mode with ideal clocks.

.. list-table::
   :header-rows: 1

   * - group
     - worst slack (ns)
     - worst endpoint
   * - core_clk
     - +0.750
     - lane accumulator ``sum_i[25]`` of channel 1, lane 5
   * - core_clk
     - +0.788
     - map engine capture of an SRAM read word
   * - mod_clk
     - +0.391
     - ``mod_code``
   * - spi_sclk
     - +3.563
     - ``spi_miso``
   * - reset and asynchronous inputs
     - +0.959
     - ``rst_n`` into the lane flip-flops
   * - res_clk
     - -3.131
     - ``res_valid``

Excerpt of the placed-design report::

  u_core/gen_channel[1].u_channel/g_lane[5].u_lane/sum_i[25]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    9.332    8.581    0.750 (MET)
  mod_code (output)                       6.700    6.309    0.391 (MET)
  res_valid (output)                      1.700    4.831   -3.131 (VIOLATED)

The core clock meets 10 ns with 0.75 ns to spare, so the RTL needs no change for timing at this stage. The result port's miss is not a design fault: at placement the forwarded ``res_clk`` is ideal, so it carries none of the divider, clock buffer and output pad delay (about 4.2 ns) that the data carries. A clock-tree trial on an earlier placement with estimated wiring met the port with +1.86 ns. The port is judged again after the clock tree.

Utilization is 52.9% of a 2,116.8 um square core (die 2,858 um), the floorplan check passes, and the four chains hold 2,079 scan flip-flops each with eight lock-up latches in all.

Not checked at this stage: hold (-0.18 ns before any clock tree), the shift mode, and anything after placement.

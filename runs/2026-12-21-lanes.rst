First synthesis and the choice of LANES
=======================================

The whole chip was synthesized flat at the slow corner (1.08 V, 125 C) from the full RTL, once for each of three values of ``LANES``, with the project's synthesis script and the functional constraints at a 10 ns core clock. Cells are counted without the 80 pads and the six SRAMs, buffers and inverters included.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - registers
     - buffers and inverters
     - area with pads and SRAMs (um2)
   * - 6
     - 51,884
     - 8,467
     - 8,640
     - 3,347,654
   * - 8
     - 60,258
     - 10,132
     - not counted
     - 3,498,277
   * - 10
     - 68,725
     - 11,796
     - not counted
     - 3,646,696

Each step of two lanes per channel (16 lanes) adds about 8,400 cells, so a lane costs about 525 cells: 104 flip-flops for its accumulator and shadow pair and about 420 gates for two 26-bit add-or-subtract stages and the shadow multiplexers. The kit has no full-adder cell, so each adder bit takes about nine gates. The rest of the chip (front end, channels' code generators, loop engine, map engine, result path, registers) comes to about 26,700 cells.

No value in range comes near the estimate of 30,000 cells, so ``LANES`` is set to 6, the nearest, and the specification's planned size is corrected to about 52,000 cells. Nothing was padded or cut. The locked ceiling of 60,000 cells (times 1.5 for the size check) still holds. At 6 lanes a full map of the 1,023-chip code takes ceil(2,046 / 48) = 43 code periods (87,978 cycles) instead of 32.

The same runs report that the result port misses its forwarded clock by 3.8 ns in synthesis. Synthesis times the port with ideal clocks, so the forwarded res_clk carries none of its divider, buffer and output pad delay while the data path carries the 4.2 ns output pad. The figure is not a design fault and is judged again after the clock tree.

Artvin-DEI specification
========================

Artvin-DEI measures the delay and phase of up to eight laser reflections. It drives an external phase modulator with an m-sequence of 127 to 1,023 chips at 50 Mchip/s, takes the balanced photodetector's signal through a 14-bit ADC at 100 MSPS, one sample per core cycle, and correlates every sample against delayed copies of the transmitted code. In search mode the chip builds a map of correlation against delay over the whole code. In tracking mode each of eight channels follows one reflection and reports its carrier phase and delay once per code period. Results leave as 64-bit records on a 4-bit double data rate port, and a host controls the chip over SPI.

The chip is one flat level, ``artvin_chip``, in IHP SG13G2. It holds the 80-pad ring, the seal ring and the core ``artvin_core`` with six SRAMs, and it runs at 100 MHz from the ADC's data clock. The pins, the registers, the record fields and the arithmetic of every result are defined in the *Artvin-DEI interface* manual. This specification does not repeat them, and where the two differ the interface manual holds.

Units
-----

Each unit is one SystemVerilog module in its own file. The number of lanes per channel, ``LANES``, is a parameter of ``artvin_pkg`` and may lie between 6 and 10. The cell figures are estimates at 8 lanes.

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - cells
   * - ``adc_capture``
     - captures ``adc_data`` and ``adc_ovr`` beside their pads and counts overrange samples
     - 100
   * - ``front_end``
     - removes DC, mixes to baseband with the heterodyne NCO and its quarter-wave table, rounds I and Q to 15 bits
     - 2,500
   * - ``sample_fanout``
     - trunk register and one kept copy register per channel
     - 300
   * - ``code_generator``
     - LFSR of degree 7 to 10 with programmable taps and seed, one in the modulator and two in each channel
     - 60 each
   * - ``modulator``
     - transmit generator, ``mod_code``, the divider for ``mod_clk`` and ``res_clk``
     - 150
   * - ``channel`` (8)
     - replica generator and a second generator that is moved to the next delay, carrier NCO state, window of ``LANES`` lanes
     - 600 each, lanes aside
   * - ``lane`` (8 x ``LANES``)
     - code sign select, 26-bit I and Q accumulators, shadow pair
     - 450 each
   * - ``loop_engine``
     - pipelined CORDIC on the prompt lane, early and late magnitudes, delay discriminator, second-order carrier filter, first-order delay filter, lock detection
     - 4,000
   * - ``map_engine``
     - read-modify-write of lane sums into the filling map buffer, buffer swap, drain reader
     - 1,200
   * - ``record_builder``, ``result_fifo``, ``result_tx``
     - 64-bit records, the FIFO over the two-port SRAMs, DDR nibble serializer
     - 1,200
   * - ``spi_slave``, ``reg_file``
     - SPI mode 0 slave on ``spi_sclk``, registers on ``core_clk`` and the handshake between them
     - 2,500
   * - wrappers
     - ``sram_map``, ``sram_fifo``, ``clock_gate``, ``clock_mux``, ``sync_cell``, ``reset_sync``, and the pad cells in ``artvin_chip``
     -

The estimates add up to about 46,000 cells at 8 lanes and 39,000 at 6. The lanes dominate, because each carries 52 accumulator and 52 shadow flip-flops. ``LANES`` is chosen after the first synthesis as the value in range whose cell count comes nearest the target of about 30,000. If no value reaches it, the planned size given here is corrected, and no logic is added or removed to meet it.

The first synthesis counted 51,884 cells at 6 lanes, 60,258 at 8 and 68,725 at 10, without pads and SRAMs. A lane costs about 525 cells, because the kit has no full-adder cell and each bit of the two 26-bit add-or-subtract stages takes about nine gates, and the rest of the chip about 26,700. No value in range comes near 30,000, so ``LANES`` is 6 and the planned size of the chip is corrected to about 52,000 cells (run record of the first synthesis).

Sample path
-----------

A sample passes exactly six registers from the ADC pad to the input of every lane accumulator, in every mode and configuration. The host calibrates absolute delay through this path, so its length is fixed.

.. list-table::
   :header-rows: 1

   * - register
     - place
     - content
   * - 1
     - ``adc_capture``, beside the south pads
     - raw 14-bit sample and overrange flag
   * - 2
     - ``front_end``
     - sample less the DC estimate
   * - 3
     - ``front_end``
     - mixer partial products, NCO phase for the next sample
   * - 4
     - ``front_end``
     - rounded and saturated 15-bit I and Q
   * - 5
     - ``sample_fanout``, at the mouth of the south corridor
     - trunk copy
   * - 6
     - ``sample_fanout``, one copy at the foot of each channel column
     - lane input, which fans out to the channel's ``LANES`` lanes

The eight copies of register 6 are kept registers. Merged into one, they would make a single flip-flop drive all 8 x ``LANES`` lanes. A stage that does not close timing is restructured, and no register is added after register 1.

Code period
-----------

A chip lasts two core cycles, so a code of N chips gives a period of 2N cycles and 2N delay bins (2,046 at N = 1,023). The modulator's generator sets one epoch that every lane shares. At the epoch each lane copies its sums into its shadow pair and starts accumulating afresh. The shadows then hold still while the loop engine reads them in place and the map engine empties them.

The table counts cycles from the lanes' epoch, edge E + 6, where E is the epoch edge at which ``mod_code`` begins chip 0 (interface manual, Bins).

.. list-table::
   :header-rows: 1

   * - cycle after the epoch
     - work
   * - 0
     - every lane dumps its I and Q sums into its shadow pair
   * - c + 1 or c + 2
     - channel c's early, prompt and late shadows (the centre lane and its two neighbours) enter the loop engine through the channel select, so channel 7 is read by cycle 9
   * - 10 to 10 + 16 x ``LANES``
     - map read-modify-write, one bin every two cycles. Each bin taken shifts that channel's shadow chain one lane towards its head, one channel after another.
   * - by 31
     - carrier phase, frequency and delay of all eight channels are written back
   * - 32
     - the delay estimate is sampled and sets the window of the period after next

A new window takes effect only at an epoch. For the rest of the period in which the estimate is sampled, each channel's second replica generator is moved to the new delay by pausing or stepping twice, and the two generators swap at the next epoch. A delay change therefore reaches the window two periods after the period that was measured.

In search mode the window of channel c starts at bin (pass offset + c x ``LANES``), and the pass offset advances by 8 x ``LANES`` every period. 2N is twice an odd number, so 8 x ``LANES`` never divides it, and the last pass of every map reaches beyond bin 2N - 1. The map engine skips every lane whose bin is 2N or more, so no bin wraps or is counted twice.

A restart discards the partial period, the first full period after it and the partial map, as the interface manual sets out under Restart.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_map0``, ``u_map1``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - map buffer A, bins 0 to 1,023 and 1,024 to 2,047
   * - ``u_map2``, ``u_map3``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - map buffer B, same split
   * - ``u_fifo_lo``, ``u_fifo_hi``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - result FIFO, low and high 32 bits of 512 records

A map word holds a 32-bit I sum and a 32-bit Q sum. The first sweep of a map writes each bin and later sweeps add to it. The lanes write only to the filling buffer and the drain reads only the other, so no map SRAM is written and drained at once. The swap is decided at the decision edge of the period after a map's last pass, and is made only if the other buffer's frame has been queued by then (interface manual, Search). Otherwise the filling buffer keeps its completed map, the next pass runs again each period, and a status bit and a counter record the wait. This happens at short codes, where the port drains a map more slowly than the lanes fill one.

The two-port SRAMs resolve no collision between their ports. The FIFO therefore never reads an address in the cycle that writes it. A record written into an empty FIFO goes straight to the output register instead of being read back early.

Every SRAM sits behind a wrapper that ties ``A_DLY`` and ``B_DLY`` to 1 and holds the BIST inputs off.

Records and the result port
---------------------------

A record is 64 bits. A tracking record carries a channel's unwrapped carrier phase, its delay in half-chips with fraction, and status with the record type and channel. A map frame is one header record followed by the 2N bin records in bin order. The fields are given in the interface manual under Records and the result port.

``result_tx`` sends one nibble per core cycle, most significant first, so a record takes 16 cycles with ``res_valid`` high throughout. ``res_clk`` is the divided clock, toggled on the falling core edge, so each of its edges lies 5 ns from the data transitions. A record starts only in a cycle whose nibble is taken by a rising ``res_clk`` edge.

The records of a frame are contiguous in the FIFO, and a mode change waits until the current frame has been queued. When the FIFO is full, tracking records are dropped and counted, while the drain waits for space and loses nothing.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - ``func``
     - ``shift``
   * - ``core_clk``
     - pad ``adc_clk``, the ADC's data clock
     - 10 ns
     - 40 ns
   * - ``spi_sclk``
     - pad ``spi_sclk``, asynchronous to the core
     - 50 ns
     - replaced by ``core_clk`` through ``clock_mux``
   * - ``mod_clk``, ``res_clk``
     - one divide-by-two flip-flop on the falling edge of ``core_clk``, forwarded through two output pads
     - 20 ns
     - 80 ns

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - all four
   * - ``shift``
     - 1
     - free, so that capture is timed at 25 MHz as well
     - ``core_clk`` at 40 ns

All other logic runs on ``core_clk`` with enables. Clock gates (``clock_gate`` on sg13g2_slgcp_1, with its test enable driven by ``scan_en``) stop the shadows, the loop engine, the map engine and the lanes of idle channels. The channels' code generators are never gated.

``mod_code`` changes on the core edge after ``mod_clk`` rises, so a chip is valid 15 ns before the next rising edge. Timing sees a launch on every core edge, so the path carries a multicycle exception, and an assertion in the testbench checks that ``mod_code`` changes only in the cycle after ``mod_clk`` rises.

In test mode the reset synchronizer is bypassed by ``rst_n``, the SPI reset follows ``rst_n`` alone, the SPI flip-flops run on ``core_clk`` and ``scan_out`` is driven. In functional mode ``scan_out`` is held low.

Resets
------

The chip has three resets, and each can act alone.

.. list-table::
   :header-rows: 1

   * - reset
     - logic held
     - logic that keeps running
     - release
   * - ``rst_n`` low
     - all logic, registers included
     - none
     - asynchronous assertion, released through ``reset_sync`` on the second rising ``core_clk`` edge after ``rst_n`` rises. The SPI slave stays in reset until ``spi_cs_n`` has been high for three core cycles.
   * - ``spi_cs_n`` high
     - SPI bit counter and shift register
     - the completed command, its data and the request toggle of the handshake, which only ``rst_n`` resets, and everything in the core
     - falling ``spi_cs_n`` while ``spi_sclk`` is low, at least 25 ns before the first rising ``spi_sclk`` edge (interface manual, SPI). Timing bounds ``spi_cs_n`` at 10 ns from its pad to every register and does not relate it to ``spi_sclk``, so the release lies within that lead.
   * - ``CONTROL.SOFT_RESET``
     - datapath: ADC capture and overrange counter, front end, channels, loop engine, map engine, result FIFO and result port
     - registers, SPI slave, modulator
     - clearing the bit. If ``CONTROL.RUN`` is set, a restart of the modulator and every channel follows.

The SPI domain has no synchronizer, because ``spi_sclk`` runs only during transfers. A ``spi_cs_n`` rise aborts a partial transfer but leaves a write that has already been handed to the core intact.

No port accepts a transfer while the logic behind it is in reset. During the soft reset ``res_valid`` stays low, no record is queued, and a write to ``CH_DELAY`` is ignored and sets ``IRQ_STATUS.WRITE_IGNORED``. An SPI frame cut by ``rst_n`` is ignored to its end.

Pads
----

Inputs use sg13g2_IOPadIn. ``mod_code``, ``mod_clk``, ``res_data``, ``res_valid`` and ``res_clk`` use sg13g2_IOPadOut30mA, ``irq``, ``lock`` and ``scan_out`` use sg13g2_IOPadOut16mA, and so does ``spi_miso``, which is driven low while ``spi_cs_n`` is high. The plan's three-state pad for ``spi_miso`` is not used: every three-state and bidirectional pad of the kit has delay tables that end at 10 pF, below the 10 pF board load with the pad's own 0.25 pF, while sg13g2_IOPadOut16mA reaches 15 pF (review R15). Supplies use sg13g2_IOPadVdd, sg13g2_IOPadVss, sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss. Position 1 is the west end of the south and north sides and the south end of the east and west sides. The south order is that of the previous part, so that its boards can be reused, and must not change.

.. list-table::
   :header-rows: 1

   * - position
     - south
     - north
     - east
     - west
   * - 1
     - iovdd
     - vdd
     - vdd
     - vdd
   * - 2
     - ``mod_code``
     - vss
     - vss
     - vss
   * - 3
     - ``mod_clk``
     - iovdd
     - ``scan_in[0]``
     - ``rst_n``
   * - 4
     - ``adc_ovr``
     - iovss
     - ``scan_in[1]``
     - ``sync_in``
   * - 5
     - ``adc_data[13]``
     - vdd
     - ``scan_in[2]``
     - iovdd
   * - 6
     - ``adc_data[12]``
     - vss
     - ``scan_in[3]``
     - iovss
   * - 7
     - ``adc_data[11]``
     - iovdd
     - iovdd
     - ``irq``
   * - 8
     - ``adc_data[10]``
     - ``res_data[3]``
     - iovss
     - ``lock``
   * - 9
     - ``adc_data[9]``
     - ``res_data[2]``
     - ``scan_en``
     - vdd
   * - 10
     - ``adc_data[8]``
     - ``res_valid``
     - ``test_mode``
     - vss
   * - 11
     - ``adc_data[7]``
     - ``res_clk``
     - vdd
     - iovdd
   * - 12
     - ``adc_clk``
     - ``res_data[1]``
     - vss
     - iovss
   * - 13
     - ``adc_data[6]``
     - ``res_data[0]``
     - ``scan_out[0]``
     - ``spi_cs_n``
   * - 14
     - ``adc_data[5]``
     - iovss
     - ``scan_out[1]``
     - ``spi_sclk``
   * - 15
     - ``adc_data[4]``
     - vdd
     - ``scan_out[2]``
     - ``spi_mosi``
   * - 16
     - ``adc_data[3]``
     - vss
     - ``scan_out[3]``
     - ``spi_miso``
   * - 17
     - ``adc_data[2]``
     - iovdd
     - iovdd
     - iovdd
   * - 18
     - ``adc_data[1]``
     - iovss
     - iovss
     - iovss
   * - 19
     - ``adc_data[0]``
     - vdd
     - vdd
     - vdd
   * - 20
     - iovss
     - vss
     - vss
     - vss

The ring holds 42 signal pads, 10 core supply pairs (4 on the north side, 3 on the east and 3 on the west) and 9 I/O supply pairs (1 on the south, 3 on the north, 2 on the east and 3 on the west).

Floorplan
---------

The data flows from the south edge to the north edge, and the core is laid out in bands in that order.

#. South band. ``adc_capture`` sits against the ADC pads, the clock root beside ``adc_clk``, and ``front_end`` and ``modulator`` at the centre.
#. Lower map row. ``u_map2`` is flush with the west edge and ``u_map3`` with the east edge. The corridor between them carries the sample trunk.
#. Lane field. Eight channel columns run from west to east, each with its register 6 at its foot. The shadow heads, the loop engine and the map engine sit at the centre.
#. Upper map row. ``u_map0`` is on the west and ``u_map1`` on the east. The corridor between them carries the drain to the FIFO.
#. North channel. ``record_builder``, the FIFO control and ``result_tx`` lie under the result pads.
#. North edge. ``u_fifo_lo`` and ``u_fifo_hi`` stand side by side.

``spi_slave`` and ``reg_file`` sit near the west pads.

.. list-table::
   :header-rows: 1

   * - instances
     - orientation
     - pins face
   * - ``u_map2``, ``u_map3``
     - MX
     - north, towards the lane field
   * - ``u_map0``, ``u_map1``
     - R0
     - south, towards the lane field
   * - ``u_fifo_lo``, ``u_fifo_hi``
     - R0
     - south, towards the north channel

The SRAMs are never rotated, because their supply pins run upright on Metal4 and must be crossed by Metal5. Channels between SRAMs, and between an SRAM and the core edge where cells must pass, are at least 60 um wide, with soft blockages at their mouths. The outline is fixed at RTL freeze from the synthesized area.

Clock tree
----------

The tree of ``core_clk`` starts at the ``adc_clk`` pad in the middle of the south side. Its insertion delay from that pad is at most 3.5 ns at the slow corner. The pad cell takes 0.71 ns of it, which leaves about 2.8 ns for the tree. Registers on port paths (ADC capture, ``mod_code``, the result port and the status outputs) arrive within 500 ps of their mean arrival. The ADC capture registers sit beside their pads, so that the input window does not depend on a long branch. The SPI registers have their own small tree from the ``spi_sclk`` pad.

Power
-----

The core ring is on TopMetal1 and TopMetal2. The standard-cell grid uses the Metal1 rails with straps on TopMetal1 and TopMetal2. Over the SRAMs, Metal5 straps cross the macros' Metal4 supply pins and join TopMetal1. The grid is fed only from the core supply pads on the north, east and west sides, and the south band is reached through the ring and through the straps from the east and west pads nearest the south corners. Ring, strap and via widths follow the technology LEF's DCCURRENTDENSITY at the estimated core current.

The I/O supplies are held to the same limits, with a bound on their current taken from the pads' share of the workload's power in the sign-off power analysis. All of that power is taken as drawn from IOVDD at 3.3 V and returned through IOVSS, with 10% added for the higher switching current at 3.6 V. The whole current is assumed to pass through each supply pad and through each cross-section of the I/O ring, and to flow in any one layer alone. This bounds every split between the nine supply pad pairs and between the layers. A supply pad is judged at the pin that joins its bond pad. The ring is judged on the supply bands that the abutted pad and filler cells carry on Metal3 to TopMetal2, at its narrowest cross-section between each pair of neighbouring supply pads of the same net. The I/O LEF does not show the inside of the corner cells or the joins between layers within a pad cell, and these are not judged.

The static drop stays within 3% per rail under the sustained workload, which is 36 mV on the 1.2 V core supply.

Board timing budgets
--------------------

The table splits each board figure of the interface manual (Pin timing) between the pad cell, the core routing and the clock insertion, and gives each part its share. The parts are measured by flat timing of the routed layout on the sign-off extraction, at the slow corner (1.08 V, 3.0 V, 125 C) and the fast corner (1.32 V, 3.6 V, -40 C), for setup and hold. Every part must stay within its share at both corners, and the margin that the parts leave must agree with the flat slack within 20 ps.

Each part is counted as it enters the data path against its capture clock, so the insertion of a capture clock counts negative. Where the capture clock is forwarded (``mod_clk``, ``res_clk``), each part is the difference between the data path and the clock's own path through the divider and its pad, and the shares bound that difference. The pad cell part runs between the port and the pad's core pin. It contains the board driver of the constraints, sg13g2_buf_4 into the pad pin's 0.22 pF, which gives a slew of about 0.4 ns at the pad at the slow corner, and the 10 pF board load of an output. Core routing contains the clock-to-output of a launching register and any hold delay cells. Clock insertion counts from the port of the clock, board driver and pad included. The shares bound the setup side, and hold is held by the flat slack alone. The scan outputs are not timed in functional mode, because ``test_mode`` low holds them.

.. list-table::
   :header-rows: 1

   * - group
     - board figure
     - pad cell
     - core routing
     - clock insertion
     - margin
   * - ADC input (``adc_data``, ``adc_ovr``)
     - changes 1.0 to 4.5 ns after the ``adc_clk`` edge at the pad
     - up to 1.3 ns
     - up to 2.5 ns, hold delay cells included
     - up to 2.5 ns to the capture registers
     - 10 ns less the board figure, the parts, setup time and uncertainty
   * - code output (``mod_code``)
     - valid 8 ns before the rising ``mod_clk`` edge, held 1 ns, into 10 pF
     - up to 1.0 ns between ``mod_code`` and ``mod_clk``
     - up to 0.5 ns between the code register and the divider's output
     - up to 1.0 ns between the code register and the divider
     - 15 ns of validity less 8 ns, and 1 ns on the hold side
   * - result output (``res_data``, ``res_valid``)
     - valid 3 ns before each ``res_clk`` edge, held 1 ns, into 10 pF
     - up to 1.0 ns between data and ``res_clk``
     - up to 1.0 ns between data and ``res_clk``
     - up to 1.0 ns between the result registers and the divider
     - 5 ns between a data transition and the next edge less 3 ns, and 1 ns on the hold side
   * - SPI input (``spi_mosi``)
     - changes up to 15 ns after the falling ``spi_sclk`` edge at 20 MHz
     - up to 1.3 ns
     - up to 1.5 ns
     - up to 2.5 ns to the shift register
     - 25 ns less 15 ns and the parts
   * - SPI output (``spi_miso``)
     - valid 15 ns before the rising ``spi_sclk`` edge at 20 MHz, into 10 pF
     - up to 5.0 ns
     - up to 1.5 ns
     - up to 3.0 ns from the falling ``spi_sclk`` edge
     - 25 ns less 15 ns, 0.3 ns uncertainty and the parts
   * - status outputs (``irq``, ``lock``)
     - valid by the next core edge at the pad, into 10 pF
     - up to 4.8 ns
     - up to 2.4 ns
     - up to 2.5 ns
     - 10 ns less 0.3 ns uncertainty and the parts
   * - scan input (``scan_in``)
     - changes 1.0 to 4.5 ns after the ``adc_clk`` edge at the pad
     - up to 1.3 ns
     - up to 2.5 ns, hold delay cells included
     - up to 2.5 ns to the first flip-flop of each chain
     - 10 ns less the board figure, the parts, setup time and uncertainty

On the ADC and scan inputs the core routing carries the hold delay cells that make up the capture clock's insertion against the 1.0 ns board hold, so its share equals the clock's. With the pad cell and the core routing at their shares and no clock insertion at all, these inputs still keep 1.1 ns of setup margin (10 ns less 4.5, 1.3, 2.5, 0.3 ns of uncertainty and about 0.3 ns of setup time).

The measured split of each sign-off run is kept in its run record, and the project's budget check in ``make signoff`` judges it.

Sizes and margins
-----------------

SRAM area
~~~~~~~~~

A RM_IHPSG13_1P_1024x64_c2_bm_bist macro measures 784.48 x 336.46 um and a RM_IHPSG13_2P_512x32_c2_bm_bist macro 685.49 x 219.77 um.

  4 x 784.48 um x 336.46 um = 1.056 mm2

  2 x 685.49 um x 219.77 um = 0.301 mm2

The six SRAMs take 1.357 mm2, about 1.36 mm2.

Cell area, core and die
~~~~~~~~~~~~~~~~~~~~~~~

The estimate of 0.95 mm2 at 46,000 cells is an average of 20.7 um2 a cell. The lanes' flip-flops alone take 64 x 104 x 63.5 um2 = 0.42 mm2 at 8 lanes, as scan flip-flops (sg13g2_sdfrbpq_1). The core is sized for 52% utilization of cells and SRAMs together. The die adds to each side of the core about 50 um for the core ring, the 180 um pad, the 70 um bond pad and the 70 um seal ring offset, which is 0.37 mm a side.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - cell area
     - cells and SRAMs
     - core area at 52%
     - core side
     - die side
   * - 6
     - 39,000
     - 0.80 mm2
     - 2.16 mm2
     - 4.15 mm2
     - 2.04 mm
     - 2.78 mm
   * - 8
     - 46,000
     - 0.95 mm2
     - 2.31 mm2
     - 4.44 mm2
     - 2.11 mm
     - 2.85 mm

The synthesized chip at 6 lanes has 0.835 mm2 of cells, 0.956 mm2 once every flip-flop is a scan flip-flop. With the SRAMs that is 2.313 mm2, which at 52% needs a core of 2,116.8 um on the row and site grid and a die of 2,858 um. The trial placement uses this outline and reaches 52.9%.

The three macro rows take 2 x 336.46 + 219.77 = 892.69 um of the core height, which leaves about 1.16 mm of a 2.05 mm core for the south band, the lane field, the north channel and the channels between rows. A map row's two macros take 2 x 784.48 = 1,568.96 um of its width, so the corridor between them is 481 um at a 2.05 mm core and 581 um at 2.15 mm, before the macros' halos.

Pads per side
~~~~~~~~~~~~~

The corner cells are 180 um square and sit inside the bond pads and the seal ring offset, so the pads of one side share the die edge less 2 x (70 + 70 + 180) um = 0.64 mm. Twenty pads of 80 um need 1.60 mm, so the ring alone needs a die of 2.24 mm. At 2.78 mm each side has 2.14 mm for its 20 pads, and utilization, not the ring, sets the die.

Map fill and drain
~~~~~~~~~~~~~~~~~~

A map takes ceil(2N / (8 x ``LANES``)) periods per sweep. Its drain sends 2N + 1 records of 16 cycles each, which at N = 1,023 is 2,047 x 16 = 32,752 cycles.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - periods per map at N = 1,023
     - cycles
     - last bin of the last pass
   * - 6
     - ceil(2,046 / 48) = 43
     - 87,978
     - 2,063
   * - 8
     - ceil(2,046 / 64) = 32
     - 65,472
     - 2,047
   * - 10
     - ceil(2,046 / 80) = 26
     - 53,196
     - 2,079

At full length the drain is shorter than one fill at every ``LANES`` in range, so the buffers never wait. At N = 127 and 8 lanes a map fills in 4 periods (1,016 cycles) but drains in 255 x 16 = 4,080 cycles, so about 13 periods are lost to the wait in each map.

Map read-modify-write
~~~~~~~~~~~~~~~~~~~~~

The map engine takes 8 x ``LANES`` bins at two cycles each, starting at cycle 10, and ends by cycle 10 + 16 x ``LANES``. That is cycle 106 at 6 lanes, 138 at 8 and 170 at 10, against a shortest period of 2 x 127 = 254 cycles, which leaves at least 84 cycles.

Accumulator widths
~~~~~~~~~~~~~~~~~~

A lane adds at most 2,046 samples of magnitude up to 16,384.

  2,046 x 16,384 = 33,521,664 < 2^25 = 33,554,432

A 26-bit signed accumulator therefore cannot overflow. A map bin adds at most 64 sweeps of such sums, and 64 x 33,521,664 = 2,145,386,496 < 2^31, so the 32-bit map sums do not wrap at the largest ``MAP.SWEEPS`` either.

Latencies
~~~~~~~~~

The sample path is six registers, which is six cycles and exactly the specification's limit, so no stage can be added to it. The loop engine has read channel 7 by cycle 9 and must write back all eight channels by cycle 31, within the 32 cycles allowed after the end of the period.

Decisions beyond the plan
-------------------------

The following decisions go beyond the architecture as it was first planned.

#. After ``rst_n`` the SPI slave stays in reset until ``spi_cs_n`` has been high for three core cycles. A frame cut by ``rst_n`` is then ignored to its end, instead of being decoded from the middle into a false write.
#. The end of the soft reset, with ``CONTROL.RUN`` set, restarts the modulator and every channel together, and the channels' code generators are never clock gated (only their lanes are). The replica codes then stay aligned with the transmitted code, so every measured delay refers to the code that was sent.
#. The delay loop's error is the measured window's prompt bin plus the discriminator output, less the current estimate. Because the error is not read against the rounded window, the estimate settles on the delay that the discriminator measures and not on a rounding boundary.
#. A restart clears the accumulators without loading the shadows. The loop and map work on the last complete period then finishes with that period's own data.
#. A record starts only in a cycle whose nibble a rising ``res_clk`` edge takes. A receiver can then pair each nibble on a rising edge with the one on the following falling edge, with no framing of its own.
#. A read frame has a turnaround byte between the command and the data. The core's answer needs that time to cross into the SPI domain before the first data bit is shifted out at 20 MHz.
#. The soft reset does not reset the modulator. ``mod_clk`` and ``res_clk`` keep running for the board, and the divider keeps its phase, which the restart at the end of the soft reset depends on.

RTL freeze
----------

The RTL is frozen at commit e24540b, the last change to ``rtl/``, after the testbench passed all ten runs, coverage reached its bars (90% of lines and branches) and the mutant check caught 30 of 30 mutants and 19 of 20 in control logic. The outline follows from the frozen netlist: 0.956 mm2 of cells with scan flip-flops and 1.357 mm2 of SRAM at 52% give a core of 2,116.8 um and a die of 2,858 um, larger than the 2,240 um that the 80-pad ring alone needs, so utilization sets the die. Later RTL changes need a reason from a report, a review or a failing test, and each has a row in the review table. After freeze, ``spi_miso`` moved from a three-state pad to sg13g2_IOPadOut16mA (R15, from the electrical check of sign-off run 2); the core lost its ``spi_miso`` enable output and nothing else changed.

Verification
------------

The testbench is written from the interface manual alone, independently of the RTL. The reference model, ``model/artvin_model_pkg.sv``, restates the manual's arithmetic with 64-bit integers and the same rounding: the code generator, the front end with its DC accumulator and oscillator phase, the bin correlation, the loop update of one channel, the window start, the search tiling and the record layouts. It follows the chip's results bit for bit but not its timing. The testbench decides which samples make up a period, when a restart happens and which channels are updated, builds each expected record with the model from the ADC values it drove, and compares every record from the result port in order. It replays the pins 192 cycles behind the clock, so that it can find each restart edge on ``mod_code`` before it uses a sample of the new period. The testbench places two reflections a few chips apart, so that the loops couple through the code sidelobes.

In every run the testbench also checks that ``mod_code`` changes only on the core edge after a rising ``mod_clk`` edge (the assertion behind the code output's multicycle exception), that ``res_clk`` equals ``mod_clk``, that every record starts on a rising ``res_clk`` edge, that ``res_valid`` is low while the port is in reset, that ``scan_out`` is low in functional mode, and that no output pin is unknown.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - review findings
   * - ``workload``
     - sustained search at N = 1,023 over two full maps and their drains, every bin and header bit for bit, reflections within 18 bins of bin 0 and a far one, the FIFO full during the drain with nothing dropped, ``FRAME_DONE`` and ``irq``, map spacing equal to the passes times 2N; prints ``map_cycles``, ``code_chips`` and ``lanes``
     - R1, R4
   * - ``track``
     - N = 127, reflections at 100.3 and 107.6 bins and a far one, every tracking record bit for bit, D settled within 0.08 bin, the overrange flag and counter, the lock pin, a disabled channel holding its D
     - R1, R11
   * - ``short_code``
     - N = 127, nine maps bit for bit with the waits of a slow drain, ``MAP_WAITING``, ``MAP_WAIT`` and ``WAIT_COUNT``
     - R1, R4
   * - ``reset_chip``
     - ``rst_n`` in mid-traffic inside an SPI frame, released with ``spi_cs_n`` low, nothing written by the rest of the frame, a write and read in the first frames after, a read 100 ns after the release
     - R2, R7, R13
   * - ``reset_spi``
     - frames cut after 1 to 39 bits discarded, a write with ``spi_cs_n`` rising at the last falling edge kept at ten core phases, exactly one restart for each such write
     - R2, R3, R7
   * - ``reset_soft``
     - the soft reset in mid-traffic, ``res_valid`` low, ``CH_DELAY`` write ignored with ``WRITE_IGNORED``, datapath registers at their reset values, access right after, delays referenced to the transmitted code after the restart that follows
     - R10
   * - ``fifo``
     - N = 511, two 1,023-record frames through the full FIFO bit for bit, ``DROP_COUNT`` 0
     - R1
   * - ``mode_change``
     - a change to tracking while a frame is queued, ``MODE_PENDING``, the frame intact, no record and no pass in the period of the change, then back to search with a new map from pass 0
     -
   * - ``sync``
     - ``sync_in`` on both ``mod_clk`` phases in mid-period, six cycles after a period end and in mid-drain, no record or pass from the first full period after each restart
     - R5, R6, R12
   * - ``spi_sweep``
     - reset values and writable bits of every register, read-only registers, ``CH_DELAY`` limits, write-1-to-clear, counters, write and read pairs at 20 MHz across the core phase
     - R2, R7

All ten runs pass in sign-off's bench check, from three random starts and from all ones, in about 8 s of simulation. Every record, R14's receiver rule included, is checked in every run.

The mutant check catches 30 of 30 mutants and 19 of 20 in control logic. The survivor holds ``consume`` at 0 in the map drain's load condition (``load = held && (!drain_valid || consume)``). What was shown is that the pins and the FIFO's writes are the same as those of the RTL in every cycle. The drain's own registers are not: after a stall the original loads the next word one cycle earlier than the mutant. While the FIFO has room the drain moves one record every two cycles in both designs, because the next read waits for the held word to be loaded, so a held word meets a full record register only in the cycle after a stall. The only stall is a full FIFO, and the result port frees at most one slot every 16 cycles, so after each stall the original loads the next word one cycle earlier but writes it into the FIFO in the same cycle as the mutant. The FIFO writes, their data, ``drain_last`` and the drain's frame flag are the same in every cycle, and nothing that software or the pins can see depends on the two internal cycles of difference. With the mutant applied, the traces of every output pin in all ten runs were identical to those of the RTL.

Release 1.1
-----------

Release 1.1 adds lock hysteresis (``LOCK_HYSTERESIS``, interface manual under Lock hysteresis) as a functional ECO on the routed release 1.0 design. The 1.0 RTL, testbench, model, flow scripts and sign-off configuration stay as they are, so that make rebuilds the 1.0 database exactly: a rebuild from the committed files gave a final DEF byte for byte equal to that of sign-off run 5. The change is the patch ``eco/lock_hysteresis.patch``, which make applies to a copy of the RTL, testbench and model.

The change touches the loop engine's lock decision and the register file, and the core only to wire the new register between them, so it takes no architecture review of its own (review table, R16). The loop engine has one comparator for all channels. It compares |Pr| of the measured channel with ``LOCK_THRESHOLD`` or, if that channel's lock bit is set, with the lower threshold, which a subtractor and a comparison of the two registers give. The register file adds the 27-bit register and its read path.

The ECO synthesizes the patched RTL as for release 1.0 and simulates the routed 1.0 netlist and the new netlist on the same random states of every register, pad and memory output. A register, memory or pad input whose function differs, or which depends on a new register, is changed: the 8 lock bits, 27 bits of the read data register and the inputs of the 27 new flip-flops. Their cones are copied from the new netlist and cut wherever the routed design already has a net with the same function of the same registers and pins and room for one more load within the fanout limit of 8. Gates that then drive nothing are removed. The patched netlist is simulated again, and every one of its 18,563 register, memory and pad inputs must equal the new netlist's, before the layout is touched. Sign-off's equivalence check then proves the routed result against the patched synthesis.

In the layout every 1.0 cell is locked. The new cells start at the mean place of the cells they connect to and are legalized into free sites, with the fillers taken out and put back where no new cell stands. Each new flip-flop, once placed, takes its clock from a leaf of its tree with fewer than eight sinks within 60 um, or else from a new leaf buffer on the branch of the nearest leaf buffer, which also serves the new flip-flops near it, and its reset from the reset net with room nearest to the mean place of its module's flip-flops. It joins the scan chain directly behind the nearest flip-flop on the same tree, so its chain grows by one, with a delay cell on each of the two new scan hops for hold. Repair works only on the new cells and the nets whose pins changed, and its buffers come on top of the patch. The changed nets are then routed again incrementally, antennas are checked, and the GDS is built by the 1.0 rules. The figures of the run are in the run record of the ECO.

The release 1.1 testbench is the release 1.0 testbench with the register in its register tests and two more runs, written from the interface manual's text on lock hysteresis. Both check every record against the model, which takes the hysteresis, and count each case they mean to reach, so that a run which misses its band fails.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``hysteresis``
     - lock held while |Pr| stays between the two thresholds and lost below the lower one, writes of both registers in mid-period and the update each reaches, a ``CH_DELAY`` write while locked, and thresholds set exactly at a repeating |Pr|, with noise, offset and DC removal off so that |Pr| repeats exactly
   * - ``hysteresis_events``
     - a channel disabled while locked and enabled again, a hysteresis larger than the threshold, the soft reset in mid-traffic with both registers kept, and a change to search and back with the bits held

Both use the two reflections a few chips apart, and a heterodyne of a quarter turn per sample, so that |Pr| survives a restart. At that heterodyne the mixer's image moves the delay estimate (interface manual, Front end) and lets it alternate between two prompt bins, so these runs allow 0.3 bin of settling error in place of 0.08. The ten release 1.0 runs also pass on the patched RTL. ``make eco1-pins`` runs the ten release 1.0 runs, unchanged, on the release 1.0 RTL and on the patched RTL and compares every pin at every change. The traces are identical apart from the two reads of address 0x12 in ``spi_sweep``, after the release 1.0 testbench has written it, where release 1.0 answers 0 and release 1.1 the value written, which the comparison checks.

Sign-off's mutant check drew none of its 50 mutants from the new lines in run 6, and caught 30 of 30 and 19 of 20 in control logic, with the survivor of release 1.0. Eleven mutants of the new lines were made by hand and run once on the release 1.1 testbench, outside the committed checks, and each was caught. One of them, ``>=`` made ``>`` in the lock comparison, was caught only after ``hysteresis`` set the thresholds exactly at a repeating |Pr|.

Release 1.2
-----------

Release 1.2 adds spare cells to the routed release 1.1 design, so that a later fix of a few gates needs new metal only. Its RTL and netlist are those of release 1.1. Its testbench is that of release 1.1 with the cases of the two errata of the interface manual (review table, R17 and R18), applied as the patch ``eco/errata_tests.patch`` after release 1.1's. Make refuses the release 1.2 sources if their RTL differs from release 1.1's.

Spare cells
~~~~~~~~~~~

A fix of this RTL is most likely in control logic: a decode of the register file, a comparison or a select in the loop engine, a mode or restart condition, or one more state bit. Each cluster therefore holds one of each of the following, all of drive strength 1.

.. list-table::
   :header-rows: 1

   * - cell
     - use
   * - sg13g2_nand2_1, sg13g2_nand3_1
     - decodes, enables, and with an inverter any AND
   * - sg13g2_nor2_1, sg13g2_nor3_1
     - decodes of active-low terms, clears
   * - sg13g2_a21oi_1
     - a gated term into an existing condition
   * - sg13g2_xor2_1
     - comparisons, inversions under control, parity
   * - sg13g2_mux2_1
     - a select of a register bit or a field
   * - sg13g2_inv_1, sg13g2_buf_1
     - polarity, a split load, a short delay for hold
   * - sg13g2_sdfrbpq_1
     - a new state bit, of the type of every register of the design, so that it can also join a scan chain

The spares should be about 1% of the logic's cells, and every standard cell should lie within about 150 um of a cluster, so that a fix wires no further than a normal net of its block. The 61,897 standard cells of release 1.1 allow 619 spares, or 62 clusters of ten. A hexagonal covering of the cell area less the SRAMs at a radius of 145 um would take about 49 clusters, but the cells stand in an irregular field around the SRAMs and in the channels, and the smallest covering found over candidate centres with free sites, on a 10 um grid and at least 30 um from an SRAM, has 63 clusters. The radius leaves 5 um of the 150 um for legalization. That gives 630 spares, 1.02% of the logic.

Every input is tied low. A cluster has 25 inputs, so four sg13g2_tielo cells drive them at up to seven loads each, within the fanout limit of 8, and mixed so that a fix frees an input by cutting one short tie wire. Outputs are left open. The spare flip-flop is held in reset with its clock, scan enable and scan input tied low. A fix that uses it connects its clock to a leaf with fewer than eight sinks and its reset to the reset net, as the release 1.1 ECO did. Every spare and tie and each tie net is named ``spare_cN_KIND`` (for example ``spare_c12_nand2``, ``spare_c12_tie0_3``, ``spare_c12_low_3``), so that a later ECO finds them by name, and each carries dont_touch.

The stage reads the routed release 1.1 database, locks every one of its cells, takes out the fillers, places each cluster's cells at its centre and legalizes them, and puts back every filler where no new cell stands. It fails if a cell of release 1.1 moved or a net of release 1.1 changed its pins, and it routes only the new tie nets, incrementally, with antenna checks after. The spare check reads the final DEF and fails if a planned spare is missing, an input is not on its cluster's tie net, an output is connected, or a standard cell lies more than 150 um from the nearest placed cluster. Its figures and the sign-off configuration's frozen table and goals are in the run record of the ECO.

Testbench
~~~~~~~~~

The release 1.2 testbench extends two runs from the interface manual's corrected rules for mode changes and for the lock bit at a restart (review table, R17 and R18). The testbench already has twelve runs, the most that sign-off's bench check takes, so no run is added.

.. list-table::
   :header-rows: 1

   * - run
     - what it adds
   * - ``mode_change``
     - mode writes with the 40th rising ``spi_sclk`` edge 34 and 35 cycles after an epoch, the last that reaches the period and the first that does not, to tracking and to search, each with ``MODE_PENDING`` read right after the decision edge, and the change written while a frame is queued made at the first decision edge after ``FRAME_DONE``
   * - ``sync``
     - a channel disabled in the period that ``sync_in`` cuts short, whose lock bit is cleared at the restart with the ``lock`` pin and ``LOCK_CHANGE`` still, and the same channel enabled again before the restart, with the pin falling and ``LOCK_CHANGE`` set

Each new check was seen to fail once on a bad input from ``tests/cases``, run by hand with the simulator: the RTL's mode strobe moved one cycle later (``mode_decision_late``) and the testbench's rule put back to 32 cycles (``mode_rule_32``) each gave 18 errors in ``mode_change``, the RTL's frame guard removed (``mode_change_cuts_frame``) 53 errors with "the mode changed while a map frame was being queued", the RTL's enable update skipped at a restart (``restart_keeps_lock_bit``) 3 errors in ``sync``, and the release 1.1 model's lock bits at a restart (``model_restart_keeps_lock_bit``) 5 errors in ``sync``, the failing case of R18. These inputs are not run by make. The testbench does not run a write that the synchronizer takes one edge late near E + 35, a change held back by a completed map that waits to be sent, the ``RUN`` stop case of R18, or the exact edges at which the lock bit and pin move after R.

Release 1.3
-----------

Release 1.3 adds ``IRQ_ENABLE.ACTIVE_LOW`` (bit 7, interface manual under Registers), which makes the ``irq`` pin active low for boards whose interrupt input is. It is a metal-only ECO on the routed release 1.2 design: spare cells of release 1.2 are rewired, and every cell, filler and base layer of release 1.2 stays where it is. The RTL, testbench and manual change by the patch ``eco/irq_polarity.patch``, applied after release 1.2's. Its RTL changes the register file only, which make checks, and the synthesis of the patched RTL is the reference that sign-off's equivalence check proves the routed netlist against. With ``ACTIVE_LOW`` at its reset value the function is that of release 1.2.

Logic
~~~~~

The change is one register and three functions of it:

- the bit, a flip-flop with reset, loaded with bit 7 of the write data when ``IRQ_ENABLE`` is written and holding otherwise: a scan flip-flop and a MUX2 that selects between the write data and its own output under the register file's write enable of ``IRQ_ENABLE``
- the pin, the existing ``irq`` term exclusive-ORed with the bit: an XOR2 between the term's driver and the pad's buffer
- the read-back, bit 7 of the read value, which is 0 at the ``IRQ_ENABLE`` address in release 1.2, ORed with the bit ANDed with the address decode: an inverter, a NAND2 and an A21OI whose third input stays on its tie cell, so that it acts as a NAND2

The write enable of ``IRQ_ENABLE`` already drives 8 loads, the Liberty fanout limit, so the MUX's select comes from a NAND2 spare wired as a copy of the enable's own driver gate, on the same inputs. The ECO's plan finds each of these nets in the release 1.2 netlist by the RTL's register names and proves it by evaluating its cone over the cells' Liberty functions, not by its generated name (``scripts/irq_eco_plan.py``).

Spares used
~~~~~~~~~~~

The register, its write and the pin come from one cluster, the one whose flip-flop lies nearest to the existing ``irq_enable`` flip-flops and the ``irq`` driver, so that the write enable, the write data and the pin's wire stay short; that is cluster c37, 88 um from ``irq_enable[0]``, which gives its ``sg13g2_sdfrbpq_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1`` and ``sg13g2_nand2_1``. The read-back comes from the cluster nearest to the read multiplexer's bit 7 and the address decode, c33, which gives its ``sg13g2_inv_1``, ``sg13g2_nand2_1`` and ``sg13g2_a21oi_1``. Each used input is taken off its tie net, so no tie cell gains a load, and the spares that are left keep their ties.

The flip-flop takes its clock from a leaf of the core clock tree that has room: the leaves near the register file are full at 8 sinks, and ``eco1_clock_leaf_5_net``, the leaf that the release 1.1 ECO added, has one sink, so the flip-flop becomes its second. No buffer is added or moved, and the sign-off configuration's ``[frozen]`` clock tree excepts this one flip-flop by name. Its reset comes from a reset buffer with 7 loads (8 after), and its scan enable from a scan-enable buffer with 6 loads. The flip-flop joins the scan chain between ``u_drain/drain_valid`` and ``u_drain/showing_header`` of the map engine, by rewiring only, so that chain grows by one flip-flop, and the project's scan shift check runs with the chain lengths of the release 1.3 layout.

Timing of the pin
~~~~~~~~~~~~~~~~~

The XOR2 and its wires lie on the port path from the status and enable flip-flops to the ``irq`` pad. On the router's extraction the ECO stage read that path's setup slack at the slow corner going from +1.330 ns to +0.891 ns and its hold slack at the fast corner from +1.830 ns to +1.769 ns, with every other slack unchanged (run record of the release 1.3 ECO). The path must still meet the status outputs' board budget in the table above, which ``make signoff``'s budget check judges on the sign-off run's extraction.

Testbench
~~~~~~~~~

The sign-off bench keeps the twelve runs of release 1.2, the most that sign-off's bench check takes. The patch widens ``spi_sweep``'s mask of ``IRQ_ENABLE`` to bit 7 and adds the ``ACTIVE_LOW`` checks at the end of that run, after a pulse of ``rst_n`` with the ADC quiet: the pin low after ``rst_n`` with nothing enabled, high with the bit set and nothing pending, low with a pending enabled interrupt under the soft reset, which keeps the bit, back to active high when the bit is cleared, and the bit cleared by ``rst_n``. The same checks run alone as ``irq_polarity``. The patch also lets the bench allow a cut of the result port from its first ``res_clk`` period, edge -1, where it allowed one from edge 0 (review table, R24).

The three corners of the manual's mode and restart rules that release 1.2 left untested run beside the sign-off bench, by ``make bench-eco3-corners``: ``mode_sync_late`` (a mode write whose 40th rising ``spi_sclk`` edge falls next to core edge E + 35, so that the synchronizer may take it one edge late), ``mode_held_by_map`` (a change to tracking written while a completed map waits to be sent, then ``CONTROL.RUN`` cleared) and ``run_stop_disabled`` (a period stopped by clearing ``RUN`` with a channel disabled). ``mode_held_by_map`` fails on the release 1.2 and 1.3 RTL and stays in as a listed miss; the target fails if it passes, or if any other run fails. It expects the change while the frame is still queued, which the interface manual's rule for a change with ``RUN`` clear does not give (Mode changes).

The release 1.2 testbench's runs on the release 1.2 and 1.3 RTL (``make eco3-pins``) give the same value on every pin at every time, except where a run writes ``ACTIVE_LOW`` as 1: there ``irq`` must be the inverse of release 1.2's from 100 ns after the write until the write that clears the bit, and reads of ``IRQ_ENABLE`` must answer release 1.2's value with bit 7 set. Only ``spi_sweep`` writes the bit, in its all-ones write of ``IRQ_ENABLE``, which release 1.2's manual called reserved. The comparison fails on an RTL whose pin ignores the bit (``tests/cases/pins_active_low_pin_ignored.sed``, 974 differences) and on one whose read-back ignores it (``pins_active_low_read_zero.sed``, 2 reads).

Release 1.4
-----------

Release 1.4 mends three faults that releases 1.0 to 1.3 share in the restart and mode-change rules of the interface manual (review table, R25 to R28). It is a functional ECO on the routed release 1.3 design, made by the flow of release 1.1: the patch ``eco/restart_fixes.patch``, applied after release 1.3's patches, changes the RTL and the testbench, synthesis of the patched RTL gives the netlist whose changed cones are laid into the release 1.3 database with every release 1.3 cell in place, and the synthesis is the reference of sign-off's equivalence check. Release 1.3 stays buildable and signed off as it is.

Logic
~~~~~

A restart replaces the code in force five cycles before the lanes see it, while the loop update and the map write of the last complete period still run for up to 110 cycles. Each value that this work reads from the running code is held from its start:

- the loop engine's channel enables and code length (``update_enable``, ``update_length``), loaded when the update starts, for the channels it measures and updates and for the wraps of the prompt bin, the delay error and the new delay
- the map engine's code length of a pass (``rmw_length``), loaded when the pass's read-modify-write starts, for the skip of bins at 2N or above, the window assertion and the frame's bin count
- the channels' code taps (``period_taps``), which change with the lanes at the restart in lane time, since the channels still correlate the period before the restart for five cycles after it

The lock bit of a channel disabled in the cut period is cleared only once that channel's update and record of the last complete period are out, and a completed map survives a restart. The request of a register write passes one more register (``restart_taken``), as ``sync_in`` passes its synchronizer, so that R comes two to five edges after the write and a write and a ``sync_in`` rise seen at one edge give one restart. A pending mode change waits only for a frame being queued or a map taken for sending, and the change discards a map that waits, so that maps made while it is pending cannot hold it back. Because 2N is 2^k - 2, three bits hold each code length. The mends add 25 flip-flops, and each added path is a held register into an existing compare or multiplexer.

Testbench
~~~~~~~~~

The sign-off bench keeps its twelve runs. The bench checks the restart of every write that requests one against T + 2 to T + 5, with one edge of synchronizer slip. Six runs beside the sign-off bench cover the mends, by ``make bench-eco4-corners``, together with release 1.3's corner runs: ``restart_enables`` (enables written before restarts at E + 2, E + 8 and E + 14), ``restart_code_loop`` (code length changed before restarts at E + 2 to E + 16), ``restart_code_map`` (restarts with another code 2 to 60 edges after the epoch that ends a map's last pass), ``restart_write_edge`` (``RESTART``, ``RUN`` set from 0 and the end of the soft reset on both ``mod_clk`` phases), ``restart_two_sources`` (a ``sync_in`` rise and a ``RESTART`` write seen at one edge) and ``mode_after_waits`` (a mode change written while maps wait at N = 127 and 255). ``make bench-eco4-before`` runs the six on release 1.3's RTL with release 1.4's testbench, where each must fail. ``mode_held_by_map`` expects the old rule's hold of a mode change by a waiting map and stays in as a listed miss.

Compact derivative
------------------

``artvin_chip_compact`` is a lower-cost part with the released chip's function on a 2,500 um square die. Its RTL, testbench, model, package, pins and pad order, clocks, modes, constraints and board budgets are those of release 1.4. It is a new layout from synthesis of release 1.4's sources, with its own outline, floorplan, grid, clock tree, spare cells and routing. The released chip's releases are built and signed off as before. The sizes below were derived from release 1.3's synthesis, which release 1.4 grows by 25 flip-flops and their cones.

The released outline holds cells and SRAMs at 52% of the core, the figure that the RTL freeze set (Sizes and margins). No die under 2,858 um meets it, so the compact part departs from it on purpose and is sized at 75 to 76%. Its results report utilization against 52% as not met by this part (review table, C1).

.. image:: images/artvin_chip_compact_route.png
   :alt: the routed compact part

The picture shows the routed compact part of sign-off run 10: the FIFO SRAMs under the north pads, the map SRAMs in rows of two above and below the lane field, and the corridors between them (``flow/picture.tcl`` on the final DEF, scaled to 400 pixels with ImageMagick).

Outline
~~~~~~~

Release 1.3's synthesis has 52,587 standard cells, 0.9618 mm2 once every flip-flop is a scan flip-flop (8,366 flip-flops). The spares add 63 clusters of 179.6 um2 (below), 0.0113 mm2, and the six SRAMs 1.3571 mm2, so the core holds 2.3302 mm2.

The die keeps the released offsets from core to die edge, 370.08 um in x and 370.44 um in y, which hold the 70 um seal ring offset, the 70 um bond pad, the 180 um pad and the core ring. A 2,500 um die leaves at most 2,500 - 2 x 370.44 = 1,759.1 um for the core. The core must be square, a whole number of 3.78 um rows high and of 0.48 um sites wide, and the released core uses the common step of both, 30.24 um (63 sites, 8 rows). Fifty-eight steps give 1,753.92 um (review table, C2).

.. list-table::
   :header-rows: 1

   * - figure
     - released part
     - compact part
   * - die
     - 2,858 um, 8,168,164 um2
     - 2,500 um, 6,250,000 um2
   * - core
     - 2,116.8 um, 70 steps, 4.4808 mm2
     - 1,753.92 um, 58 steps, 3.0762 mm2
   * - core area, lower left to upper right
     - (370.08, 370.44) to (2,486.88, 2,487.24)
     - (370.08, 370.44) to (2,124.00, 2,124.36)
   * - rows of 3.78 um, sites of 0.48 um
     - 560, 4,410
     - 464, 3,654
   * - cells with scan flip-flops, spares and SRAMs
     - 51.7% (release 1.0's synthesis, no spares)
     - 2.3302 / 3.0762 = 75.7%
   * - rows outside the SRAMs and their 10 um halos
     - 3.01 mm2
     - 1.609 mm2

The standard cells take 60% of the rows before the clock tree and repair, against 32% on the released part. The tree and repair add 10 to 15% to the cell area, 66 to 70% of the rows after routing, and the rows of the north channel beside the FIFOs lie under soft blockages. The lane field is fuller still (below), so the placement density is set to 0.75 and the corridors take what the lane field cannot hold (review table, K1).

Floorplan
~~~~~~~~~

The compact part keeps the released bands from south to north, so that the sample path, the lane dump and the drain keep their order and their registers stay where the sample path places them (Sample path). Only the band heights and the corridors change.

.. list-table::
   :header-rows: 1

   * - band, from the core's south edge
     - height in the compact part
     - contents
   * - south band
     - 86.94 um (23 rows)
     - ``adc_capture`` fenced under the ADC pads, the clock root beside ``adc_clk``, ``front_end``, and ``modulator`` fenced at the mouth of the corridor
   * - lower map row
     - 336.46 um
     - ``u_map2`` flush west and ``u_map3`` flush east, MX, pins north; the corridor between them, 184.64 um wide, carries the sample trunk from register 5 to the lane field
   * - lane field
     - 687.92 um
     - eight channel columns of about 219 um from west to east, each with its register 6 at its foot, the shadow heads, the loop engine and the map engine at the centre
   * - upper map row
     - 336.46 um
     - ``u_map0`` flush west and ``u_map1`` flush east, R0, pins south; the corridor between them carries the drain
   * - north channel
     - 83.16 um
     - ``record_builder``, the FIFO control and ``result_tx``, the last fenced between the FIFOs
   * - FIFO row
     - 219.77 um, and 3.25 um above
     - ``u_fifo_lo`` flush west and ``u_fifo_hi`` flush east, R0, pins south; 382.5 um between them

The lanes alone take about 0.51 mm2 of cells (4,992 flip-flops and about 20,000 gates), and with the channels, the loop engine and the map engine the lane field is to hold about 0.74 mm2, 0.85 mm2 after repair. Between the halos the lane field has 176 rows, 1.167 mm2, so it runs at about 73% after repair against 42% on the released part. The south band is therefore lowered from the released 147 um to 87 um, which still holds the ADC capture's 40 um fence and the front end beside it, and gives 60 um to the lane field. A lower south band leaves the front end no room: at 57 um the placer moved it into the lane field, and its multiplier paths missed by 14 ns at placement (run record of the compact floorplans, trial 2). The north channel keeps the released 80 um setting, because the spare clusters need 30 um from each SRAM, which a 60 um channel does not leave.

The maps stay in rows of two. Columns of maps along the east and west edges would gain no width for the lanes, because the 784.48 um wide macros would then take 1,569 um of the core's width in every band, and they would turn the pins of two maps away from the lane field (review table, C3). In rows, each map's pin edge faces the lane field across its halo, so a lane sum reaches its map bin over at most half the core's width, 877 um, and the map engine at the centre of the lane field has the same reach to all four maps. The corridors are 184.64 um wide, 164.64 um between the 10 um halos, and the north channel is 83.16 um between the macros, both above the 60 um minimum. Soft blockages cover the channels between facing macros, as on the released part.

The sample path keeps its six registers. Register 5 sits at the mouth of the lower corridor, 518 um above the die's south edge. Each register 6 is at most 877 um across from it, against 1,058 um on the released part, and 336 um up, as there, and fans out to its six lanes within its column of about 219 um by 627 um. The lane dump goes from the lanes through the map engine to the map pins at the lane field's edges. The drain reads the waiting buffer's maps and passes through the upper corridor, 185 um wide, and the north channel to the FIFO pins, which face it.

``spi_slave`` and ``reg_file`` are not fenced. The register file drives settings into every unit, so the placer keeps it near their mean, and the SPI paths have 50 ns. On the compact die the SPI pads face ``u_map0``, as on the released part.

The ADC capture, the modulator and the result port keep their fences. The modulator's fence spans the whole lower corridor, 164.64 um, and is 60 um tall, 9,878 um2 for its 75 flip-flops of 4,760 um2, because ``adc_clk`` now stands east of the corridor and a fence of 200 um either side of it would be clipped to 141 um (review table, K2). The result port's fence lies between the FIFOs, from 1,065.57 to 1,428.08 um. The result pads span 542 um at the new pitch, so the outermost ones, ``res_data[3]`` and ``res_data[0]``, stand 46 and 53 um beyond the fence's ends. Those wires are within the result group's 1.0 ns of core routing, which the budget check judges.

The macro placement, the fences and the channel blockages are the released scripts, which read the outline from the database and find the SRAMs and pads by instance name. The outline and the band settings are set once, in the compact part's flow settings.

Pads
~~~~

The ring keeps its 80 pads in the released order and the same pad cells. Each side has 2,500 - 2 x (70 + 70 + 180) = 1,860 um between the corner cells for 20 pads of 80 um, so the pads stand at a pitch of 92 um, against 109 um on the released part, with 12 um of I/O filler between neighbours and 22 um between bond pads. The centre of position 1 lies 372 um from the corner where its side starts. The pad list of the hand-off gives every pad's and bond pad's position. ``adc_clk``, at position 12 of the south side, has its centre at 1,384 um, 45 um east of the lower corridor under ``u_map3``, and the ADC pads at positions 4 to 19 span about 1,480 um of the 1,754 um core edge. The clock root stands in the south band beside the pad.

Each core supply pad's strap to the ring is 10 um wide, against 24 um on the released part. At the 92 um pitch, the first pads of the east and west sides stand next to the ring's corner, where the ring and the first grid strap leave gaps of about 13 um, and no 24 um strap fits. One pad carries 6.5 mA at most on the released part, 4% of a 10 um TopMetal2 strap's limit.

Power
~~~~~

The grid is sized from the current at the LEF's DC limits (review table, C4). Sign-off run 9 reads 60.2 mW on the workload at the typical corner, of which the pads take 20.8 mW, so the core draws 32.7 mA from the 1.2 V supply (integration notes). The table uses 50 mA, the whole power over 1.2 V, as an upper bound (review table, K4). The compact part draws the same, because its logic and activity are release 1.3's. The same current now flows into a core of 0.69 times the area, and the cell density per strap and via stack rises about 1.8 times (the ratio of utilization at the core's cell rows, 0.56 against 0.31).

.. list-table::
   :header-rows: 1

   * - element
     - size
     - DC limit
     - current
   * - core ring, TopMetal1 and TopMetal2
     - 10 um
     - 150 and 160 mA
     - 50 mA at most, the whole core current, 33%
   * - strap from each core supply pad
     - 10 um
     - 150 and 160 mA
     - 10 mA, one of 10 pads' share of 50 mA, twice for uneven sharing (6.5 mA at worst on the released part), 7%
   * - straps on TopMetal1 and TopMetal2
     - 4.0 um at 75.6 um pitch, 23 a net each way
     - 60 and 64 mA
     - about 1.1 mA a strap end, 12.5 mA if one strap fed a whole side, 21%
   * - Metal1 rails
     - 0.44 um
     - 0.44 mA
     - 0.058 mA at worst on the released part (its supply current check), 0.104 mA at 1.8 times, 24%
   * - via stacks from Metal1 to TopMetal1 at each rail and strap crossing
     - the rail's width, Via1 at 0.4 mA a cut
     - at least 0.8 mA
     - twice a rail's worst, 0.21 mA
   * - Metal5 over the SRAMs
     - 3.0 um at 25 um pitch
     - 6 mA
     - under 1 mA a strap

Every element stays under a quarter of its limit but the ring, so the released grid is kept. Narrower straps would raise the drop and free no signal track, because the straps stand above Metal5. A tighter strap pitch would add via stacks through Metal2 to Metal5, where the compact part needs every track.

The static drop does not fall with the core. On a mesh of fixed pitch and width fed from its edges, the drop at the centre is the current density times the mesh's sheet resistance times the side squared, and the current density grows as the side squared falls, so the mesh part of the drop stays that of the released part. The rail part grows with the current per rail length, 1.8 times. Sign-off run 9 reads 3.17 mV, 0.26% of the typical corner's 1.2 V at which sign-off analyses the drop, so the compact part's drop is estimated at no more than 1.8 x 3.17 = 5.7 mV, 0.48% of 1.2 V, against the 3% limit of 36 mV. The grid is fed from the core supply pads of the north, east and west sides, and the south band is reached through the ring and the straps from the east and west pads nearest the south corners, as on the released part.

Clock tree
~~~~~~~~~~

The tree is built as on the released part, from the ``adc_clk`` pad with clusters of 8, and repaired after the tree is built. Its sinks lie within 1,754 um of each other, against 2,117 um, so its insertion delay, 2.44 ns on the released part at the slow corner, is expected to fall a little, within the 3.5 ns limit. The port registers keep their fences beside their pads, so the 500 ps arrival window holds as on the released part.

Spare cells
~~~~~~~~~~~

The compact part carries spare clusters by the release 1.2 rule (Release 1.2, Spare cells): clusters of ten spares and four tie cells, about 1% of the logic's cells, every standard cell within 150 um of a cluster. The released layout had about 62,000 standard cells, so the compact part takes the same 63 clusters, 630 spares. The clusters are placed before any standard cell. Their centres cover the floorplan's row area outside the SRAM halos at a radius of 145 um, each centre at least 30 um from an SRAM, and the clusters beyond the smallest covering go to the points farthest from any centre. Each cluster's cells are put in legal positions at its centre and locked, so global and detailed placement build round them, and no placed cell can lie more than 150 um from a cluster. They carry the release 1.2 names, ties and dont_touch, and their flip-flops join no scan chain.

Routing estimate
~~~~~~~~~~~~~~~~

Signals use Metal2 to Metal5. The SRAMs take Metal1 to Metal4 over their area, so only Metal5, which runs east to west, crosses them. Every north-to-south wire between the lane field and the SRAM pins of the other bands therefore passes through the corridors, the channels or the south band.

.. list-table::
   :header-rows: 1

   * - area
     - layers
     - track length
   * - 1.719 mm2 outside the SRAMs
     - Metal2 and Metal4 at 0.48 um, Metal3 and Metal5 at 0.42 um
     - 15.4 m
   * - 1.357 mm2 over the SRAMs
     - Metal5
     - 3.2 m
   * - total
     -
     - 18.6 m, 12.1 m after the global router's reductions of 0.65, 0.5, 0.15 and 0.15

The released part routed 3.52 m of wire (sign-off run 9). The local nets keep their length and the long ones shrink with the core's side, by 0.83, so the compact part should route about 3.1 m, 26% of the tracks that global routing offers, against about 17% on the released part. The Metal5 straps over the SRAMs take about 27% of those tracks, which leaves about 11.8 m.

The average hides the regions that matter (review table, K3). The lane field holds about 80% of the cells and so carries about 80% of the wire, about 2.5 m, on 6.3 m of tracks after the reductions, about 40% against 24% on the released part. Every upright wire between the lane field and the south band or the north channel passes a corridor of 164.64 um between halos, 343 tracks on each of Metal2 and Metal4, against 1,140 on the released part. The released reductions, 0.65 on Metal2 and 0.15 on Metal4, would offer 412 of those 686 tracks, and the compact part's, 0.4 and 0.1, offer 515. The corridors carry the sample trunk, the settings from the register file, the drain, the clock and reset trees and scan, some hundreds of nets, and the cells that the lane field cannot hold. The trial global routes are judged region by region on the congestion map.

Settings
~~~~~~~~

The compact part runs the released flow's stages and scripts with the settings below changed (``flow/compact.mk``). Each change has its cause in the run record of the compact floorplans or in its sign-off.

.. list-table::
   :header-rows: 1

   * - setting
     - released part
     - compact part
     - cause
   * - south band
     - 150 um
     - 90 um (87 um on the row grid)
     - rows for the lane field (review table, K1)
   * - modulator fence, reach either side of ``adc_clk`` and height
     - 200 um, 40 um
     - 250 um, 60 um (the whole corridor)
     - ``adc_clk`` east of the corridor (review table, K2)
   * - placement density
     - 0.62
     - 0.75
     - 60% of the rows before repair
   * - global routing reductions on Metal2 to Metal5
     - 0.65, 0.5, 0.15, 0.15
     - 0.4, 0.35, 0.1, 0.15
     - upright wires through the corridors (trials 3 and 4)
   * - setup margin of repair after global routing and on the routed design
     - none
     - 0.2 ns
     - sign-off's 12% more capacitance at the slow corner, which read the first routed design's worst path 0.04 ns below the router
   * - forwarded clock drivers
     - strongest buffers after the clock tree
     - also after the global route's repair, inverters included
     - an inverter pair of sizes 1 and 2 on ``res_clk``'s way, 0.11 ns short in shift mode at sign-off and over the result group's hold shares
   * - strap from a core supply pad
     - 24 um
     - 10 um
     - no gap for 24 um next to the ring's corner at the 92 um pitch
   * - offset of the first top-metal strap
     - 13.6 um
     - 10 um
     - 4.5 um between the last strap and the ring, under the 5 um of rule TM2.bR
   * - GatPoly fill
     - outside the bond pads
     - also over every Activ fill square, 4.8 um squares over 4.4 um ones
     - 12.4% global GatPoly against the kit's 15% minimum, since the rows hold few fillers, whose GatPoly density is 28%; the squares keep the kit's GatPoly fill rules GFil.a, b, c, f and j, which sign-off's deck does not run and ``scripts/check_fill_rules.py`` checks in ``make compact``
   * - spare clusters
     - added by the release 1.2 ECO
     - planned on the floorplan and locked after the first global placement
     - a new layout

Targets of the layout
~~~~~~~~~~~~~~~~~~~~~

Each floorplan is judged at placement and global route, from the worst paths, the congestion map and the picture. Detailed routing starts only with no global routing overflow and a placed setup slack within 5% of the period (-0.5 ns) at the slow corner. The compact part is signed off by ``signoff/artvin_chip_compact.toml`` with the locked limits of the released part and a die area of at most 6,250,000 um2, and the project's own checks run on its layout with the targets above.

Speed grade 125 MHz
-------------------

``artvin_chip_125`` carries release 1.4's function for a 125 MSPS converter. The core clock comes from the ``adc_clk`` pad at 8 ns, the chip rate and the forwarded ``mod_clk`` and ``res_clk`` run at 16 ns, and the result port sends at 62.5 MHz double data rate. Scan shift stays at 25 MHz and SPI at up to 20 MHz. The package, the pads and their order, the modes, the clock and port names, the board figures in nanoseconds and the latency bounds in cycles are those of release 1.3, and every target of this specification holds with 8 ns in place of 10 ns. The grade is a new layout from its own synthesis. Its RTL is release 1.3's with the patch ``grade125/rtl.patch``, which make applies to a copy, so the released sources do not change. Its testbench and model are release 1.3's, unchanged.

Paths at 8 ns
~~~~~~~~~~~~~

A trial placement of release 1.3's RTL at 8 ns, with scan flip-flops, ideal clocks, 5% OCV and 0.3 ns uncertainty at the slow corner (run record of the grade's RTL), found the paths below. The tree adds the spread of its insertion, about 0.6 ns, to each of them.

.. list-table::
   :header-rows: 1

   * - path
     - slack at trial placement
     - cause
     - fix
   * - map SRAM read to ``word`` in the map engine
     - -0.84 to -1.52 ns (128 ends)
     - 7.70 ns clock to output at the slow corner with the derate
     - early clock for every SRAM (Memories)
   * - FIFO SRAM read to the FIFO's output register
     - -0.31 to -0.32 ns (64 ends)
     - 6.56 ns clock to output
     - early clock for every SRAM
   * - map engine's head select to an SRAM's write data
     - -0.31 ns, and about 1.2 ns more once the SRAMs' clock is early
     - the add of the read-modify-write behind the head select
     - closed by the capture beside each SRAM, which shortens the add's inputs (Map engine and loop engine)
   * - period restart to the lanes' accumulators
     - -0.26 ns (302 ends)
     - one register drives all 48 lanes through the 26-bit add
     - carry-select accumulator that takes the restart last (Lane)
   * - loop engine's count to its carrier and delay errors, divider and CORDIC stages
     - -0.08 to -0.43 ns
     - long single-cycle operators
     - closed by the repair after the tree, beside the restructured lane and front end (Map engine and loop engine)
   * - front end's phase and mixer
     - -0.01 to -0.15 ns
     - phase add and products in one stage
     - restructured within its stage
   * - ``rst_n`` to every register
     - +0.19 ns against the 8 ns bound at placement, before the reset tree's wires
     - one net from the synchronizer to about 8,000 flip-flops
     - pipelined reset distribution (Resets at 8 ns)
   * - ``irq`` to its pad
     - -0.70 ns after the trial tree
     - combinational output from the register file across the die
     - register beside the pad on the early branch (Status outputs)

Memories
~~~~~~~~

No SRAM read fits one 8 ns cycle with a clock balanced to its registers. The 1024x64 macro takes 7.70 ns from clock to output at the slow corner with the 5% derate, the route to a capture register in the middle of the core about 0.6 ns, its setup 0.31 ns and the uncertainty 0.3 ns. Every read stays one cycle, by three means.

* Every SRAM takes its clock from an early branch of ``core_clk``: a chain of buffers for each SRAM from beside the ``adc_clk`` pad, upright through the corridor at the pad's column and across below the SRAM's clock pin, with a repeater every 400 um. The chains are laid after the registers' tree is built, since the tree builder balances every sink of its net, also behind a buffer.
* Each map SRAM's read goes into a capture register of its own, and the half select of a buffer's two SRAMs follows the registers (review table, S7). In release 1.3 one register took the read of either SRAM of a buffer, which lie on opposite sides of the core.
* The capture of the buffer whose SRAMs' chains are longest, ``u_map0`` and ``u_map1``, takes its gated clock through a delay cell, whose paths onward to the SRAMs' write data have room.

The early clock shortens the cycle of every path into an SRAM by the same amount, so the address, enables and write data must leave registers through short logic. The run record of the grade's layout gives each SRAM's clock arrival, the skew to its capture and the read's slack at both corners.

A two-cycle read under a multicycle exception was rejected. The map engine reads and writes the same map SRAM in alternate cycles (Map read-modify-write), and the FIFO may read in any cycle in which the port frees a slot, so neither schedule leaves the cycle after a read free of an access to the same macro (review table, S1).

Lane
~~~~

The lane keeps its accumulate in one cycle. Only the low 14 bits of the sum depend on the sample and code, which arrive last through register 6's fan-out. The upper 12 bits are the old sum's upper bits, less one, unchanged or plus one, which the lane computes from its own register in parallel and selects by the low part's carry and the sign of the term. The restart (``start``) selects last. Register 6's fan-out is buffered by the router for slew, and no register is added to the sample path.

Map engine and loop engine
~~~~~~~~~~~~~~~~~~~~~~~~~~

The map engine keeps its schedule. With each read captured beside its SRAM, the paths from the captures through the 32-bit add to the SRAMs' write data kept 0.53 ns at global route with the early clock in place, so the head select stays where it was. The loop engine's misses at the trial placement closed with the repair after the tree, and its RTL is release 1.3's. A restructure of its stages within their cycles was tried beside the layout: it moved the carrier error from -0.51 to +0.99 ns, but the divider and CORDIC stages then came back between -0.45 and 0 ns at placement, since synthesis spends any room on area, and it was not taken into the freeze. The front end's mixer is restructured within its stage, and the sample path stays six registers.

Resets at 8 ns
~~~~~~~~~~~~~~

``rst_n`` reaches every register within 8 ns of its pad (``set_max_delay`` in the grade's constraints), and the release of every register is timed as recovery on ``core_clk``. In release 1.3 one register, cleared by the synchronized reset and loaded with the soft reset, released the whole datapath, about 8,000 flip-flops. The grade replaces it by 64 reset stages, one for each datapath block, channel and lane. Each stage is a flip-flop cleared from the pad's ``rst_n`` that loads the synchronized core reset and the soft reset at every edge, the function of release 1.3's register, so it rises at the same edge, one after the synchronizer, and every register of the datapath leaves reset at exactly the edge of release 1.3 (review table, S9). Each stage is placed at the centre of its registers, and drives them through a test-mode bypass cell, so that in test mode ``rst_n`` resets them directly as before. The core reset, about 300 flip-flops, stays release 1.3's net from the synchronizer. The reset and restart edges of the interface manual hold unchanged.

Result port
~~~~~~~~~~~

``res_data`` and ``res_valid`` change on the rising core edge and each ``res_clk`` edge follows from the falling one, so each edge lies half a core period, 4 ns, from the data transitions. With data valid 3 ns before each edge and held 1 ns after it, the data path less the clock path through the divider must lie between -3 and +1 ns. The grade states the ``adc_clk`` duty cycle at its pad as 45 to 55%, which moves the falling edge by up to 0.4 ns either way, and its constraints time both ends with a source latency of the falling edge of -0.4 and +0.4 ns. The data and ``res_clk`` pads are the same cell, sg13g2_IOPadOut30mA, which into 10 pF rises about 0.17 ns more slowly than it falls at the slow corner. The timer takes each edge with its own delay, so the asymmetry is timed, and the budget below counts it. ``res_clk`` was to be delayed towards the middle of the window. Measured at global route with one corner loaded at a time, the window is bound by hold at the slow corner: with ``res_clk``'s own driver alone the slacks are +0.63 ns of setup and +0.16 ns of hold at the slow corner and +0.32 and +1.10 ns at the fast one, and each delay cell of about 0.35 ns in front of the pad takes that from the slow corner's hold (-0.12 ns with one, -0.40 ns with two). The grade therefore delays ``res_clk`` by no more than a strong driver beside its pad (run record of the grade's layout).

Status outputs
~~~~~~~~~~~~~~

``irq`` and ``lock`` must be valid by the next core edge at the pad, into 10 pF. The output pad cell, sg13g2_IOPadOut16mA, rises in 4.28 ns into the 10.25 pF of the board and its own pin with a sharp input at the slow corner, 4.5 ns with the derate, and in more with the slow input that a long route gives it. Both pins therefore leave registers placed beside their pads. ``lock`` is release 1.3's register, moved. ``irq`` was a term of the register file's status and enable registers, and in the grade it leaves a register whose input is the next value of that term, so the pin changes in the same cycle as in release 1.3. Both registers stay on the registers' tree, since the early branch would put them about 1 ns ahead of the port registers' mean arrival, outside the 500 ps window (review table, S8). With the tree's insertion T, the pin needs T + 0.56 + 4.5 + 0.3 ns within 8 ns, so T may reach 2.6 ns. The slew at each pad's core pin is at most 0.2 ns at the slow corner.

Board timing budgets at 8 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The board figures are release 1.3's, so only the core period and the half-period of the forwarded clocks shrink. The table splits them as the release's table does (Board timing budgets), and the project's budget check judges the grade's layout against it.

.. list-table::
   :header-rows: 1

   * - group
     - board figure
     - pad cell
     - core routing
     - clock insertion
     - margin
   * - ADC input (``adc_data``, ``adc_ovr``)
     - changes 1.0 to 4.5 ns after the ``adc_clk`` edge at the pad
     - up to 1.3 ns
     - up to 2.5 ns, hold delay cells included
     - up to 2.5 ns to the capture registers
     - 8 ns less the board figure, the parts, setup time and uncertainty
   * - code output (``mod_code``)
     - valid 8 ns before the rising ``mod_clk`` edge, held 1 ns, into 10 pF
     - up to 1.0 ns between ``mod_code`` and ``mod_clk``
     - up to 0.5 ns between the code register and the divider's output
     - up to 1.0 ns between the code register and the divider
     - 12 ns of validity less 8 ns and 0.4 ns of duty cycle, and 1 ns on the hold side
   * - result output (``res_data``, ``res_valid``)
     - valid 3 ns before each ``res_clk`` edge, held 1 ns, into 10 pF
     - up to 1.0 ns between data and ``res_clk``, the pads' 0.17 ns of asymmetry included
     - up to 1.5 ns between data and ``res_clk``, the delay of ``res_clk`` included
     - up to 1.0 ns between the result registers and the divider
     - 4 ns between a data transition and the next edge less 3 ns and 0.4 ns of duty cycle, and 3 ns less 0.4 ns on the hold side
   * - SPI input (``spi_mosi``)
     - changes up to 15 ns after the falling ``spi_sclk`` edge at 20 MHz
     - up to 1.3 ns
     - up to 1.5 ns
     - up to 2.5 ns to the shift register
     - 25 ns less 15 ns and the parts
   * - SPI output (``spi_miso``)
     - valid 15 ns before the rising ``spi_sclk`` edge at 20 MHz, into 10 pF
     - up to 5.0 ns
     - up to 1.5 ns
     - up to 3.0 ns from the falling ``spi_sclk`` edge
     - 25 ns less 15 ns, 0.3 ns uncertainty and the parts
   * - status outputs (``irq``, ``lock``)
     - valid by the next core edge at the pad, into 10 pF
     - up to 4.6 ns
     - up to 0.7 ns
     - up to 2.6 ns
     - 8 ns less 0.3 ns uncertainty and the parts
   * - scan input (``scan_in``)
     - changes 1.0 to 4.5 ns after the ``adc_clk`` edge at the pad
     - up to 1.3 ns
     - up to 2.5 ns, hold delay cells included
     - up to 2.5 ns to the first flip-flop of each chain
     - 8 ns less the board figure, the parts, setup time and uncertainty

With the pad cell and the core routing of the ADC inputs at their shares, their capture clock must arrive at least 0.9 ns after the pad's edge, which the registers' tree does by about 1.3 ns.

Clock plan
~~~~~~~~~~

The registers' tree is built as on the released part from the ``adc_clk`` pad, with clusters of 8, and its insertion stays within 3.5 ns. Its port registers keep their fences beside their pads. The six SRAMs and the two status registers leave the root net before the tree is built and are joined to the pad afterwards by chains of buffers, one a memory and one for the status registers, each starting beside the pad and running upright through the corridor at the pad's column and across below its sinks, with a repeater every 400 um. The skew between each SRAM's clock and the registers that capture its read is the useful skew of the read, and the run record of the grade's layout gives it at the slow and fast corners together with the read's slack at both. Hold on the read at the fast corner gains from the SRAM's clock-to-output, about 1.1 ns there, against a skew that shrinks with the corner.

Power and current
~~~~~~~~~~~~~~~~~

Dynamic power rises with the clock. The released part drew 60.2 mW in sign-off run 10 at 10 ns, so the grade is planned at about 75 mW, 63 mA from the 1.2 V core supply, before its own synthesis and sign-off give the figures. The released grid carried 13.2% of the LEF's DC limit at its most loaded Metal1 rail, so the same grid carries the grade's current at about 17% and stays, and the project's current check judges it on the grade's sign-off power analysis (review table, S6).

Spare cells
~~~~~~~~~~~

The grade carries spare clusters by the release 1.2 rule, as the compact part does (Compact derivative, Spare cells): clusters of ten spares and four tie cells, about 1% of the logic's cells, every standard cell within 150 um of a cluster, planned on the floorplan and locked after the first global placement. The covering of the grade's outline takes 82 clusters at a radius of 145 um, and the grade carries 86, 860 spares, with the last four at the points farthest from the covering.

Outline
~~~~~~~

The adders, the reset stages and the repair at 8 ns add cells, so 52% of the released core cannot hold once the RTL grows (review table, S2). The trial synthesis of release 1.3's RTL at 8 ns already filled 52.25% of the released core. The grade's outline is therefore fixed at its RTL freeze from its own synthesized area, on the released row and site grid and with the released offsets from the die edge.

RTL freeze of the grade
~~~~~~~~~~~~~~~~~~~~~~~

The grade's RTL is frozen with the patch ``grade125/rtl.patch`` of this specification's commit, which applies to release 1.4's sources. On release 1.3's sources its synthesis at 8 ns counted 55,139 cells and 8,560 registers, 0.998 mm2 once every flip-flop is a scan flip-flop, and the outline below was sized from that. On release 1.4's it counts 55,064 cells and 8,585 registers. With the SRAMs' 1.357 mm2, 52% needs a core of 2,129 um, which the row and site grid rounds up to 71 steps of 30.24 um, 2,147.04 um, one step more than the released core. The die is 2,888.24 um square with the released offsets, and the cells and SRAMs fill 51.1% of the core at synthesis. The grade's spare clusters cover this outline with 86 clusters.

Parasitics
~~~~~~~~~~

Sign-off read about 12% more capacitance at the slow corner than the router's extraction on the compact part (finding F22). The grade's flow takes its layer parasitics from a fit to sign-off's extraction on release 1.3's routed layout (``flow/layer_rc.tcl``, run record of the parasitic fit), and the released parts keep the platform's.

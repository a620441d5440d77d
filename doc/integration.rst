Artvin-DEI integration notes
============================

Artvin-DEI is delivered as one flat die, ``artvin_chip``, with its 80-pad ring, bond pads, seal ring and fill in the GDS. No partition is hardened, so every view below describes the whole die and there are no abstract views of sub-blocks to keep in step.

Hand-off views
--------------

``make handoff`` builds the views from the routed database and writes them to ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``artvin_chip.gds``
     - merged GDS with the standard cells, SRAMs, pads, bond pads, seal ring and fill
   * - abstract
     - ``artvin_chip.lef``
     - die outline, bond pad pins and blockages
   * - timing model
     - ``artvin_chip_slow.lib``, ``artvin_chip_typ.lib``, ``artvin_chip_fast.lib``
     - Liberty of the die at its pins for the three corners
   * - netlist
     - ``artvin_chip.v``
     - routed netlist with pad cells, scan chains and supply pads
   * - parasitics
     - ``artvin_chip_slow.spef``, ``artvin_chip_typ.spef``, ``artvin_chip_fast.spef``
     - extracted parasitics of the routed die
   * - constraints
     - ``artvin_chip_func.sdc``, ``artvin_chip_shift.sdc``
     - one SDC for each mode
   * - pad list
     - ``artvin_chip_pads.csv``
     - pad name, side, cell and bond pad centre
   * - reports
     - ``timing/``, ``ir/``
     - timing at every corner and mode, and the static IR drop

The corners are slow (1.08 V core, 3.0 V I/O, 125 C), typical (1.20 V, 3.3 V, 25 C) and fast (1.32 V, 3.6 V, -40 C).

Pad list
--------

The pad order on each side is given in the specification under Pads. The coordinates come from the placed database, and ``make handoff`` writes them to ``artvin_chip_pads.csv``. The table of pads with their coordinates is placed here from that file when the outline is fixed at RTL freeze. It gives each pad's name, side, cell, and the x and y of its bond pad centre in um from the lower left corner of the die.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - supply
     - nominal
     - pads
     - sides
   * - ``VDD``, ``VSS``
     - 1.2 V core
     - 10 pairs
     - north 4, east 3, west 3
   * - ``IOVDD``, ``IOVSS``
     - 3.3 V pad ring
     - 9 pairs
     - south 1, north 3, east 2, west 3

The south side has no core supply pad. The core grid reaches the south band through the core ring and the straps from the east and west pads nearest the south corners.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - side
     - function
   * - ``adc_clk``
     - in
     - south, position 12
     - ADC data clock and the core clock, 100 MHz in operation and 25 MHz in scan shift
   * - ``mod_clk``
     - out
     - south, position 3
     - 50 MHz chip clock to the modulator driver
   * - ``res_clk``
     - out
     - north, position 11
     - 50 MHz clock of the result port
   * - ``spi_sclk``
     - in
     - west, position 14
     - SPI clock, up to 20 MHz, asynchronous to ``adc_clk``

``mod_clk`` and ``res_clk`` are one divided clock, made by a single flip-flop on the falling edge of the core clock and forwarded through two pads. They stay in phase with each other, and each keeps a fixed phase to ``adc_clk``. The code and result ports are timed against them at the pins. Both keep running during the soft reset.

Scan
----

Every flip-flop is on one of four scan chains, from ``scan_in[i]`` to ``scan_out[i]`` on the east side. The chains are of nearly equal length, and their lengths are reported with the netlist.

.. list-table::
   :header-rows: 1

   * - pin
     - shift
     - capture
     - operation
   * - ``test_mode``
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``adc_clk``
     - 25 MHz
     - 25 MHz
     - 100 MHz

In test mode ``rst_n`` drives the core reset directly, the SPI logic runs on ``adc_clk``, and ``scan_out`` is driven. While ``test_mode`` is low ``scan_out`` is held low. The tester changes the inputs 1.0 to 10 ns after a rising ``adc_clk`` edge. The outputs are valid 10 ns before the next rising edge and held 1 ns after it.

Board timing
------------

The timing at the pins, for the ADC inputs, the code and result outputs, SPI and the status outputs, is given in the interface manual under Pin timing. All output figures hold into 10 pF. The split of each figure between pad cell, core routing and clock insertion is in the specification under Board timing budgets, and the timing reports of the hand-off check it on extracted parasitics.

IR drop
-------

The static drop is at most 3% per rail under the sustained workload. The design is one flat level, so this figure is the die's whole budget, and no part of it goes to a sub-block. Drop in the package and on the board comes on top of it.

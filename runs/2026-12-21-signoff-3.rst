Sign-off run 3 on the routed chip
=================================

The whole sign-off command ran on a copy of the routed chip built from commit 66c62d2: ``spi_miso`` on an output pad (review R15), the ports on the bond pads' Metal5, the fill in 5 um tiles on the grid, and the outline fixed as numbers. It took 107 minutes at four threads. 25 checks passed and the verdict was SIGNOFF FAIL. Four checks failed only because their pending rows no longer covered a failure (routing, gatesim, drc, record), so the only real failure left was the load of two SRAM read pins.

.. list-table::
   :header-rows: 1

   * - check
     - run 2
     - run 3
   * - routing
     - fail, 42 ports on TopMetal2
     - pass; the pending row was stale
   * - drc
     - fail, 95,000 fill tiles too wide, 1,361 off grid
     - pass, no marker outside the kit's black boxes; the pending row was stale
   * - gatesim
     - fail, the testbench judged ``res_valid`` before the reset
     - pass, 20 runs on both netlists; the pending row was stale
   * - crossings
     - fail, no entries
     - pass, 12 of 12
   * - electrical
     - fail, ``spi_miso`` pad at 10.25 pF, two SRAM read pins at 66 to 67 fF
     - fail, ``u_map2`` ``A_DOUT[53]`` at 76.76 fF and ``u_map0`` ``A_DOUT[56]`` at 65.05 fF against 64 fF at the slow corner
   * - slack
     - setup +0.660 ns, hold +0.053 ns
     - setup +0.386 ns, hold +0.066 ns
   * - power, ir
     - 59.9 mW, 0.25%
     - 60.1 mW, pass
   * - lvs
     - pass
     - pass, 25 of 25

Excerpts::

  OPEN  electrical   15 of 19 items passed, 2278 s
          fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_core/u_map2/u_macro/A_DOUT[53] 76.76 fF (at most 64), u_core/u_map0/u_macro/A_DOUT[56] 65.05 fF (at most 64)
  PASS  slack        42 of 42 items passed, 2322 s
  FAIL  drc          3 of 4 items passed, 4872 s
          fail pending/rule/*Fil*: nothing fails under the pending row artvin_chip:drc:rule/*Fil*: remove the row
  PASS  lvs          25 of 25 items passed, 6407 s
  SIGNOFF FAIL artvin_chip (not signed off): 25 passed; failed: gatesim, routing, drc, record; open: electrical

Figures: synthesized cells 52,186, cell area 1.046 mm2, wire length 3.47 m, power 60.1 mW, setup slack 0.386 ns, hold slack 0.066 ns.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - slack (ns)
     - startpoint and endpoint
     - largest stages (ns)
   * - func, slow, setup
     - +0.387
     - ``u_cordic_3/x_out[8]`` to ``u_cordic_4/y_out[17]``
     - clock to output of the sdfrbpq_2 0.494, two buf_1 fanout buffers 0.321 and 0.293
   * - func, fast, hold
     - +0.079
     - ``u_loop_engine/record_phase[18]`` to the ``u_fifo_hi`` SRAM
     - buf_4 0.166, clock to output 0.152, nand2 0.119
   * - shift, slow, setup
     - +1.470
     - the divider to the ``res_clk`` port, timed as data by the tester
     - the 30 mA pad into 10 pF 4.342, clock to output 0.543, buf_16 0.365
   * - shift, fast, hold
     - +0.066
     - lock-up latch ``scan_lockup_2_3`` to ``u_cordic_3/directions_out[1]``
     - the latch 0.103, the rest wire

Cause and fix
-------------

The two read nets ran from the SRAM's pin edge to a buf_2 that timing repair after global routing had placed about 300 um away (``rebuffer1529`` beside ``u_map2``). Nothing checked the load after that repair, and the flow's own extraction read 67 fF on the net, sign-off's 66 fF at nominal RC and 1.12 times that at the slow corner. Across all 320 loaded read pins, the routed flow read 9 nets over 51 fF. The cause is the layout, not the margin: every read net crosses from the pin edge to the logic, and the pin may drive only 64 fF.

A buf_4 now stands 12 um from each loaded read pin, outside the macro halo, placed in the clock-tree stage before timing repair, and the net from the pin to it is kept from repair (``flow/sram_buffers.tcl``). A last slew and load repair on the global routes follows timing repair after global routing (``flow/antennas.tcl``). In the next flow every read net is at most 5.4 fF at the slow corner, and no net of the design is over its limit in the ECO stage's check.

The project's own checks on this run's layout and sign-off's parasitics are in the record of the next run, together with the figures before and after.

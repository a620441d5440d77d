Sign-off run 5: the chip from a clean checkout
==============================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit ba897f7: synthesis, the flow to routing, the ECO stage, the GDS with seal ring and fill, the whole sign-off command and the project's own checks. The flow took about 15 minutes and the sign-off command 89 minutes at four threads. The verdict was SIGNOFF PASS with 28 checks passed, and all six of the project's own checks passed. The lock check was not applicable in the clone, which stands outside the project's working tree; it passes there (``signoff run ... --only lock``). The run wrote ``runs/signoff.csv``.

This layout differs from run 3 by a buf_4 beside each of the 320 loaded SRAM read pins, a last slew and load repair after global routing, the ECO stage (which found nothing to repair), and the GDS assembled from the ECO stage's result. The ECO stage read setup +0.373 ns and hold +0.065 ns over both modes and corners on the flow's extraction, with no slew, load or fanout violation.

.. list-table::
   :header-rows: 1

   * - check
     - run 3
     - run 5
   * - routing
     - pass (stale pending row)
     - pass, 6 of 6
   * - drc
     - pass (stale pending row)
     - pass, 3 of 3
   * - lvs
     - pass, 25 of 25
     - pass, 25 of 25
   * - electrical
     - fail, SRAM read pins at 76.76 and 65.05 fF against 64 fF
     - pass, 19 of 19
   * - slack
     - setup +0.386 ns, hold +0.066 ns
     - setup +0.235 ns, hold +0.059 ns
   * - clocks
     - pass
     - pass; port skew 0.143 ns on core_clk, 0.487 ns on spi_sclk at the slow corner
   * - gatesim
     - pass (stale pending row)
     - pass, 20 of 20
   * - power, ir
     - 60.1 mW, pass
     - 60.0 mW, drop 0.25% on VDD and 0.26% on VSS
   * - mutants
     - 30 of 30, 19 of 20 in control logic
     - 30 of 30, 19 of 20 in control logic
   * - record
     - stale pending row
     - figures written to ``runs/signoff.csv``

Excerpts::

  PASS  electrical   19 of 19 items passed, 3574 s
  PASS  slack        42 of 42 items passed, 3578 s
  PASS  ir           2 of 2 items passed, 4172 s
  PASS  lvs          25 of 25 items passed, 5278 s
  PASS  drc          3 of 3 items passed, 5331 s
  SIGNOFF PASS artvin_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  checks: 6 passed, 0 failed

Figures: synthesized cells 52,186, cell area 1.050 mm2, 61,481 placed instances, utilization 53.7%, wire length 3.44 m, power 60.0 mW (20.8 mW in the pads), setup slack 0.235 ns, hold slack 0.059 ns, static drop 3.16 mV at worst. The full verdict lines are in ``runs/signoff-5/signoff.txt``.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - slack (ns)
     - startpoint and endpoint
     - largest stages (ns)
   * - func, slow, setup
     - +0.234
     - ``u_map2`` SRAM read to ``u_map_engine/g_capture[1].word[41]``
     - the SRAM's clock to ``A_DOUT[41]`` 7.701, a buf_2 repair buffer 0.535, a buf_1 load buffer 0.395
   * - func, fast, hold
     - +0.059
     - ``u_result_fifo/read_pointer[8]`` to the ``u_fifo_lo`` SRAM
     - buf_1 0.165, clock to output 0.162, buf_8 0.112
   * - shift, slow, setup
     - +1.526
     - ``rst_n`` to ``g_lane[4].u_lane/shadow_i[23]`` in channel 4, under its 10 ns bound
     - three buf_1 repair buffers of the reset tree, 0.48, 0.45 and 0.43
   * - shift, fast, hold
     - +0.059
     - ``u_result_fifo/read_pointer[8]`` to the ``u_fifo_lo`` SRAM
     - as in the functional mode

The setup path that binds is an SRAM read, as planned: 7.7 ns of the 10 ns period is the macro's access time at the slow corner, so the read-pin buffer and the route to the capture register must fit in the rest. Against run 3 the worst setup slack fell from +0.386 to +0.234 ns, because each read path now has the buffer beside its pin. Global routing overflowed on 1 track of 1 gcell edge, and detailed routing ended with no violation.

The project's own checks
------------------------

All six ran in ``make signoff`` after the sign-off command, on its parasitics and current files:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 4 chains of 2,085 cycles, every bit out after exactly that many
   * - four-state outputs after reset
     - 800 samples of each control output on the RTL and the netlist, none unknown
   * - insertion delay from the ``adc_clk`` pad, slow corner
     - 1.55 to 2.01 ns on the rising edge to 8,269 registers, 2.44 ns on the falling edge to the ``mod_clk`` divider, limit 3.5 ns (run 3: 2.44 ns; the first routed chip read 3.91 ns on the router's extraction)
   * - utilization
     - 51.67% of the frozen outline at synthesis, target 52%
   * - supply current
     - 13.2% of the DC limit at worst, on a Metal1 rail, over 755,450 segments and vias
   * - board budgets
     - 7 groups within their shares at both corners, split and flat slack within 20 ps

The check outputs are in ``runs/signoff-5/``: ``budget.txt``, ``insertion.txt``, ``timing_summary.txt`` (sign-off's timing by mode, corner and pad group, from ``scripts/handoff_timing.py``), ``ir_summary.txt`` and ``drop_map.png`` (static drop per rail and current per core supply pad, from ``scripts/handoff_ir.py``), and ``model_vs_flat.txt`` (the slow timing model of the hand-off views against flat timing of the same ports).

Board budgets, slow corner, worst port of each group (ns; parts as they enter the data path against its capture clock):

.. list-table::
   :header-rows: 1

   * - group
     - check
     - pad cell
     - core routing
     - clock insertion
     - margin and flat slack
   * - ADC input
     - setup (``adc_ovr``)
     - 1.171
     - 2.010
     - -1.823
     - 3.507
   * - ADC input
     - hold (``adc_data[7]``)
     - 0.325
     - 1.080
     - -2.072
     - 0.527
   * - code output
     - setup (``mod_code``)
     - 0.460
     - -0.096
     - -0.292
     - 6.835
   * - code output
     - hold (``mod_code``)
     - -0.670
     - -0.252
     - -0.854
     - 2.382
   * - result output
     - setup (``res_data[3]``)
     - 0.590
     - -0.504
     - -0.179
     - 1.928
   * - result output
     - hold (``res_data[1]``)
     - -0.606
     - -0.710
     - -0.825
     - 1.944
   * - SPI input
     - setup (``spi_mosi``)
     - 1.047
     - 1.037
     - -1.521
     - 8.801
   * - SPI input
     - hold (``spi_mosi``)
     - 0.331
     - 0.906
     - -1.746
     - 24.681
   * - SPI output
     - setup (``spi_miso``)
     - 4.543
     - 0.833
     - 2.310
     - 2.014
   * - SPI output
     - hold (``spi_miso``)
     - 3.849
     - 0.760
     - 2.030
     - 31.588
   * - status outputs
     - setup (``irq``)
     - 4.661
     - 1.737
     - 2.206
     - 1.096
   * - status outputs
     - hold (``lock``)
     - 3.853
     - 1.199
     - 1.923
     - 5.925
   * - scan input
     - setup (``scan_in[1]``)
     - 1.146
     - 2.021
     - -1.932
     - 3.627
   * - scan input
     - hold (``scan_in[3]``)
     - 0.406
     - 0.908
     - -2.160
     - 0.342

Every margin agrees with flat slack within 1 ps, and every part is within its share in the specification.

Extra checks
------------

The kit's antenna deck, made stricter so that a diode counts only where it is joined below the metal in question, found no violation in this run's GDS, including the nets into the SRAMs, and none in the GDS of the same layout built from commit 171949a. Each run took about 75 minutes outside the sign-off command.

Not run: a power-up sequence, the I/O supplies' current, and the kit's extra DRC rules, which sign-off leaves out above 10,000 cells.

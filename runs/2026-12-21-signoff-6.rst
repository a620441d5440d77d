Sign-off run 6: releases 1.0 and 1.1 from one clean checkout
=============================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit 15d163b. It rebuilt release 1.0 from synthesis through the flow, the ECO stage and the GDS, then release 1.1 from the patched synthesis through the functional ECO and its GDS. It checked the committed frozen exception list against the layout stage's own (``make eco1-frozen``), compared the pins of both RTLs under the 1.0 testbench (``make eco1-pins``), and then ran the sign-off command and the project's own checks on release 1.0 and on release 1.1, one after the other. The whole run took 10,353 s: the two flows and GDS about 20 minutes, release 1.0's sign-off 60 minutes and release 1.1's 88 minutes at four threads, with the own checks after each. Both verdicts were SIGNOFF PASS, and all six own checks passed on both layouts. The run wrote the figures of both configurations to ``runs/signoff.csv``; those of release 1.0 equal run 5's. The lock check was not applicable in the clone, which stands outside the project's working tree; it passes there.

Release 1.0 again
-----------------

The rebuilt release 1.0 is the layout of run 5: its final DEF is byte for byte equal to run 5's. The sign-off command gave SIGNOFF PASS with 28 checks passed, and all six own checks passed. Setup slack +0.235 ns and hold slack +0.059 ns, as in run 5.

Release 1.1
-----------

The layout stage reported the lines of the ECO record: 922 cells of the patch, 6 new clock leaf buffers, 54 scan delay cells and 50 repair buffers added, 616 gates removed, no cell moved, 0 routing and antenna violations. The frozen comparison passed 7 of 7 with cells added 1,032, removed 616, resized 0, moved 0 and nets rerouted 3,096, within the goals set from the patch (at most 1,068, 616, 0 and 3,676). The sign-off command gave SIGNOFF PASS with 29 checks passed, among them equivalence of the routed netlist with the patched synthesis, the bench's 12 runs on the patched RTL, gate-level simulation on both netlists, mutants and coverage. All six own checks passed on its layout.

.. list-table::
   :header-rows: 1

   * - check or figure
     - release 1.0, run 6
     - release 1.1, run 6
   * - sign-off verdict
     - PASS, 28 checks
     - PASS, 29 checks (frozen added)
   * - setup slack, all modes and corners
     - +0.235 ns
     - +0.237 ns
   * - hold slack, all modes and corners
     - +0.059 ns
     - +0.059 ns
   * - port skew at the slow corner, core_clk and spi_sclk
     - 0.143 and 0.487 ns
     - 0.145 and 0.480 ns
   * - worst clock pin slew, typical corner
     - 65 ps
     - 69 ps, at a new flip-flop
   * - clock pins
     - 8,352
     - 8,379
   * - synthesized cells
     - 52,186
     - 52,637
   * - placed instances (fillers aside)
     - 61,481
     - 61,897
   * - cell area, utilization placed
     - 1.050 mm2, 53.7%
     - 1.056 mm2, 53.8%
   * - wire length
     - 3.438 m
     - 3.510 m
   * - power on the workload, typical corner
     - 60.0 mW, 20.8 mW in the pads
     - 60.2 mW, 20.8 mW in the pads
   * - static drop, worst rail
     - 3.16 mV (0.26%)
     - 3.17 mV (0.26%)
   * - DRC, LVS
     - 3 of 3, 25 of 25
     - 3 of 3, 25 of 25
   * - bench, gate-level simulation
     - 14 of 14, 20 of 20
     - 16 of 16, 24 of 24
   * - scan shift (own check)
     - 4 chains of 2,085 cycles
     - chains of 2,085, 2,085, 2,112 and 2,085 cycles
   * - clock insertion from the adc_clk pad (own check)
     - 2.439 ns on the falling edge
     - 2.441 ns on the falling edge
   * - utilization at synthesis (own check)
     - 51.67%
     - 51.82%
   * - supply current (own check)
     - 13.2% of the limit on a Metal1 rail
     - 13.2%, the same rail
   * - I/O supply current (own check)
     - 4.9% at the supply pads, 8.7% in the ring
     - 4.9% and 8.7%
   * - board budgets, four-state outputs (own checks)
     - pass, none unknown
     - pass, none unknown

Excerpts of both verdicts are in ``runs/signoff-6/signoff.txt``, and of release 1.1's own checks and timing in the other files of ``runs/signoff-6/``.

The worst setup path of both releases is an SRAM read into the map engine's capture register (``u_map2`` A_DOUT[41] to ``g_capture[1].word[41]``), and the worst hold path the result FIFO's read pointer into the FIFO macro's B_ADDR[8], so the ECO left the critical paths of release 1.0 as they were. Of the new logic, the lock decision is the longest path (+0.273 ns at the slow corner, read by the layout tool on sign-off's parasitics).

Not run or not judged
---------------------

The lock check was not applicable in the clone and passes in the working tree. The kit's extra DRC rules are left out above 10,000 cells, as in run 5. Sign-off does not trace scan chains, and the own scan check does. The stricter antenna deck of run 5 was not run on release 1.1's GDS.

Within the run, release 1.1's layout stage ran twice, once for ``make eco1`` and again inside the make that builds its GDS, for the reason given under Hand-off below. Both runs reported the same lines, and the committed frozen exception list matched the second.

Hand-off
--------

The hand-off of release 1.1 was built after the run from the same clone (``make handoff``): it passed in 227 s. Every view was read back: the abstract, both netlists (227,993 instances, every supply pin connected), the constraints and SPEF at all three corners with every loaded net annotated, the three timing models with all 42 ports, and the GDS, whose 227,993 instances match the DEF cell type by cell type. The slow model agrees with flat timing within 3 ps on the data ports and within 128 ps on the outputs timed to the forwarded clocks, and is 1.3 to 1.6 ns optimistic on ``rst_n``, ``sync_in`` and ``spi_cs_n``, as for release 1.0 (``runs/signoff-6/model_vs_flat.txt``). 

``make handoff-1.0`` on the same clone first rebuilt release 1.0 from synthesis, because a make called from another added the own don't-use cells a second time and so changed the stamps of the design settings. The rebuilt final DEF was again byte for byte run 5's, and the views were read back, but the hand-off then failed as it should: its own checks' results were older than the rebuilt DEF. After ``make checks`` (6 of 6 passed) it passed in 247 s. Commit 69d3b4e adds the cells only once at every level of make, which leaves every top-level stamp as it was.

Speed grade 125 MHz: RTL
========================

The grade's RTL is release 1.3's with ``grade125/rtl.patch`` (specification, Speed grade 125 MHz). Each change was
judged at placement on the grade's flow at 8 ns, slow corner, 5% OCV and 0.3 ns uncertainty, at four threads. The
baseline is release 1.3's RTL on the grade's flow with the released outline, stock layer parasitics and ideal clocks.

Baseline
--------

Synthesis at 8 ns counted 54,144 cells and 8,366 registers, 0.984 mm2 with scan flip-flops, 52.25% of the released
core with the SRAMs. The placed paths that missed, grouped by start and end:

.. list-table::
   :header-rows: 1

   * - path
     - ends
     - worst slack (ns)
   * - map SRAM read to the map engine's capture
     - 128
     - -1.515 (``u_map1``), -0.84 to -0.89 (the others)
   * - FIFO SRAM read to the FIFO's output register
     - 64
     - -0.322
   * - loop engine's count to its carrier error
     - 7
     - -0.431
   * - loop engine's divider stages 4 to 5
     - 1
     - -0.357
   * - head select to ``u_map2``'s write data
     - 12
     - -0.307
   * - period restart to the lanes' sums
     - 302
     - -0.264
   * - CORDIC stages
     - 33
     - -0.083 to -0.260
   * - front end's frequency to phase
     - 4
     - -0.147
   * - ``rst_n`` to the lanes' clears (8 ns bound)
     - 
     - +0.191

Changes
-------

Lane. The code-flipped sample and the code's carry enter a 16-bit low add only. The high 11 bits are the held
bits, one more or one less, chosen by the low carry and the term's sign, with ``start`` forcing zero last. The
masks that the choice needs come from the held sum alone and are kept nets, since synthesis otherwise folds the late
carry back into one chain (a first version without them gained nothing at placement, -0.49 ns). The lane's worst
end went from -0.407 to +0.093 ns, and those from register 6 from +0.411 to +0.995 ns, at about ten cells a lane.

Front end. The phase accumulator's upper 16 bits are chosen by the lower half's carry (-0.304 to +2.002 ns). The
mixer is five radix-4 rows and a carry-save tree with its final add in three parts (+0.092 to +0.559 ns), and the DC
update one carry-save row with a split final add (+0.099 to +0.465 ns). About 240 cells.

Resets. The datapath's reset register of release 1.3 became 64 stages, one for each datapath block, channel and
lane, each cleared from the pad and loading the synchronized reset and the soft reset, as that register did. A first
version put each stage behind the synchronizer and released every register two edges late, against the interface
manual's reset figures (review table, S9). The stages now rise at release 1.3's edge in every run. Placed at the
centre of their registers (``flow/reset_stages.tcl``), the worst ``rst_n`` bound went from +0.099 to +1.319 ns and
the datapath's recovery to +2.201 ns.

``irq``. The pin leaves ``u_reg_file/irq_pin``, a register that takes the next value of release 1.3's term of the
status, enable and polarity registers, so the pin changes in the same cycle.

Map capture. Each map SRAM's read goes into a register of its own, beside the SRAM, and the buffer's half select
follows the registers (review table, S7): 128 more registers and one select register a buffer.

Loop engine. Its misses at the baseline's placement closed with the tree and the repair after it, with the
restructured lane and front end beside it, and its RTL is release 1.3's. A restructure of its stages was tried
beside the layout and not taken into the freeze.

Checks
------

``make grade125-pins`` compares every pin of release 1.3's RTL and the grade's under release 1.3's testbench, in all
twelve runs, at 8 ns and at 10 ns. Every pin was equal at every time in all 24 pairs, and the verdicts were the same.
At 8 ns the unchanged testbench fails ``reset_chip``, ``reset_soft`` and ``hysteresis_events`` on release 1.3's own
RTL, in its own schedule checks (a ``CHANNEL_ENABLE`` write that meets an epoch, a mode change window across two
decision edges) and in its model of the edge at which ``rst_n`` takes ``mod_code``. The same runs at 7.5, 8.2, 8.5, 9
and 9.5 ns fail other runs on release 1.3's RTL, and all pass at 10 ns, so the failures follow the testbench's
stimulus timed in nanoseconds, not the RTL. With the map capture's half select held at 0
(``tests/cases/grade_capture_half_dropped.sed``) the comparison failed on ``workload`` (12 errors against none).

The reset stages were also compared with a model of release 1.3's datapath reset register in every cycle of all
runs at both periods, with no difference. That check failed with one stage left out of the soft reset (6,986
differences) and with one stage an edge late (3).

Equivalence with release 1.3's module, by the equivalence checker: ``lane`` and ``front_end`` with registers paired
(``tools/equiv_unit.sh``), ``reg_file`` with all its outputs and ``channel`` with its seven stages
(``tools/equiv_module.sh``), each proved, and each failed on a planted mutant. ``artvin_core`` and ``map_engine``
have added or moved registers and are covered by the pin comparison. A whole-core proof did not end within its
25-minute budget and is not claimed.

Moved or added registers: the 64 reset stages (``u_core.*_reset.stage``) in place of ``u_core.datapath_run_n``;
``u_reg_file.irq_pin``; in each of the map engine's two captures, ``word_low``, ``word_high`` and ``half`` in place of
``word``.

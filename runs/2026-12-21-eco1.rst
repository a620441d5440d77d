Release 1.1: lock hysteresis as a functional ECO
================================================

``make eco1`` applies ``eco/lock_hysteresis.patch`` to a copy of the RTL, testbench and model, synthesizes the patched RTL as for release 1.0, works out the functional patch (``scripts/eco_patch.py``) and lays it into the routed release 1.0 database (``flow/functional_eco.tcl``), which it does not change. ``make eco1-gds`` then builds the GDS by the release 1.0 rules. The figures below are those of the clean checkout in sign-off run 6, whose layout stage reported the same lines as the working tree's last run.

Patch
-----

The patched RTL synthesized to 52,681 cells and 8,365 registers, against 52,230 and 8,338 for release 1.0 (synthesis reports of both). Simulated on the same 8,192 random states of every register, pad and memory output, in blocks where each bit is 1 with a chance of 1/2, 1/4, 3/4, 1/8, 7/8, 1/16 or 15/16, the two netlists differ at 89 of 18,563 register, memory and pad inputs: the lock bits' data inputs (8), the read data register (27 bits) and the data and reset inputs of the 27 new flip-flops. The scan outputs' pads are kept as routed, since scan is inserted after synthesis.

The cones of those 89 inputs were copied and cut at 916 nets of release 1.0 that have the same function of the same registers and pins, and room for one more load within the fanout limit of 8. 919 gates of release 1.0 drove only the changed inputs. Reuse of their nets kept 303 of them, and two passes were needed until no net of release 1.0 went above 8 loads. The patch is 922 cells (895 gates, 364 of them a22oi from the read multiplexer, and 27 scan flip-flops) on 922 new nets, with 616 gates removed and 35 pins rewired. The patched netlist was simulated again before the layout was touched, and all 18,563 inputs matched the new netlist.

.. code-block:: text

   sinks: 18563 compared, 89 changed
   gates of the routed design that drive only changed sinks: 919
   attempt 1: 27 routed nets above a fanout of 8, 299 gates kept
   attempt 2: 1 routed nets above a fanout of 8, 303 gates kept
   patched netlist simulated: all 18563 sinks equal the new netlist on 8192 random states
   cells to add: 922, of them 27 registers

Layout
------

.. code-block:: text

   patch: 922 cells added, of them 27 registers
   clock: 27 registers on leaves within 60 um, 6 new leaf buffers on branches of the tree
   scan: 27 registers stitched in behind their nearest register of the same clock, with 54 delay cells
   cells of the design put back after repair: 4 rebuffer2425 rebuffer2428 rebuffer3125 rebuffer10545
   removed: 616 gates and 0 antenna diodes
   cells: 1032 added in all, 0 moved; nets routed again: 2117
   detailed routing: 0 violations, 0 antenna violations
   fillers: 165142 taken out, 163638 put back in their places

Every release 1.0 cell was locked while the new cells were legalized into free sites. The 27 new flip-flops all joined scan chain 2, which grew from 2,085 to 2,112 shift cycles. Repair (setup, hold at 0.02 ns and design rules, on placement estimates, with every release 1.0 cell and every unchanged net marked dont-touch) added 50 buffers. It still shifted or resized four release 1.0 buffers, and the stage put them back before legalization. The layout stage took 37 s, and ``make eco1`` from the patched synthesis to the checked final files about one minute. The picture (``scripts/eco_picture.py`` on both DEFs) shows the new cells in orange over the region they occupy: nearly all of them in one group around the register file's flip-flops, and a few further south.

.. image:: signoff-6/artvin_chip_eco1_patch.png
   :width: 300

Timing before and after
-----------------------

Worst slack of each scene on the flow's extraction, release 1.0's ECO stage against release 1.1's final check (``6_eco_timing.txt``), and sign-off:

.. list-table::
   :header-rows: 1

   * - scene
     - setup 1.0 (ns)
     - setup 1.1 (ns)
     - hold 1.0 (ns)
     - hold 1.1 (ns)
   * - func, slow
     - +0.373
     - +0.375
     - +0.193
     - +0.210
   * - func, fast
     - +1.521
     - +1.522
     - +0.073
     - +0.073
   * - shift, slow
     - +1.696
     - +1.693
     - +0.193
     - +0.210
   * - shift, fast
     - +6.194
     - +6.193
     - +0.065
     - +0.066
   * - sign-off, all modes and corners
     - +0.235 (run 5)
     - +0.237 (run 6)
     - +0.059 (run 5)
     - +0.059 (run 6)

In sign-off run 6 the worst setup and hold paths of release 1.1 are those of release 1.0, an SRAM read into the map engine (+0.237 ns) and the FIFO's read address (+0.059 ns). Of the new logic, the lock decision is the longest path, from ``LOCK_HYSTERESIS`` through the subtractor and comparator to a lock bit: +0.273 ns at the slow corner, read by the layout tool on sign-off's slow parasitics. Every input of the new flip-flops has at least +0.297 ns of hold at the fast corner, the same way.

Frozen comparison
-----------------

Sign-off's frozen check compares the result with release 1.0's final DEF and keeps ports, pins, pin order, outline, placement and clock tree. It passed 7 of 7 with 616 removed gates and 33 clock-tree additions (27 flip-flops and 6 leaf buffers) excepted by name in ``signoff/artvin_chip_eco1.frozen.toml``, which ``make eco1-frozen`` checks against the layout stage's own lists. Its figures against the goals set from the patch:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - cells added
     - at most 1,068 (922 + 54 + a tenth of the patch)
     - 1,032
   * - cells removed
     - at most 616
     - 616
   * - cells resized
     -
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - at most 3,676 (twice the 922 new and 916 reused nets)
     - 3,096

What failed on the way
----------------------

#. A repair buffer took the name of a removed gate (``rebuffer1931``), since the repair names its buffers by a counter, and the stage's own check read it as a moved cell. The gates are now removed after repair.
#. Repair shifted one or two release 1.0 cells by a site despite their dont-touch mark. The stage now puts every release 1.0 cell back in its place and size before legalization, and reports them.
#. Fillers put back with their location set before their orientation overlapped in the flipped rows (``check_placement``). The orientation is now set first.
#. The flow's final check read +0.032 ns of setup at the slow corner, on a path from the SPI command register through the write decode of ``LOCK_THRESHOLD`` into the new comparator. The cut had taken the net before ``LOCK_THRESHOLD``'s hold multiplexer for the register's output, because the write enable never came true in 4,096 uniform random states, so that netlist was wrong whenever ``LOCK_THRESHOLD`` was written. No equivalence check was run on it. Nets now match only with the same set of registers and pins behind them, and the random states come in biased blocks.
#. Three read data bits (8, 16 and 17) then went unchanged, because their difference shows only in a read of address 0x12. An input is now changed also where it depends on a new register.
#. Sign-off's clock check on the first complete layout (working tree, ``--only``) failed 16 of 8,371 clock pins at up to 312 ps of slew at the typical corner, against 150 ps. The new flip-flops had leaves chosen near their module's mean place. Chosen after placement, the nearest leaves with room still lay up to 960 um away, and 57 pins failed at up to 366 ps. A flip-flop with no leaf with room within 60 um now gets a new leaf buffer on the branch of the nearest leaf buffer, and the worst clock pin slew reads 70 ps at the typical corner.
#. The new scan hops read +0.02 ns of hold at the fast corner after routing, because repair on placement estimates saw them slower and did not mend them on nets that release 1.0 flip-flops drive. Each new hop now has a delay cell.

Checks of the patch itself: ``eco_patch.py`` failed on a new netlist with one release 1.0 register renamed (``tests/cases/eco_patch_register_renamed.sed``), and ``make eco1-frozen`` on the committed exception list with one name dropped (``tests/cases/eco1_frozen_name_dropped.sed``).

Not checked
-----------

The patch's own simulation is a filter and no proof: sign-off's equivalence check proves the routed netlist against the patched synthesis. The stage judges slew, load and fanout on the flow's extraction without sign-off's factor of 1.12, as the release 1.0 ECO stage does. The hold margin of the new paths was judged on placement estimates, and the routed figures above come from the final check and from sign-off.

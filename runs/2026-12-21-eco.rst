ECO stage on the routed chip
============================

``make eco`` reads the routed database with both corners' libraries and both modes, and the flow's extraction without the bond-pad nets (or a sign-off run's parasitics, named by ``ECO_SIGNOFF``). It counts setup, hold, slew, load and fanout violations in all four scenes. With nothing to repair it writes the database unchanged, and the GDS is assembled from its result in every case. Load and slew on the pad pins that face the board are left out, as sign-off leaves them out.

On the routed chip of this release the stage found nothing to repair with the flow's parasitics:

.. list-table::
   :header-rows: 1

   * - scene
     - setup WNS (ns)
     - hold WNS (ns)
     - slew, load, fanout violations
   * - func, slow
     - +0.373
     - +0.193
     - 0
   * - func, fast
     - +1.521
     - +0.073
     - 0
   * - shift, slow
     - +1.696
     - +0.193
     - 0
   * - shift, fast
     - +6.194
     - +0.065
     - 0

On an earlier routed chip, with a sign-off run's parasitics of that chip, the stage's func slow figures read +0.393 ns and +0.178 ns against sign-off's +0.394 ns and +0.178 ns, and it found nothing to repair there either.

The stage was shown to repair once, on a copy of an earlier routed chip with a scratch constraint file (never committed) that put 0.45 pF on one register output and a 1.1 ns minimum delay on two scan data pins. The stage resized 15 cells, added 2,028 hold buffers at the flow's hold margin of 0.1 ns, legalised them with the 61,259 other cells held in place, and rerouted the 3,875 changed nets in 7 seconds of detailed routing, whose violations fell from 694 to 0, with no antenna violation. Of the 61,675 nets it did not change, 59,308 kept byte-identical wiring. Hold slack rose from -0.574 to +0.238 ns at the slow corner and from -0.916 to +0.129 ns at the fast, and setup was unchanged. Since that margin padded every fast-corner end near 0.05 ns, the stage now has a margin of its own, 0.02 ns, so that it pads only the ends that fail.

With the load of ``tests/cases/eco_heavy_load.sed`` (0.6 pF on a register output, beyond the largest scan flop's 0.60 pF limit) the stage upsized the flop, found the violation left and failed with "eco: violations left".

The stage judges load without sign-off's factor of 1.12 on capacitance at the slow corner, so a net within 12% of its limit in the flow's extraction can still fail sign-off. The read-pin buffers keep every SRAM read net far below that.

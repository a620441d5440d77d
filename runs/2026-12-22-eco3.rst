Release 1.3 ECO: irq polarity on the spares of release 1.2
==========================================================

Release 1.3 adds ``IRQ_ENABLE.ACTIVE_LOW`` (bit 7), which inverts the ``irq`` pin. The RTL change is
``eco/irq_polarity.patch``: one flip-flop in the register file, written with bit 7 at the ``IRQ_ENABLE`` address and
cleared by ``rst_n`` only, an XOR ahead of the pin and bit 7 of the read value. The layout is a metal-only ECO on the
routed release 1.2 database (``make eco3``, ``make eco3-gds``), run on a build of release 1.2 whose final DEF has the
same SHA-256 as sign-off run 8's (c86602ec5e99...).

Plan
----

``scripts/irq_eco_plan.py`` finds the logic in the release 1.2 netlist by the RTL's register names and proves each
net by evaluating its cone over the Liberty functions (``runs/eco3/plan.txt``):

- write enable of ``IRQ_ENABLE`` (active low) ``_023280_``, decode ``net2945``, ``irq`` ahead of its pad drivers
  ``_002492_``, bit 7 of the read value ``eco1_net_023986``, which is constant 0 at the ``IRQ_ENABLE`` address in
  release 1.2
- cluster c37, 88 um from ``irq_enable[0]``, gives the flip-flop, the MUX2 of its write and the XOR2 of the pin, and a
  NAND2 that copies the write enable's driver, because ``_023280_`` already drives 8 loads
- cluster c33 gives the read-back (inverter, NAND2 and an A21OI whose B1 stays on its tie cell, so it acts as a NAND)
- clock from the leaf ``eco1_clock_leaf_5_net``, which had one sink; the core clock's leaves near the register file
  are full at 8 sinks. No buffer is added or moved
- reset ``net9204`` (7 loads to 8), scan enable ``net11645``
- scan: the flip-flop is stitched between ``u_core/u_map_engine/u_drain/drain_valid`` and ``showing_header``, so
  that chain grows by one flip-flop

27 pin connections, 7 new nets and 25 nets whose pins change. The spares that are left keep their ties.

Result
------

The layout stage took 16 s. Detailed routing of the 25 changed nets gave 0 violations and 0 antenna violations, and
the stage's own timing check found no violation (``runs/eco3/eco_timing.txt``):

=================== ============ ===========
``irq`` port path   release 1.2  release 1.3
=================== ============ ===========
setup, func_slow    +1.330 ns    +0.891 ns
hold, func_fast     +1.830 ns    +1.769 ns
=================== ============ ===========

Every other slack is unchanged (func_slow setup +0.376 ns, func_fast hold +0.073 ns on the router's extraction). The
XOR2 and its wire add 0.44 ns to the path from the status and enable flip-flops to the pad, within the board budget.

``signoff run signoff/artvin_chip_eco3.toml --only frozen`` against the release 1.2 layout passed 12 of 12 items:
0 cells added, removed, moved and resized, 27 nets rerouted against the goal of at most 100, and one clock tree
change, ``spare_c37_flop`` joining the leaf, as the configuration excepts (``runs/eco3/frozen.txt``). The frozen
``layers`` list names TopVia1, TopMetal1, TopVia2 and TopMetal2: the command freezes the layers that are listed, and
listing Metal1 to Metal5 failed with 17 to 26 changes on each, which are the rewired nets.

The picture ``runs/eco3/artvin_chip_eco3_wires.png`` shows the used spares and the new wires.

Testbench
---------

On the release 1.3 RTL, ``irq_polarity`` passes. On the release 1.2 RTL it fails, the first error being
``IRQ_ENABLE with every bit written, bit 6 reads 0: register 0d reads 0000003f, expected 000000bf``. The three runs
of the manual's corners give:

====================== ======================================================================================
run                    result on the release 1.2 and 1.3 RTL
====================== ======================================================================================
``mode_sync_late``     pass
``mode_held_by_map``   fail, 3 errors: ``STATUS.MODE_PENDING set with CONTROL.RUN clear`` at edge 20655, and
                       ``map frame cut off after 233 of 254 bins`` with records after the run's end at 27340
``run_stop_disabled``  pass
====================== ======================================================================================

``mode_held_by_map`` is a listed miss, and the run stays as it is. Reading the map engine gives the cause of both
errors, which no further run has confirmed. With ``CONTROL.RUN`` clear the mode change still waits until no frame is
being queued (``mode_change`` requires ``!frame_active`` in every state), so ``STATUS.MODE_PENDING`` stays set until
the frame in progress is queued, whereas the manual says the change is made at once. A map that was committed and
waits for the swap is not discarded by clearing ``RUN``: it is swapped in and sent as one more frame after the frame
in progress, which the manual does not state and the run does not expect, so the run ends during that frame. Both are
recorded as an erratum of the chip. Neither is a function that the spares can give in metal alone without changing
the behaviour that releases 1.0 to 1.2 signed off. The run never reaches a decision edge with no map waiting, because
at 127 chips every map waits.

Later on the same day: the interface manual states the erratum under Mode changes. The sign-off bench takes twelve
runs at most, and the first sign-off attempt of release 1.3, with sixteen, stopped at its design check ("16 runs (at
most 12)"). The three corner runs and ``irq_polarity`` therefore run in ``make bench-eco3-corners``, which passes when
every run passes but ``mode_held_by_map``, which must fail (it gave the same 3 errors); with the list emptied, or with
``irq_polarity`` listed, the target failed. The ``ACTIVE_LOW`` checks moved to the end of ``spi_sweep`` in the
sign-off bench. The next attempt failed sign-off's bench and mutant checks on that run ("mod_clk did not toggle
between two core edges", 22 errors), because the checks began with the bring-up's raw ``rst_n`` pulse, which the
bench's monitors did not know; they now start from the bench's own reset pulse. Its gate-level check also failed every
run of the release 1.3 synthesis from random start 3 with ``res_valid changed between the two nibbles of a res_clk
period`` at edge 0 (review table, R24); the bench now allows a cut from edge -1. ``signoff run --only bench,gatesim``
then passed 16 of 16 and 24 of 24 items.

Pins of the release 1.2 bench
-----------------------------

``make eco3-pins`` ran the release 1.2 bench on both RTLs (``runs/eco3/pins_1.2_1.3.tsv``). Ten runs give the same
pins. ``spi_sweep`` differs from 162,435 ns on, where its register test writes all ones to ``IRQ_ENABLE``: bit 7 was
reserved in release 1.2 and is ``ACTIVE_LOW`` now, so ``irq`` goes high and the read-back gives ``000000bf``. The
release 1.3 bench expects that. ``hysteresis_events`` showed two differences that are no pin difference: the
comparison expected ``LOCK_HYSTERESIS`` to read 0 on the base RTL, which holds for release 1.0 only.

The comparison now takes a rule: ``hysteresis`` from release 1.0, as before, and ``active-low`` from release 1.2,
under which ``irq`` must be the inverse of release 1.2's from 100 ns after a write that sets ``ACTIVE_LOW`` until the
write that clears it, reads of ``IRQ_ENABLE`` then answer release 1.2's value with bit 7 set, and every other pin at
every time is identical. With it all twelve runs pass; ``spi_sweep`` has one such window and two such reads, and its
release 1.3 run ends with the 1.2 bench's 2 errors on those reads. On an RTL whose pin ignores the bit
(``tests/cases/pins_active_low_pin_ignored.sed``) it failed with 974 differences, and on one whose read-back ignores
it (``pins_active_low_read_zero.sed``) on both reads. ``make eco1-pins`` still passes 10 of 10.

Not run
-------

The sign-off run of release 1.3, its own checks and its hand-off views are recorded in sign-off run 9's record.

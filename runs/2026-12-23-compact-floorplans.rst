Compact derivative: floorplans
==============================

The compact part places release 1.3's synthesis, 52,587 cells, byte for byte the netlist of release 1.3
(``make compact-synthesis``), on a 2,500 um die with a core of 1,753.92 um (specification, Compact derivative). Each
floorplan was judged at placement and global route on the development build, at four threads, from the placement's
timing at the slow corner, the global router's congestion report and the placement picture. Four trials ran, and the
fourth went on to detailed routing. Every trial kept the released bands, the maps in rows of two, the 10 um halos,
the fences and the spare clusters.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - placed setup, core_clk (ns)
     - global route overflow
     - setup and hold at global route, slow and fast (ns)
     - wire at global route
   * - 1
     - south band 87 um, density 0.75, released routing capacity
     - +0.299
     - 476 tracks on 410 edges (Metal2 365, Metal4 110)
     - +0.391, -0.102 (shift, ``res_clk``); hold +0.085
     - 4.49 m
   * - 2
     - south band 57 um, north channel 64 um, density 0.78, corridors at 50% density
     - -14.286 (front end)
     - 263 tracks
     - -1.822; hold +0.078
     - 4.74 m
   * - 3
     - as trial 1, global routing leaves 0.45, 0.35, 0.15 and 0.15 of Metal2 to Metal5 reserved
     - -0.210 (front end)
     - 8 tracks on 7 edges
     - +0.390, -0.013 (shift, ``res_clk``); hold +0.059
     - 4.44 m
   * - 4
     - as trial 3, with 0.4, 0.35, 0.1 and 0.15
     - -0.210 (front end)
     - 2 tracks on 1 edge of Metal2
     - +0.149, -0.243 (shift, ``res_clk``); hold -0.011 (shift, fast)
     - 4.42 m

Trial 1. The spare planner and the pad supply straps ran first. At the 92 um pad pitch, the released 24 um strap from
each core supply pad found no gap at ``u_io_e_vdd0``: next to the ring's corner the ring and the first grid strap leave
gaps of about 13 um (``FLW-0941``). The straps are 10 um wide on the compact part. Placement and timing were sound, but
global routing left 476 tracks of overflow, almost all upright, in the upper corridor between ``u_map0`` and
``u_map1``. The placer had filled that corridor with 1,963 cells, 377 of them flip-flops of the lanes and channels,
which the lane field could not hold, as the plan's review had warned (review table, K1). The lane field then holds
about 73% after repair, and the corridor's cells compete with every wire to the north channel.

Trial 2 gave the lane field more rows and kept cells out of the corridors: the south band at 57 um, the north channel
at 64 um, partial blockages of 50% over both corridors, and a density of 0.78. The placer then emptied the corridors
almost completely, and the 57 um south band left no room beside the ADC capture's 40 um fence for the front end, which
moved into the lane field. Its multiplier paths missed by 14.3 ns at placement, and the global route missed by 1.8 ns.
Partial blockages also need care with the locked spare clusters, which may not lie under them (``DPL-0033``). The
trial's three changes were taken back.

Trial 3 attacks the cause that trial 1 showed. The corridor's wires are upright, and the released global routing
leaves 65% of Metal2 to the detailed router, a setting that was chosen to shorten detailed routing on the released
part. Detailed routing takes seconds here, so the compact part lets global routing use more of the lower
layers. A north channel of 60 um was tried as well, to give the lane field 20 um. The spare planner refused it, because
a channel of 60 um leaves no centre 30 um from both SRAMs, and 1,850 points of the channel's rows were out of reach of
every candidate. The released 80 um setting stays. With the 0.45 and 0.35 settings the overflow fell to 8 tracks.

Trial 4 gave the upright layers a little more, 0.4 on Metal2 and 0.1 on Metal4, which left 2 tracks of overflow on one
gcell edge of Metal2 at the foot of the upper corridor (1,296 to 1,325 um across, 1,469 to 1,498 um up), where the
lane field meets the corridor and ``u_map1``'s pins. The placed setup slack, -0.21 ns on the front end's multiplier,
is within 5% of the period, and the remaining misses at global route are the shift mode's ``res_clk`` (timed as data,
0.24 ns) and one hold end in shift mode at the fast corner (11 ps), which repair after routing takes. Detailed routing
was started with these two tracks of overflow.

Routing and repair
------------------

Detailed routing of trial 4 finished with 0 violations and 3.33 m of wire. The routed design missed setup by 68 ps on
one end at the slow corner, which the ECO stage repaired (``make compact``, record ``6_eco.rpt``)::

    before, as routed
      scene       setup_wns setup_tns   ends  hold_wns  hold_tns   ends
      func_slow      -0.068    -0.068      1     0.272     0.000      0
    after, as extracted
      func_slow       0.053     0.000      0     0.272     0.000      0
      func_fast       1.472     0.000      0     0.085     0.000      0
      shift_slow      0.318     0.000      0     0.272     0.000      0
      shift_fast      5.672     0.000      0     0.085     0.000      0
    cells: 12 added, 5 resized, 0 removed, 63091 held in place
    detailed routing: 0 violations

The spare check on the final DEF::

    clusters placed: 63 of 63
    spare cells: 882 of 882, ties included
    standard cells other than spares: 63108
    largest distance to the nearest placed cluster: 149.3 um
    errors: 0

The spare planner found a covering of 49 clusters at 145 um; the other 14 stand at the points farthest from it, and
no two centres are closer than 100 um. The floorplan check on the placed database passed (77.4% of the core, four
chains of 2,091 and 2,092 flip-flops). It first stopped on chain 0 after 202 flip-flops, because the next flip-flop
stood 14 levels down the repair tree of ``period_dump``, past the check's search depth of 12, which is now 32. With the
released part's settings in place of the compact part's, the same check failed on its utilization window (77.4%
outside 48 to 62%). The utilization check, with the spares counted, read 75.75% against 75 to 76% and failed with a
target of 74%.

First sign-off and the last two runs
------------------------------------

A sign-off run without the release bars on trial 4 (``SIGNOFF_RECORD=1 make signoff-compact``, 2,044 s) failed on
three items, and the own checks on one:

- slack: ``res_clk``, timed as data in shift mode at the slow corner, -0.109 ns. The global route's repair had put an
  sg13g2_inv_1 and an sg13g2_inv_2 behind the divider's sg13g2_buf_16, and they drove the 1.4 mm to the pad with
  0.78 ns slews. The router's extraction read the same path +0.318 ns; sign-off reads the slow corner with 12% more
  capacitance. The worst path of the core clock read +0.012 ns at sign-off against +0.053 ns on the router's
  extraction.
- board budgets: the same inverters delayed ``res_clk`` by 1.5 ns, so the result group's pad cell and core routing
  parts read -1.04 to -1.19 ns at the slow corner for hold, over their 1.0 ns shares.
- DRC: GFil.g, global GatPoly density 12.44% against 15%, and TM2.bR, the last TopMetal2 strap 4.5 um from the core
  ring over a long parallel run, at (1,247.04, 2,127.10).

The rest passed: equivalence, LVS 23 of 23, gate-level runs 24 of 24, the drop, and the own checks of scan (four
chains of 2,092 cycles), insertion (2.455 ns), utilization (75.75%), supply current (19.9% of the limit, a Metal1
rail) and I/O current.

Trial 5 sized the forwarded clock's inverters to sg13g2_inv_16 after the global route's repair and gave the repair
after global routing and the ECO stage a setup margin of 0.2 ns. The ECO stage then lifted the routed design from
-0.135 ns to +0.190 ns on the router's extraction, and the shift mode's ``res_clk`` read +0.383 ns. Trial 6 moved the
top-metal straps to 10 um from the core's edge, which leaves 8.1 um to the ring, and lays GatPoly fill over the Activ
fill squares (specification, Compact derivative, Settings). Its placement moved with the straps' via stacks.

.. list-table::
   :header-rows: 1

   * - trial
     - global route overflow
     - setup at global route, slow (ns)
     - routed, router's extraction (ns)
     - ECO stage
     - wire
   * - 5
     - 2 tracks
     - +0.092
     - -0.135, then +0.190
     - 12 cells added, 8 resized
     - 3.33 m
   * - 6
     - 1 track on one Metal2 edge
     - +0.339
     - +0.470 setup, +0.079 hold (fast)
     - nothing to repair
     - 3.33 m

Trial 6's fill reads Activ 35.93% and GatPoly 17.21%, its spare check 147.7 um at worst with 62,160 other cells, and
detailed routing 0 violations. The released parts' fill is unchanged
by the new option: release 1.0's chip GDS from the previous fill script and from this one compare equal in KLayout's
layout comparison.

Pictures of trial 6: ``runs/compact/artvin_chip_compact_place.png`` (placed, the floorplan),
``runs/compact/artvin_chip_compact_route.png`` and ``runs/compact/artvin_chip_compact_spares.png`` (clusters and
their 150 um reach over the placed cells).

Trial 6's sign-off and trial 7
------------------------------

A sign-off run without the release bars on trial 6 (``SIGNOFF_RECORD=1 make signoff-compact``, design of commit
c8c7ccb) gave SIGNOFF PASS with 29 checks in 1,633 s: setup +0.440 ns, hold +0.054 ns,
power 59.51 mW, drop 3.42 mV (0.285%), wire 3.33 m, cell area 1.058 mm2, 78.5% of the core placed. Its 18 figures are
the rows of ``artvin_chip_compact`` in ``runs/signoff.csv``, which the release bars of sign-off run 10 compared. Five
of the six own checks passed. The board budget check failed on the status group at the slow corner: the ``lock`` pad
cell took 4.841 ns into the 10 pF board load against the group's 4.8 ns share, because the lock register's sg13g2_buf_2
drove the long wire to its west pad, and the pad's delay grows with its input's slew.

Trial 7 sizes the buffers that drive the ``irq`` and ``lock`` pads to sg13g2_buf_16 after the global route, beside the
forwarded clock's drivers (``flow/compact_grt.tcl``). Sign-off's parasitics and slack alone on that layout (``signoff
run --only parasitics,slack`` into a folder of its own) read setup +0.434 ns and hold +0.049 ns, and the budget check
then passed on all seven groups. Trial 7 is the layout of sign-off run 10 (``runs/2026-12-23-signoff-10.rst``).

Not done: no trial moved the maps out of their rows, since the review found that columns would gain no width (review
table, C3). The pictures of trials 1 to 3 were not kept.

Runs
====

One row per run that decided something. Slack figures are at the slow corner in the functional mode unless the record says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - standard-cell area (mm2)
     - record
   * - first synthesis, LANES 6, 8, 10
     - synthesis
     - not timed
     -
     -
     -
     -
     - 0.835 at 6 lanes
     - ``2026-12-21-lanes.rst``
   * - trial placement, LANES 6
     - detailed placement
     - -3.131 (res_clk, ideal clocks), +0.750 on core_clk
     - -15.44
     - -0.18 before the tree
     - not routed
     - not run
     - 0.956 with scan
     - ``2026-12-21-trial-place.rst``
   * - first routed chip, sign-off run 1
     - GDS with seal ring and fill
     - +0.660 (sign-off, all modes and corners)
     - 0
     - +0.053
     - none
     - router 0; kit deck not finished
     - 0.956 before the tree and repair
     - ``2026-12-21-signoff-1.rst``
   * - routed chip, sign-off run 2
     - GDS with seal ring and fill, whole sign-off
     - +0.660 (sign-off, all modes and corners)
     - 0
     - +0.053
     - none
     - 7 fill rules (about 96,000 markers), none on the design's shapes
     - 1.044 (53.6% with the SRAMs)
     - ``2026-12-21-signoff-2.rst``
   * - routed chip, sign-off run 3
     - GDS with seal ring and fill, whole sign-off
     - +0.386 (sign-off, all modes and corners)
     - 0
     - +0.066
     - none
     - 0 (fill in 5 um tiles)
     - 1.046
     - ``2026-12-21-signoff-3.rst``
   * - fill, the kit's generator against the project's tiles
     - GDS, sign-off DRC and LVS
     -
     -
     -
     -
     - kit's Metal2 to Metal5: 10 to 12 windows under 25% (M2Fil.h to M5Fil.h)
     -
     - ``2026-12-21-fill.rst``
   * - ECO stage, nothing to repair, and a scratch repair
     - routed database, incremental routing
     - +0.373 (flow, func slow)
     - 0
     - +0.065
     - none
     - router 0 after the scratch repair
     -
     - ``2026-12-21-eco.rst``
   * - clean checkout of 171949a, sign-off run 4
     - whole sign-off, stopped after 45 minutes
     - not reached
     -
     -
     - 1 track on 1 gcell edge
     - not reached
     - 1.050
     - stopped because the read-pin buffers' names carried escaped slashes, on which OpenSTA's SPEF reader stopped in the hand-off read-back; the layout equals run 5's, names aside (``2026-12-21-signoff-5.rst``)
   * - clean checkout of ba897f7, sign-off run 5, ``make signoff``, release 1.0 (commit 08d445b)
     - GDS with seal ring and fill, whole sign-off and the own checks: SIGNOFF PASS
     - +0.235 (sign-off, all modes and corners)
     - 0
     - +0.059
     - 1 track on 1 gcell edge
     - 0
     - 1.050 (53.7% with the SRAMs)
     - ``2026-12-21-signoff-5.rst``
   * - release 1.1 ECO, the two layouts before the new leaf buffers, sign-off ``--only`` in the working tree
     - GDS; the layout checks of sign-off without the bench (figures of the second layout)
     - +0.376 (flow, func slow)
     - 0
     - +0.067 (flow)
     - none
     - router 0
     -
     - clocks failed: 16, then 57 of 8,371 clock pins over 150 ps of slew at the typical corner, from leaves chosen far from the new flip-flops (``2026-12-21-eco1.rst``)
   * - release 1.1 ECO with new leaf buffers, sign-off ``--only frozen,clocks,slack,electrical``
     - routed database and GDS
     - +0.237 (sign-off, all modes and corners)
     - 0
     - +0.059
     - none
     - router 0
     -
     - frozen 7 of 7, clocks 13 of 13; cells added 1,032, moved 0, nets rerouted 3,096 (``2026-12-21-eco1.rst``)
   * - clean checkout of 15d163b, sign-off run 6, ``make signoff``: release 1.0 again and release 1.1
     - both releases from synthesis to GDS, whole sign-off of both and the own checks of both: SIGNOFF PASS twice (release 1.1: commit 227df7a)
     - +0.235 (1.0), +0.237 (1.1) (sign-off, all modes and corners)
     - 0
     - +0.059 (both)
     - 1 track on 1 gcell edge (1.0); the ECO routed incrementally
     - 0 (both)
     - 1.050 (1.0), 1.056 (1.1)
     - ``2026-12-21-signoff-6.rst``
   * - release 1.2 spare-cell ECO in the clone of run 6, sign-off ``--only`` on the result
     - routed database and GDS; every layout check of sign-off, frozen, equivalence and timing
     - +0.237 (sign-off, all modes and corners)
     - 0
     - +0.059
     - none
     - router 0, DRC 3 of 3
     - 1.067
     - frozen failed clock_tree on the 63 spare flip-flops, then passed 7 of 7 with ``spare_*`` excepted; LVS 25 of 25 (``2026-12-22-eco2.rst``)
   * - clean checkout of 778ca14, ``make signoff`` with the release bars, and two runs without them for release 1.2's record
     - all three releases to GDS in 990 s; the release runs stopped at once, since the bars refuse to write the record
     - +0.237 (1.2, sign-off)
     - 0
     - +0.059
     - none
     - router 0
     - 1.067
     - release 1.2's figures written to ``runs/signoff.csv`` from bench, size, placement, routing, power, timing, frozen and goals (``2026-12-22-signoff-8.rst``)
   * - clean checkout of 39d875d, sign-off run 7, ``make signoff`` with the release bars
     - all three releases from synthesis to GDS, whole sign-off of each: SIGNOFF PASS three times; own checks 6 of 6 on releases 1.0 and 1.1, 4 of 6 on release 1.2 (insertion and budgets stopped on the spares' open outputs)
     - +0.235 (1.0), +0.237 (1.1, 1.2) (sign-off, all modes and corners)
     - 0
     - +0.059 (all)
     - none new; the ECOs routed incrementally
     - 0 (all)
     - 1.050, 1.056, 1.067
     - ``2026-12-22-signoff-8.rst``
   * - clean checkout of fc746c5, sign-off run 8, ``make signoff`` with the release bars
     - all three releases from synthesis to GDS, whole sign-off and own checks of each: SIGNOFF PASS three times with the release bars (30, 31 and 31 checks), own checks 6 of 6 on each layout, 5,761 s
     - +0.235 (1.0), +0.237 (1.1, 1.2) (sign-off, all modes and corners)
     - 0
     - +0.059 (all)
     - none new
     - 0 (all)
     - 1.050, 1.056, 1.067
     - ``2026-12-22-signoff-8.rst``
   * - release 1.3 ECO, ``make eco3`` on a rebuild of release 1.2 (final DEF equal to run 8's)
     - metal-only ECO on ten spares, 25 changed nets routed incrementally in 16 s; frozen check 12 of 12
     - +0.376 (router's extraction); ``irq`` port +1.330 to +0.891
     - 0
     - +0.073 (fast, router's extraction)
     - none; incremental
     - router 0, antenna 0
     - 1.067
     - 0 cells added, removed, moved or resized, 27 nets rerouted (``2026-12-22-eco3.rst``)
   * - release 1.3 sign-off attempts on the development build, ``make signoff-1.3``
     - first, ``--only design``: stopped at 16 bench runs (at most 12); second: bench and gate-level simulation failed on ``spi_sweep`` and from random start 3 (review R24), and the run was stopped; third, with ``SIGNOFF_RECORD=1``: SIGNOFF PASS, 30 checks, own checks 6 of 6, 1,823 s
     - +0.237 (sign-off, all modes and corners)
     - 0
     - +0.059
     - none
     - 0
     - 1.067
     - release 1.3's figures written to ``runs/signoff.csv`` (``2026-12-22-signoff-9.rst``)
   * - hand-off models of releases 1.0 to 1.3 on sign-off run 9's checkout, commits 291e170 and 3b8dd64, ``make handoff`` and ``handoff-1.2`` to ``handoff-1.0``
     - timing models checked against their writer's own session at every table point, and against flat timing by the timer that made each table: all four releases pass at every corner; the 10 ps pessimistic limit removed
     - unchanged (no layout touched)
     -
     -
     -
     -
     -
     - ``2026-12-22-handoff-models.rst``
   * - compact part, trial 1: south band 87 um, density 0.75, released routing capacity
     - global route
     - +0.391 (global route); -0.102 in shift mode (``res_clk``)
     - 0
     - +0.085
     - 476 tracks, upper corridor
     -
     -
     - ``2026-12-23-compact-floorplans.rst``
   * - compact part, trial 2: south band 57 um, north channel 64 um, corridors at 50% density, density 0.78
     - global route
     - -1.822 (global route), -14.286 placed (front end)
     -
     - +0.078
     - 263 tracks
     -
     -
     - ``2026-12-23-compact-floorplans.rst``
   * - compact part, trial 3: as trial 1 with global routing capacity 0.45, 0.35, 0.15, 0.15
     - global route
     - +0.390 (global route); -0.013 in shift mode
     - 0
     - +0.059
     - 8 tracks
     -
     -
     - ``2026-12-23-compact-floorplans.rst``
   * - compact part, trial 4: capacity 0.4, 0.35, 0.1, 0.15, ``make compact``
     - GDS; ECO stage repaired one end (12 cells added, 5 resized)
     - +0.149 (global route), -0.068 routed, +0.053 after the ECO (router's extraction)
     - 0
     - +0.085
     - 2 tracks on one Metal2 edge
     - router 0, antenna 0
     - 1.00 placed
     - ``2026-12-23-compact-floorplans.rst``
   * - compact part, sign-off without the bars on trial 4, ``SIGNOFF_RECORD=1 make signoff-compact``
     - SIGNOFF FAIL: slack (``res_clk`` in shift mode, -0.109) and DRC (GFil.g 12.44%, TM2.bR); own checks 5 of 6, board budgets failed on the result group's hold shares; 2,044 s
     - +0.012 (sign-off, core clock)
     - -0.109
     - +0.075
     -
     - 2 rules
     -
     - ``2026-12-23-compact-floorplans.rst``
   * - compact part, trial 5: forwarded clock drivers sized after the global route's repair, setup margin 0.2 ns
     - GDS
     - +0.092 (global route), +0.190 after the ECO (router's extraction)
     - 0
     - +0.096
     - 2 tracks
     - router 0
     -
     - ``2026-12-23-compact-floorplans.rst``
   * - compact part, trial 6: top-metal straps 10 um from the core's edge, GatPoly fill over the Activ fill, ``make compact``
     - GDS; the ECO stage found nothing to repair
     - +0.339 (global route), +0.470 routed (router's extraction)
     - 0
     - +0.079
     - 1 track
     - router 0
     -
     - ``2026-12-23-compact-floorplans.rst``
   * - compact part, sign-off without the bars on trial 6, ``SIGNOFF_RECORD=1 make signoff-compact``
     - SIGNOFF PASS, 29 checks, 1,633 s; own checks 5 of 6: the ``lock`` pad took 4.841 ns against the status group's 4.8 ns
     - +0.440 (sign-off, all modes and corners)
     - 0
     - +0.054
     - 1 track before detailed routing
     - 0
     - 1.058
     - figures written to ``runs/signoff.csv`` (``2026-12-23-compact-floorplans.rst``)
   * - compact part, trial 7: status pad drivers at the strongest size after global routing, ``signoff run --only parasitics,slack``
     - slack and the budget check only: PASS, 7 groups within their shares
     - +0.434 (sign-off)
     - 0
     - +0.049
     - 1 track
     - not run
     - 1.058
     - ``2026-12-23-compact-floorplans.rst``
   * - sign-off run 10, ``make signoff`` on a clean checkout of 7086258: releases 1.0 to 1.3 and the compact part with the release bars
     - SIGNOFF PASS for all five, own checks 6 of 6 on each, 4,861 s; release DEFs byte for byte as run 9; compact hand-off read back (commit 5e7030e)
     - +0.235, +0.237, +0.237, +0.237; compact +0.434
     - 0
     - +0.059; compact +0.049
     - compact: 1 track before detailed routing
     - 0
     - 1.050, 1.056, 1.067, 1.067; compact 1.058
     - ``2026-12-23-signoff-10.rst``
   * - speed grade, sign-off run 11 (record, no bars)
     - GDS and sign-off
     - +0.048
     - 0
     - +0.028
     - 0
     - 3 of 3
     - 1.115
     - ``2026-12-23-signoff-11.rst``
   * - release 1.4 ECO, first layout (one draw of random states)
     - GDS and sign-off, stopped
     - -0.113 (sign-off), +0.375 (flow)
     - -0.300 (flow, sign-off's extraction)
     - +0.082
     - 0
     - not run
     - 1.072
     - ``2026-12-24-release-1.4.rst``
   * - sign-off run 12 (record, no bars): release 1.4, compact part and speed grade on release 1.4
     - SIGNOFF PASS (release 1.4, compact), OPEN (grade, listed items); own checks 6, 6 and 5 of 6
     - +0.053; compact +0.223; grade +0.092
     - 0
     - +0.082; compact +0.080; grade +0.092
     - 0
     - 3 of 3 each
     - 1.072; compact 1.061; grade 1.111
     - ``2026-12-24-signoff-12.rst``
   * - sign-off run 13, ``make signoff`` with the release bars on a clean clone of 9b7a2b2 (releases 1.3 and 1.4 by hand in it after a race)
     - SIGNOFF PASS for releases 1.0 to 1.4 and the compact part, own checks 6 of 6 on each; grade FAIL on its open items; DEFs as runs 10 and 12
     - +0.235, +0.237, +0.237, +0.237, +0.053; compact +0.223; grade +0.092
     - 0
     - +0.059 (1.0 to 1.3), +0.082; compact +0.080; grade +0.092
     - 0
     - 3 of 3 each
     - as runs 10 and 12
     - ``2026-12-24-signoff-13.rst``
   * - sign-off run 14, ``make signoff`` with the release bars on the work tree after the GDS correction (supply vias over the pads, fill rectangles), six own checks in it and ``check-kit-drc`` beside it
     - SIGNOFF PASS for releases 1.0 to 1.4 and the compact part, own checks 6 of 6 on each; grade FAIL on its open items; ``check-kit-drc`` PASS on releases 1.0 and 1.4, compact and grade
     - +0.235, +0.237, +0.237, +0.237, +0.053; compact +0.223; grade +0.092
     - 0
     - +0.059 (1.0 to 1.3), +0.082; compact +0.080; grade +0.092
     - 0
     - 3 of 3 each; the kit's decks on the back end: no marker of a design rule outside the kit cells' own (1.0, 1.4, compact, grade)
     - as run 13
     - ``2026-12-25-signoff-14.rst``

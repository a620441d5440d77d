Sign-off run 10: releases 1.0 to 1.3 and the compact part with the release bars
===============================================================================

``make signoff`` ran on a clean clone of commit 7086258. It rebuilt release 1.0 from synthesis through the flow, the
ECO stage and the GDS, releases 1.1 to 1.3 through their ECOs, each with its GDS, frozen check and pin comparison, and
release 1.3's corner runs (``mode_held_by_map`` failing as its listed miss). It also built the compact part
``artvin_chip_compact`` from release 1.3's sources through synthesis, its own floorplan, placement with the spare
clusters, the clock tree, routing, the ECO stage and the filled, sealed GDS, with its spare check. Each configuration's
``signoff run --release`` started, at four threads, as soon as its layout was done, three side by side, and then the
project's six own checks ran on its layout. The whole run took 4,861 s. Every verdict was SIGNOFF PASS under the
release bars, and all six own checks passed on each of the five layouts (``runs/signoff-10/signoff.txt`` and
``checks.txt``).

The final DEF of each release is byte for byte that of sign-off run 9: release 1.0 cdd2263fa11b..., release 1.1
446fa784ae46..., release 1.2 c86602ec5e99... and release 1.3 09818af20610... (SHA-256, first twelve digits). The
compact part's final DEF, 8291532d3e85..., was the same in this run and in the stopped attempt below, each from a
clean clone.

Before this run
---------------

- The first attempt, on commit 46a465e, was cut off when its machine was shut down, and left no result.
- The second attempt, on a clean clone of commit d931662, gave SIGNOFF PASS with the release bars and six of six own
  checks for releases 1.0, 1.1 and 1.2, and the final DEFs of all four releases were those of run 9. The compact part's GDS was built, but its
  spare check stopped: make had no rule for the spare cluster table, which the placement stage writes, so a clean
  build could not start that check. The attempt was stopped during release 1.3's sign-off. Commit 7086258 names the
  placement stage as the table's source, and ``make compact`` then ran the spare check on the same clone (63 of 63
  clusters, 147.7 um at worst).
- The compact part's figures, which the release bars compared, came from a run without the bars on trial 6, and its
  board budget miss was mended by trial 7 (``runs/2026-12-23-compact-floorplans.rst``, Trial 6's sign-off and trial 7).
  Trial 7's setup and hold slack, +0.434 and +0.049 ns, lie within the bars around trial 6's +0.440 and +0.054 ns
  (``record``, 20 of 20 items).

Results
-------

.. list-table::
   :header-rows: 1

   * - check or figure
     - release 1.0
     - release 1.1
     - release 1.2
     - release 1.3
     - compact part
   * - sign-off verdict, release bars
     - PASS, 30 checks
     - PASS, 31 checks
     - PASS, 31 checks
     - PASS, 31 checks
     - PASS, 30 checks
   * - time of the sign-off and own checks
     - 2,208 s
     - 2,134 s
     - 2,283 s
     - 1,961 s
     - 2,076 s
   * - setup slack, all modes and corners
     - +0.235 ns
     - +0.237 ns
     - +0.237 ns
     - +0.237 ns
     - +0.434 ns
   * - hold slack, all modes and corners
     - +0.059 ns
     - +0.059 ns
     - +0.059 ns
     - +0.059 ns
     - +0.049 ns
   * - frozen comparison
     -
     - 7 of 7
     - 7 of 7
     - 12 of 12, 0 changes on each item
     -
   * - DRC, LVS, routing
     - 3 of 3, 25 of 25, 0 violations
     - 3 of 3, 25 of 25, 0 violations
     - 3 of 3, 25 of 25, 0 violations
     - 3 of 3, 25 of 25, 0 violations
     - 3 of 3, 23 of 23, 0 violations
   * - coverage of lines and branches, mutants
     - 98.5% and 95.9%; 30 of 30, 19 of 20
     - 98.5% and 96.0%; 30 of 30, 19 of 20
     - 98.5% and 96.0%; 30 of 30, 19 of 20
     - 98.5% and 96.0%; 30 of 30, 19 of 20
     - 98.5% and 96.0%; 30 of 30, 19 of 20
   * - scan shift (own check)
     - 4 chains of 2,085 cycles
     - 2,085, 2,085, 2,112 and 2,085 cycles
     - 2,085, 2,085, 2,112 and 2,085 cycles
     - 2,085, 2,086, 2,112 and 2,085 cycles
     - 4 chains of 2,092 cycles

The compact part's LVS has 23 items against the released part's 25 because its pad ring at the 92 um pitch uses no
sg13g2_Filler200 and no sg13g2_Filler1000, whose edges LVS checks once for each kind of pad ring cell placed. The surviving control mutant is the one listed in the
specification since release 1.0 (``consume`` stuck at 0 in the map drain).

Compact part against release 1.3
--------------------------------

Both columns are from this run. The compact part is release 1.3's synthesized netlist, byte for byte
(``make compact-synthesis``), which sign-off's equivalence check then proved against the routed netlist (6 of 6).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - compact part
   * - die
     - 2,858 um square, 8,168,164 um2
     - 2,500 um square, 6,250,000 um2 (76.5%)
   * - core
     - 2,116.8 um square, 4.481 mm2
     - 1,753.92 um square, 3.076 mm2
   * - utilization at synthesis, SRAMs included (own check)
     - 51.82% (target 52%)
     - 75.75% with the spares (target 75 to 76%)
   * - utilization placed, after the tree and repair (sign-off)
     - 54.1%
     - 78.5%
   * - cells: synthesized; placed standard cells
     - 52,629; 62,779
     - 52,629; 63,042
   * - standard-cell area
     - 1.067 mm2
     - 1.058 mm2
   * - wire length; vias
     - 3.521 m; 470,429
     - 3.329 m (Metal2 0.72, Metal3 1.01, Metal4 0.85, Metal5 0.75); 479,682
   * - setup slack, all modes and corners
     - +0.237 ns
     - +0.434 ns (``u_loop_engine``, func, slow corner)
   * - hold slack, all modes and corners
     - +0.059 ns
     - +0.049 ns (result FIFO address into the SRAM, fast corner)
   * - insertion delay from the adc_clk pad, slow corner (own check)
     - 2.441 ns
     - 2.340 ns
   * - mean core_clk arrival at the flip-flops, slow corner
     - 2.065 ns
     - 1.877 ns
   * - port registers to mean arrival, slow corner: core_clk, spi_sclk, shift
     - 0.145, 0.480, 0.523 ns
     - 0.120, 0.628, 0.558 ns
   * - clock pin slew, typical corner
     - 69.2 ps
     - 66.6 ps
   * - static drop, worst rail (1.2 V, typical corner)
     - 3.17 mV (0.264%)
     - 3.42 mV (0.285%, VSS)
   * - core supply current, worst element (own check)
     - 13.2% of the DC limit
     - 21.8% (a VSS Metal1 rail, 0.096 mA)
   * - I/O supply current (own check)
     - 4.9% pads, 8.7% ring
     - 4.9% pads, 8.6% ring
   * - power on the workload, typical corner
     - 60.2 mW (clock 9.8 mW)
     - 59.5 mW (clock 8.7 mW)
   * - ``irq`` setup margin against its budget, slow corner (own check)
     - 0.615 ns
     - 1.295 ns
   * - fill, Activ and GatPoly, whole die
     - 36.2% and 15.9%
     - 35.9% and 17.2% (GatPoly over the Activ fill)
   * - spares
     - 63 clusters, 630 spares, 10 used by release 1.3
     - 63 clusters, 630 spares, none used; 147.7 um at worst from a cell to a cluster

The specification's estimates for the compact part (Compact derivative) were about 3.1 m of wire, a drop of at most
5.7 mV and a supply current of about 24% of the limit; the run measured 3.33 m, 3.42 mV and 21.8%. The compact part's
repair after global routing and its ECO stage keep a setup margin of 0.2 ns (trial 5), which the released flow does not
set, and its setup slack is 0.197 ns better than release 1.3's. Its hold slack is 10 ps smaller, on a result FIFO
address into its SRAM.

Pictures: ``runs/signoff-10/artvin_chip_compact_route.png`` (routed), ``artvin_chip_compact_place.png`` (placed, the
floorplan) and ``artvin_chip_compact_spares.png`` (clusters and their 150 um reach), made by ``flow/picture.tcl`` and
the spare check on this run's layout and scaled to 800 pixels with ImageMagick.

Fill rules outside sign-off's deck
----------------------------------

The compact part lays GatPoly fill over its Activ fill. The kit's rules for that fill, GFil.a, b, c, f and j, are
among its extra rules, which sign-off's deck does not run. The project's own check (``scripts/check_fill_rules.py``,
part of ``make compact`` from commit f3caa5d) found 0 faults on this run's compact GDS in 15 s: 27,165 GatPoly fill
shapes, all 12,887 Activ fill squares under GatPoly fill. It also passed on release 1.3's GDS, where no GatPoly fill
covers Activ fill. With the fill laid 0.1 um past the Activ fill (``tests/cases/fill_cap_short.sed`` on
``flow/chip_gds.py``, the GDS merged again from this run's layout), it failed on GFil.j with 51,548 faults, four
edges of each square.

The compact part's spare check on its final DEF failed as it should with one spare taken out of that DEF
(``tests/cases/spare_cell_removed.sed``): ``spare_c0_buf is missing``, 1 error.

Hand-off views of the compact part
----------------------------------

``make handoff-compact`` then ran in the same clone from this run's layout and reports, after commit 5e7030e, which
changes only the hand-off's writer check below. It passed in 507 s, and every view was read back: the GDS, LEF,
netlists with and without supplies, SPEF and Liberty at the slow, typical and fast corners, SDC of both modes, the
pad list with bond coordinates at the 92 um pitch (80 positions in the specification's order, ``artvin_chip_pads.csv``
and ``.rst``), and the timing and IR reports (worst slack 0.049 ns; the drop map is
``runs/signoff-10/artvin_chip_compact_drop_map.png``, 32.28 mA through the VDD pads in all, against the
specification's estimate of 32.7 mA).

Each corner's model was compared with flat timing of its corner, each in a session of its own
(``runs/signoff-10/model_vs_flat_compact_CORNER.tsv``, and the writer's own tables ``writer_compact_CORNER.tsv``).
Every port is within its limit at every corner:

- largest optimistic difference: ``adc_ovr``'s hold at the fast corner, +0.1 ps, against 1.0 ps
- largest pessimistic difference: ``irq`` setup at the slow corner, -6.6 ps, within its limit of 11.5 ps, which holds the
  writer's measured 8.6 ps and the pad load axis' 2.0 ps
- shared clock credit taken off flat timing: 98, 61 and 40 ps on ``mod_code`` and 43, 27 and 18 ps on ``res_data``
  and ``res_valid`` at the slow, typical and fast corners, less than release 1.3's 124, 77 and 51 ps and 53, 33 and
  22 ps, since the forwarded clocks and their data share a shorter path

The first ``make handoff-compact``, on commit 7086258, stopped in the writer check of the fast model. The writer had
given the first timing group of ``mod_clk``'s and ``res_clk``'s falling arcs a load axis without the 18 pF point that
the second group has, and the check read the second group alone there: ``mod_clk``'s early delay 3.7 ps and
``res_clk``'s late delay 6.5 ps optimistic against the session. A timer reads both groups at 18 pF, the first between
its 14 and 24 pF points, which gives an early delay 3.9 ps below the session's, pessimistic. Commit 5e7030e reads
every group of an arc at every load point of the arc, linearly between its points; the fast model's check then passed
at all 314 table points, with ``mod_code``'s setup allowance from 3.0 to 4.9 ps. On the same layout the check still
failed as it should with the session's outputs timed under the derates (``tests/cases/model_arcs_derated.sed``), on
the first 20 output tables that it lists at the slow corner, ``irq``'s and ``lock``'s (0.23 to 0.44 ns optimistic),
and the views were then built again without it. ``make handoff`` on release 1.3's layout then passed in the same
clone with the new reading, every view read back, and its writer tables at all three corners are identical to those of
the hand-off models' record (``runs/handoff-models/writer_1.3_CORNER.tsv``), since its timing groups share their load
axes.

Not run
-------

The hand-off views of releases 1.0 to 1.2 were not built again in this clone; their layouts are byte for byte those
of run 9. The kit's maximal DRC deck, which holds the extra rules, was not run on any layout.

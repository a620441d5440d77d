Sign-off run 9: releases 1.0 to 1.3 with the release bars
=========================================================

``make signoff`` ran on a clean clone of commit fa5d989, beside the project's working tree, so the lock check ran and
passed. It rebuilt release 1.0 from synthesis through the flow, the ECO stage and the GDS, release 1.1 through the
functional ECO, release 1.2 through the spare-cell ECO and release 1.3 through the metal-only ECO on release 1.2's
spares, each with its GDS, frozen check and, for releases 1.1 and 1.3, the pin comparison; release 1.3 also ran its
corner runs (``make bench-eco3-corners``, ``mode_held_by_map`` failing as its listed miss). Each release's
``signoff run --release`` started, at four threads, as soon as its layout was done, three releases side by side, and
then the project's six own checks ran on its layout. The whole run took 4,489 s. Every verdict was SIGNOFF PASS under
the release bars, and all six own checks passed on each layout (``runs/signoff-9/signoff.txt`` and ``checks.txt``).

The final DEF of each release is byte for byte that of the development build (release 1.1 446fa784ae46..., release
1.2 c86602ec5e99..., the same as sign-off run 8, and release 1.3 09818af20610...).

Before this run
---------------

- Release 1.3's figures came first from a run without the bars on the development build (``SIGNOFF_RECORD=1 make
  signoff-1.3``, design of commit 14fe5e3): SIGNOFF PASS with 30 checks, own checks 6 of 6, in 1,823 s. Its 18 figures
  are the rows of ``artvin_chip_eco3`` in ``runs/signoff.csv``, which this run's bars compared. Two earlier attempts
  failed: the bench then had 16 runs, which sign-off's design check refuses (at most 12), and after the corner runs
  moved out, ``spi_sweep`` and the gate-level runs from random start 3 failed (run record of the release 1.3 ECO;
  review table, R24).
- The first attempt of this run, on commit 14fe5e3, ran the four releases side by side. The kernel stopped release
  1.1's sign-off for memory during its routing check (a 9 GB process beside three others on 47 GB), so release 1.1's
  own current check found no current files. The run was stopped, and ``make signoff`` now runs three releases side by
  side (commit fa5d989).

Results
-------

.. list-table::
   :header-rows: 1

   * - check or figure
     - release 1.0
     - release 1.1
     - release 1.2
     - release 1.3
   * - sign-off verdict, release bars
     - PASS, 30 checks
     - PASS, 31 checks
     - PASS, 31 checks
     - PASS, 31 checks
   * - time of the release's sign-off and own checks
     - 1,815 s
     - 1,972 s
     - 1,854 s
     - 2,196 s
   * - setup slack, all modes and corners
     - +0.235 ns
     - +0.237 ns
     - +0.237 ns
     - +0.237 ns
   * - hold slack, all modes and corners
     - +0.059 ns
     - +0.059 ns
     - +0.059 ns
     - +0.059 ns
   * - port skew at the slow corner, worst (shift mode)
     - 0.506 ns
     - 0.523 ns
     - 0.523 ns
     - 0.523 ns
   * - worst clock pin slew, typical corner
     - 65 ps
     - 69 ps
     - 69 ps
     - 69 ps
   * - cell area
     - 1.050 mm2
     - 1.056 mm2
     - 1.067 mm2
     - 1.067 mm2
   * - wire length
     - 3.438 m
     - 3.510 m
     - 3.520 m
     - 3.521 m
   * - power on the workload, typical corner
     - 60.0 mW
     - 60.2 mW
     - 60.2 mW
     - 60.2 mW
   * - static drop, worst rail
     - 3.16 mV (0.26%)
     - 3.17 mV (0.26%)
     - 3.17 mV (0.26%)
     - 3.17 mV (0.26%)
   * - frozen comparison
     -
     - 7 of 7
     - 7 of 7
     - 12 of 12; 0 cells added, removed, moved and resized, 27 nets rerouted (goal at most 100)
   * - DRC, LVS, routing
     - 3 of 3, 25 of 25, 0 violations
     - 3 of 3, 25 of 25, 0 violations
     - 3 of 3, 25 of 25, 0 violations
     - 3 of 3, 25 of 25, 0 violations
   * - coverage of lines and branches, mutants
     - 98.5% and 95.9%; 30 of 30, 19 of 20
     - 98.5% and 96.0%; 30 of 30, 19 of 20
     - 98.5% and 96.0%; 30 of 30, 19 of 20
     - 98.5% and 96.0%; 30 of 30, 19 of 20
   * - scan shift (own check)
     - 4 chains of 2,085 cycles
     - 2,085, 2,085, 2,112 and 2,085 cycles
     - 2,085, 2,085, 2,112 and 2,085 cycles
     - 2,085, 2,086, 2,112 and 2,085 cycles
   * - ``irq`` setup margin, slow corner (own budget check)
     -
     -
     -
     - 0.615 ns, core share 2.203 of 2.40 ns

The surviving control mutant is the one listed in the specification since release 1.0 (``consume`` stuck at 0 in the
map drain). Release 1.3's frozen comparison lists TopVia1 to TopMetal2 under ``layers``, with 0 changes on each, and
the plan's flip-flop as the one clock tree exception. The route picture of release 1.3 is
``runs/signoff-9/artvin_chip_eco3_route.png``; the spares used and the new wires are in
``runs/eco3/artvin_chip_eco3_wires.png``.

Hand-off views
--------------

``make handoff`` (release 1.3) and ``make handoff-1.2`` then ran in the same clone from this run's layouts and
reports, and both passed, every view read back. Each corner's model was compared with flat timing of its corner, each
in a session of its own (``runs/signoff-9/model_vs_flat_RELEASE_CORNER.tsv``). Every port is within its limit at every
corner on both releases:

- largest optimistic difference: ``spi_miso`` hold at the slow corner, +2.6 ps, against its 3.0 ps (1.0 ps and the
  pad load axis' 2.0 ps); elsewhere at most +0.9 ps (``spi_mosi`` setup, fast corner); at the fast corner no hold
  check reads more than +0.1 ps optimistic
- largest pessimistic difference: ``irq`` and ``lock`` setup at the slow corner, -6.4 to -6.5 ps, whose cause is not
  found; -1.4 ps at most at the typical and fast corners
- shared clock credit taken off flat timing: 124, 77 and 51 ps on ``mod_code`` and 53, 33 and 22 ps on ``res_data``
  and ``res_valid`` at the slow, typical and fast corners; the model then reads them within 4 ps
- ``adc_ovr``'s hold at the slow corner reads -0.3 to -0.4 ps, with the antenna diode on its path in flat timing

On the development build, the same read-back passed on release 1.1's layout at all three corners. The comparison
failed as it should on bad inputs there: without the diodes in flat timing (``tests/cases/model_diodes_dropped.sed``)
on ``adc_ovr``'s hold, +3.2 ps against 1.0 ps; without the shared clock credit (``model_credit_dropped.sed``) on the
six forwarded-clock checks, 53 to 127 ps pessimistic; and with the bounded tables made without the diodes on
``sync_in``'s setup, +3.2 ps. Without the diodes, flat timing read ``adc_ovr``'s hold 1.3378 ns on release 1.1 and
1.3374 ns on release 1.2, against the models' 1.3410 and 1.3406 ns: the 3 and 4 ps of the earlier read-backs were
the same 3.2 ps, rounded to 1 ps.

Not run
-------

Release 1.0's hand-off views were not built again, and ``make handoff-1.1`` not in this clone. CI (``.ci/run``) passed all twelve steps on a clean clone of 15c0618 with an empty HOME in 375 s.

Sign-off run 13: all seven configurations with the release bars on a clean checkout of 9b7a2b2
===============================================================================================

Run 13 ran ``make signoff`` on a clean clone of commit 9b7a2b2 with an empty HOME and no other environment, beside
a ``make ci`` on another clean clone of the same commit (27 of 27 steps passed in 604 s). The release bars compared
every configuration with the figures of ``runs/signoff.csv``, which sign-off run 12 had recorded for release 1.4,
the compact part and the speed grade.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict with the release bars
     - setup, hold (ns)
     - own checks
   * - release 1.0
     - SIGNOFF PASS, 30 checks
     - +0.235, +0.059
     - 6 of 6
   * - release 1.1
     - SIGNOFF PASS, 31 checks
     - +0.237, +0.059
     - 6 of 6
   * - release 1.2
     - SIGNOFF PASS, 31 checks
     - +0.237, +0.059
     - 6 of 6
   * - release 1.3
     - SIGNOFF PASS, 31 checks
     - +0.237, +0.059
     - 6 of 6
   * - release 1.4
     - SIGNOFF PASS, 31 checks
     - +0.053, +0.082
     - 6 of 6
   * - compact part
     - SIGNOFF PASS, 30 checks
     - +0.223, +0.080
     - 6 of 6
   * - speed grade
     - SIGNOFF FAIL, 26 passed; bench, coverage, mutants and gatesim fail, since the bars allow no open item
     - +0.092, +0.092
     - 5 of 6, board budget split failed

The final DEFs of releases 1.0 to 1.3 were byte for byte those of sign-off run 10, and release 1.4's that of run 12
(11cadc6def5b..., SHA-256, first twelve digits). The speed grade's open items are those of run 12 and
``signoff/pending``.

The first ``make signoff`` ended after 4,793 s with releases 1.0 to 1.2, the compact part and the grade judged, and
releases 1.3 and 1.4 not run: release 1.3's layout stage had run under two makes at once, and one removed the
database that the other's final report then read.

.. code-block:: text

   [ERROR ORD-0007] .../eco3/6_1_fill.odb does not exist.
   make[1]: *** [tools/eco3.mk:46: .../eco3/6_final.spef] Error 2
   make[1]: Target 'signoff-1.3' not remade because of errors.
   make[1]: Target 'signoff-1.4' not remade because of errors.

In the same clone, ``make eco3-gds`` then rebuilt release 1.3 byte for byte, and ``make signoff-1.3`` and
``make signoff-1.4`` ran by hand, one beside the other. Commit 0697cdf makes release 1.4's patch and layout wait
for release 1.3's GDS, so that one ``make signoff`` builds release 1.3 once. On a clean clone of commit 3de6a11,
``make -k -j 3 eco3-gds eco4-gds eco4-frozen`` then built both releases to GDS in 997 s without an error, with
release 1.3's final DEF 09818af20610... and release 1.4's 11cadc6def5b... as before. The change has not yet run in a
whole ``make signoff``.

Sign-off run 14: every part again after the GDS correction
==========================================================

The GDS of every part up to commit 282bb35 broke the kit's rules TV2.a and TV2.b, where the pad supply's via step had
laid 30 TopVia2 arrays over the pads' and bond pads' own vias, and M2Fil.a1 to M5Fil.b, where metal fill dashes kept
necks, corners and notches under the fill rules' width and space (``doc/releases.rst``, GDS correction). Sign-off's
drc passed both, since it takes the kit's pads, bond pads and memories as black boxes and leaves the kit's extra
rules out at a release.

What was run
------------

The machine was new and ``build/`` empty. ``make -j 3 eco4-gds``, ``make compact`` and ``make grade125`` first
rebuilt every part at commit 282bb35, whose final DEFs were kept for comparison. The corrected layout stage
(``flow/eco.tcl``, commit 0811c7b) then rebuilt every part from its routed database, and the corrected fill
(``flow/chip_gds.py``, commit 17119b6) rebuilt every GDS. Run 14 is ``make signoff CHECKS="check-scan check-xprop
check-insertion check-utilization check-current check-budget"`` on the work tree, with the layouts and GDS of those
scripts already built, three configurations side by side, with the release bars. It took 10,601 s, beside the
hand runs of ``check-kit-drc``, and exited 1 for the speed grade's open items, as run 13 did. The override leaves out the
seventh own check, ``check-kit-drc``, which ran by hand beside it on the parts named below with the settings of
commit a96f3b1.

A first ``make signoff`` on the fill of commit 0811c7b was stopped after its first three configurations: release
1.0 and the compact part failed drc on off-grid fill corners (metal3_filler_Offgrid to metal5_filler_Offgrid, 46 to
72 markers) and on M2Fil.h and M3Fil.h (three and one 800 um windows under 25%), which commit 17119b6 mends.

Designs unchanged
-----------------

Against the final DEFs that commit 282bb35 builds, the DEFs of releases 1.0 to 1.3, of release 1.4 before its repair
stage, of the compact part and of the speed grade differ only in 38 lines of the special nets: 30 via arrays taken
off, 20 of 35 by 35 cuts over the core supply bond pads and 10 over the VDD pads' pins. Components and nets are
equal. Release 1.4's DEF after its repair stage was not compared, since the earlier one was not kept; its frozen
comparison against release 1.3 passed 7 of 7 and its slack, hold and IR figures below equal those of runs 12 and 13.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict with the release bars
     - setup, hold (ns)
     - IR drop
     - own checks (six)
     - ``check-kit-drc``
   * - release 1.0
     - SIGNOFF PASS, 30 checks; drc 3 of 3, lvs 25 of 25
     - +0.235, +0.059
     - 0.26% (3.16 mV)
     - 6 of 6
     - PASS: 0 markers of design rules outside the kit cells' own, 832 inside them, 1,184 of recommended rules;
       1,538 s
   * - release 1.1
     - SIGNOFF PASS, 31 checks; frozen 7 of 7
     - +0.237, +0.059
     - 0.26% (3.17 mV)
     - 6 of 6
     - not run
   * - release 1.2
     - SIGNOFF PASS, 31 checks; frozen 7 of 7
     - +0.237, +0.059
     - 0.26% (3.17 mV)
     - 6 of 6
     - not run
   * - release 1.3
     - SIGNOFF PASS, 31 checks; frozen 12 of 12
     - +0.237, +0.059
     - 0.26% (3.17 mV)
     - 6 of 6
     - not run
   * - release 1.4
     - SIGNOFF PASS, 31 checks; frozen 7 of 7 against release 1.3
     - +0.053, +0.082
     - 0.27% (3.19 mV)
     - 6 of 6
     - PASS: 0 markers of design rules outside the kit cells' own, 832 inside them, 1,184 of recommended rules;
       1,571 s
   * - compact part
     - SIGNOFF PASS, 30 checks; drc 3 of 3, lvs 23 of 23
     - +0.223, +0.080
     - 0.29% (3.43 mV)
     - 6 of 6
     - PASS: 0 markers of design rules outside the kit cells' own, 832 inside them, 1,184 of recommended rules;
       1,606 s
   * - speed grade
     - SIGNOFF FAIL, 26 passed; bench, coverage, mutants and gatesim fail, as in run 13, since the bars allow no
       open item; drc 3 of 3, lvs 25 of 25
     - +0.092, +0.092
     - 0.30% (3.64 mV)
     - 5 of 6, board budget split failed (``signoff/pending``)
     - PASS: 0 markers of design rules outside the kit cells' own, 832 inside them, 1,184 of recommended rules;
       1,702 s

Sign-off's drc counted no marker on any part and noted 1,184 Pad.fR markers where a bond pad meets its I/O cell.
``runs/signoff-14`` holds the summary lines of each sign-off, the own checks' verdicts and each ``check-kit-drc``
report.

The kit's decks
---------------

``check-kit-drc`` runs the kit's main deck without its front-end, grid and angle tables, and the extra rules on a
copy with the back-end layers only, in deep mode on the whole GDS, and beside them the same decks on a gallery of
every kit cell that the chip places. On a bad input it fails: on the 600 by 800 um window at (0, 300) um of the
compact part's GDS of commit 282bb35 it found TV2.a 1,039 and TV2.b 3,512 markers outside the kit cells' own, and
M2Fil.a1 8, M2Fil.b 1, M3Fil.a1 37, M3Fil.b 1, M4Fil.a1 6 and M5Fil.a1 39 (markers at the window's cut included).
The extra rules on the compact part's fill layers alone found 378 markers of M2Fil.a1 to M5Fil.b with the fill of
commit 282bb35 and none with that of commit 17119b6.

Not run: ``check-kit-drc`` on releases 1.1 to 1.3, whose pad ring, special nets and fill rules are those of releases
1.0 and 1.4; the extra rules' front-end rules, the latch-up rules among them, on any part (on every layer they did
not finish in 50 minutes on the compact part's GDS); ``make handoff``, whose views hold the GDS; ``make ci``.

Pictures
--------

``runs/signoff-14/pad_before_after.png`` shows TopVia2 and TopMetal2 at the west VDD pad nearest the south-west
corner of the compact part, at commit 282bb35 (top: the 35 by 35 array over the bond pad's own 12 by 12, and the
array over the pad's inner rows) and after the correction (bottom). ``runs/signoff-14/fill_before_after.png`` shows
Metal2, its fill and Via1 in 30 um of the compact part's core, before (left: fill cut to Ls and notches) and after
(right: rectangles only). Both are made by ``scripts/gds_picture.py`` (``--box 60 320 380 420 --layers 133/0 134/0 --size 900`` and ``--box 636 1008 666 1038 --layers 10/0 10/22 19/0 --size 600``) and joined with ImageMagick. ``runs/signoff-14/artvin_chip_eco4_route.png``
is release 1.4's routed chip, made by ``flow/picture.tcl`` and scaled to 400 pixels with ImageMagick.

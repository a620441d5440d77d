Release 1.2: spare cells as an all-layer ECO
============================================

``make eco2`` plans clusters of spare cells over the routed release 1.1 design (``scripts/spare_plan.py plan``), lays them into its database with every release 1.1 cell locked (``flow/spare_eco.tcl``), writes and checks the final files, and checks the result for every planned spare, its ties and its reach (``scripts/spare_plan.py check``). ``make eco2-gds`` then builds the GDS by the release 1.0 rules. The figures below are those of the clean checkout in sign-off run 8, whose stage reported the same lines as the development run.

Plan
----

The plan covers the 61,897 standard cells of release 1.1 with clusters whose centres stand on a 10 um grid, at least 30 um from an SRAM, where free sites lie near. A greedy covering from scratch took 72 clusters, and coverings started from twelve offset hexagonal lattices and then thinned took 63 to 72; the smallest is kept.

.. code-block:: text

   standard cells: 61897
   clusters: 63 (radius 145 um for the limit of 150 um less 5 um for legalization)
   cells a cluster: 10 and 4 tie cells
   spare cells: 630, 1.02% of the standard cells
   largest distance to the nearest cluster: 145.0 um (_059283_)
   coverings tried: greedy 72, from lattices 63 to 72 clusters

Layout
------

.. code-block:: text

   spares: 882 cells in 63 clusters, 252 tie nets
   placement: 0 cells of the design moved, spares placed up to 46.5 um from their centres
   nets routed: 252, all new
   detailed routing: 0 violations, 0 antenna violations
   fillers: 1148 of 165586 removed where spares stand, 579 new ones in the gaps left
   run time 20 s

The stage took 20 s, and the check of the final files 8 s. The spare check of the final DEF found every one of the 882 cells, every input on its cluster's tie net and every output open, and read the largest distance from a standard cell to the nearest placed cluster as 147.0 um, with the spares of a cluster up to 34.1 um from its centroid. The picture (``scripts/spare_plan.py check``) shows each cluster in orange with its 150 um reach over the standard cells.

.. image:: signoff-8/artvin_chip_eco2_spares.png
   :width: 300

Timing before and after
-----------------------

Worst slack of each scene on the flow's extraction, before and after the stage (``6_eco_timing.txt``):

.. list-table::
   :header-rows: 1

   * - scene
     - setup 1.1 (ns)
     - setup 1.2 (ns)
     - hold 1.1 (ns)
     - hold 1.2 (ns)
   * - func, slow
     - +0.375
     - +0.376
     - +0.210
     - +0.210
   * - func, fast
     - +1.522
     - +1.522
     - +0.073
     - +0.073
   * - shift, slow
     - +1.693
     - +1.693
     - +0.210
     - +0.210
   * - shift, fast
     - +6.193
     - +6.193
     - +0.066
     - +0.066

Frozen comparison
-----------------

Sign-off's frozen check compares the result with release 1.1's final DEF and keeps ports, pins, pin order, outline, placement and clock tree. The comparison counts the 63 spare flip-flops as new on the clock tree, although their clock pins are tied low, so the configuration excepts ``spare_*`` by name, and ``make eco2-frozen`` checks on both DEFs that the result adds only spares and fillers and takes out only fillers. The goals were set from the plan before the layout run:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - cells added
     - at most 882 (63 clusters of 10 spares and 4 ties)
     - 882
   * - cells removed
     - 0
     - 0
   * - cells resized
     -
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - at most 1,008 (252 tie nets and up to three neighbours each)
     - 410

The router rewired 158 neighbouring nets besides the 252 tie nets.

What failed on the way
----------------------

#. The first layout named each tie net after its tie cell, and the netlist reader of sign-off's equivalence and frozen checks refused the netlist. Tie nets are now ``spare_cN_low_K``.
#. dont_touch set on the spares before their ties were connected stopped the stage (ODB-0369). It is now set after the connections.
#. Sign-off's frozen check (``--only``, working tree) failed clock_tree with the 63 spare flip-flops as added, until the configuration excepted ``spare_*``.
#. In the development clone, a make called from the GDS target rebuilt release 1.1's layout stage, because that clone's flow settings, at commit 15d163b, still added the own don't-use cells once more at each level of make. Commit 69d3b4e had already fixed it, and the clean checkout of run 8 shows no such rebuild.

Checks of the stage itself: ``spare_plan.py check`` failed on a DEF with one spare input taken off its tie (``tests/cases/spares_input_open.sed``, "spare_c0_nand2/A is not connected") and on the real result with the limit set to 120 um ("_086308_ lies 147.0 um from the nearest cluster, over 120 um"), ``make eco2-frozen`` on a DEF with one release 1.1 gate renamed (``tests/cases/eco2_frozen_cell_renamed.sed``), and the release 1.2 sources on a patch that adds an RTL file (``tests/cases/eco2_patch_adds_rtl.sed``). On 2026-12-23 ``spare_plan.py plan``, run with the options of the release 1.2 rule, failed on a copy of release 1.1's final DEF with the gate ``_059283_`` moved into the middle of the map0 SRAM (``tests/cases/spare_plan_cell_out_of_reach.sed``), where the nearest candidate centre stands 199 um away. It exited with status 1 after 19 s, before any covering and without writing a plan:

.. code-block:: text

   FAIL spares: 1 cells are out of reach of every candidate centre, such as _059283_

The same run on the unchanged DEF exited with status 0 after 169 s, and its cluster list, spare list and report are identical to those of the release 1.2 build.

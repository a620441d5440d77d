Metal and active fill: the kit's generator against the project's tiles
======================================================================

The kit ships a fill generator with its KLayout scripts. It was run from the installed kit, in place, on the merged GDS of the routed chip of 11:54 with the kit's seal ring in its top cell, once whole and once without its Activ and GatPoly step (``-rd no_activ``). The project's own fill (``flow/chip_gds.py``, tiles of at most 5 um on the 5 nm grid, with the cells' outlines as the Activ keep-out) served as the reference; sign-off run 3 found no DRC marker in it.

.. list-table::
   :header-rows: 1

   * - fill
     - time and memory
     - result
   * - kit, whole
     - stopped at 19 minutes and 21.3 GB, still computing the Activ keep-out
     - no fill laid
   * - kit, without Activ and GatPoly, with the project's tiles on those two layers
     - 16.6 minutes, 3.1 GB, under a load of 8 to 19
     - whole-die density met on every layer; sign-off DRC: 10 to 12 windows of 800 um under the 25% of M2Fil.h, M3Fil.h, M4Fil.h and M5Fil.h, all in the middle of the core, no other marker; LVS passed
   * - the kit's Metal1, TopMetal1 and TopMetal2, the project's tiles on the rest
     - 16.6 minutes for the kit's part
     - density met on every layer; its sign-off DRC run stopped before it finished, so it was not judged
   * - the project's tiles on every layer
     - about 10 minutes at four threads
     - sign-off run 3: no DRC marker, LVS passed

Density in percent of the die, from the fill summaries:

.. list-table::
   :header-rows: 1

   * - layer
     - kit without Activ, project's Activ and GatPoly
     - project's tiles
     - rule
   * - Activ
     - 36.2
     - 36.2
     - 35 to 55
   * - GatPoly
     - 16.0
     - 16.0
     - at least 15
   * - Metal1
     - 38.5
     - 47.6
     - 35 to 60
   * - Metal2
     - 37.6
     - 42.8
     - 35 to 60
   * - Metal3
     - 43.1
     - 46.6
     - 35 to 60
   * - Metal4
     - 43.1
     - 46.8
     - 35 to 60
   * - Metal5
     - 42.5
     - 48.7
     - 35 to 60
   * - TopMetal1
     - 47.0
     - 42.7
     - 25 to 70
   * - TopMetal2
     - 39.8
     - 36.2
     - 25 to 70

The kit's squares need 0.42 um of clearance on every side, which the routing in the middle of the core does not leave on Metal2 to Metal5, so windows there stay under 25%. Its Activ step does not finish on a die of this size. The fill of the assembled chip therefore stays the project's own on every layer, which passes the kit's DRC deck and takes about 10 minutes. The kit's generator would serve Metal1, TopMetal1 and TopMetal2 alone, at 17 minutes more on each GDS build; this was not adopted, and it stands as an open item.

Sign-off's LVS drops the fill's datatype before extraction, so only the DRC deck's spacing rules guard against fill that touches a net.

Release 1.4: restart and mode change mends as a functional ECO
==============================================================

Release 1.4 mends three faults of every release: work on the last complete period read the enables, code length
and taps of the period that a restart starts, a restart requested by a register write came one edge early, and a
mode change written while maps waited was never made (review table, R25 to R28). The mends are
``eco/restart_fixes.patch`` on release 1.3's sources. ``make eco4-gds`` lays them into the routed release 1.3
database by the flow of release 1.1, and then repairs the result on sign-off's extraction.

Testbench
---------

Six new runs, each for one case of the mends, run beside release 1.3's corner runs. On release 1.3's RTL with
release 1.4's testbench (``make bench-eco4-before``) every one of them fails. The first errors, from the RTL before
the mend:

.. code-block:: text

   restart_enables: fail (BENCH FAIL: 56 errors)
   restart_code_loop: fail (BENCH FAIL: 574 errors)
   restart_code_map: fail (BENCH FAIL: 8 errors)
   restart_write_edge: fail (BENCH FAIL: 1262 errors)
   restart_two_sources: fail (BENCH FAIL: 3 errors)
   mode_after_waits: fail (BENCH FAIL: 39861 errors)
   ERROR ... no restart on mod_code between edges 1317 and 1321
   ERROR ... mod_code is 0 at edge 1318, the code gives 1

On release 1.4's RTL (``make bench-eco4-corners``) all ten corner runs pass but the listed miss
``mode_held_by_map``, which now fails at its check that a waiting map holds the change back (1 error). The twelve
runs of the sign-off bench pass on release 1.4's RTL in the simulator and in sign-off's bench. Removing any one of
the lock-clear hold, the held map bin count and the channels' held taps made its run fail again.

Patch
-----

The patch script compares each sink of the new synthesis with the routed release 1.3 netlist on random states, and
copies the cones that differ, cut at routed nets of the same function. Three runs of the layout took three rounds:

.. list-table::
   :header-rows: 1

   * - patch
     - changed sinks
     - reused nets barred
     - sign-off equivalence
     - sign-off setup, slow corner
   * - one draw of 8,192 states
     - 342
     - none
     - 4 registers differ (``delay_state[21]`` and ``[22]`` of channels 0 and 1, ``last_sweep[3]``)
     - -0.113 ns, 5 ends (``u_reg_file/mode`` to channel 4's ``target[2]``)
   * - 8 draws
     - 343
     - 3
     - 1 register differs (channel 1's ``delay_state[21]``)
     - not run to the end
   * - 32 draws, then the repair on sign-off's extraction
     - 343
     - 5
     - 6 of 6 items pass
     - see sign-off run 12

Each differing register took a routed net that equals the new net on all states of the first draw but not on a
rare one (a difference found with another draw had the code length at N = 255 and a write command in the register
file's input). Every further draw now has to agree for every sink and every reused net, and a reused net that
differs is barred for the next attempt. On the final layout, 167 further draws (33 to 199) found no difference in
any of the 343 changed sinks.

The first layout's slack at the flow's extraction was +0.375 ns, and sign-off read -0.113 ns on five paths through
new cells of the channels' window cones. Those cells were placed where room was, up to 95 um from their neighbours,
and keep the drive strength of synthesis, so their wires carry 20 to 50 fF with 0.4 to 0.6 ns slews on sign-off's
extraction. Reading the fitted layer parasitics (finding F22) with a 0.2 ns margin in the ECO's own repair made the
flow's figure worse (-0.060 ns) and was dropped. The release now takes a second stage: sign-off's parasitic
extraction of the routed ECO result, then a repair on it that may change only the ECO's own cells and add buffers.

.. code-block:: text

   before, as routed (sign-off's extraction)
     func_slow      -0.085    -0.270      7     0.243     0.000      0
   after, as extracted (the flow's extraction)
     func_slow       0.374     0.000      0     0.276     0.000      0
   7 violations: repair
   cells: 40 added, 12 resized, 0 removed, 63092 held in place
   nets routed again: 102

Layout
------

The functional stage added 2,144 cells (1,948 of the patch, 50 scan delay cells, 7 clock leaf buffers and the
repair's) with none of release 1.3's moved, removed 1,819 gates, and routed 3,210 nets again with 0 violations. The
repair added 40 buffers. The patch script's report is ``runs/eco4/patch.txt``, the timing ``runs/eco4/eco_timing.txt``,
and ``runs/eco4/artvin_chip_eco4_patch.png`` shows the new cells over release 1.3's.

Open: the draws are random states, not a proof. Sign-off's equivalence check is the proof of the result.

Manual correction
-----------------

The interface manual said that after a restart a kept completed map, once taken for sending at the decision edge of
a period P, lets the next map start with P's pass. Release 1.4 does not do that. A restart sets the pass issue back to
pass 0, and every pass issued while the map waits is a repeat, so the issue still stands at pass 0 when the map is
taken. The map engine writes P's pass 0 and then runs pass 0 again in the period after P, so pass j of the next map
comes from period P + 1 + j. No bin is lost or wrong and that map takes one period more. Waits occur only at short
codes, never at N = 1,023, so the map time of the requirements is unchanged. The Restart and Search paragraphs now
state this. The RTL is unchanged, and no bench run checks the pass of the first map after such a restart.

Manual correction: the mixer's image
------------------------------------

The interface manual and the specification said that the delay loop settles on the true fractional delay. With a real
ADC input release 1.4 does not do that, and the manual did not say what the input's image does. The front end
multiplies the real sample by C and -S, so the lanes take the reflection at baseband and also its image at -2 x
``HET_FREQ``. At a quarter turn a sample the image lies at half the sample rate, and with two samples a chip its
correlation with the code half a chip early or late is of the order of the reflection's own, so it unbalances the
early and late magnitudes by an amount that depends on the carrier phase. Near 0 or half a turn the image falls on
the reflection and the two beat. The chip computes what the manual specifies, and the requirements set no figure for
the accuracy of the delay estimate, so the documents change and the RTL does not.

The figures below come from simulations of release 1.4's RTL and a floating-point evaluation of the manual's
discriminator that are not part of the repository. No committed bench run reproduces them.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - N = 1,023, ``HET_FREQ`` = 0x40000000, ``LOOP`` at reset, one clean reflection at 319.6 bins
     - D = 0x28066D (320.2008 bins) in every record after 40 periods, 0.60 bin off
   * - as above, the floating-point discriminator with the real mix and with an ideal complex mix
     - the chip's D within 0.01 bin, and the reflection's delay within 0.003 bin
   * - one reflection of 2,000 counts, N = 127 to 1,023, ``HET_FREQ`` within 0.1/N turn of a quarter or three quarters
     - up to 0.74 bin
   * - as above, 0.1/N to 0.15/N turn away, and farther
     - up to 0.19 bin, and at most 0.11 bin
   * - N = 255, two reflections of 1,500 to 2,500 counts 2 to 5.5 chips apart, noise of +-150, away from 0, a quarter
       and half a turn
     - up to 0.15 bin
   * - N = 255, two reflections at 406.7 and 411.1 bins, ``HET_FREQ`` 1.16 x 10^-4 turn short of a whole turn
     - first map's bin 407 at 0.04 of what an ideal complex mix gives there

The Front end section of the manual now states where the image is large and how far it moves D and F, and the delay
loop step and the loop engine's list in the specification say that D settles on the delay that the discriminator
measures. The release 1.1 runs with a quarter-turn heterodyne refer to the manual's sentence in place of their own
0.2 bin figure.

Artvin-DEI design review
========================

The plan was reviewed against the requirements before design work. Each case below is a fault shown with a concrete failing case. The plan was corrected as the fix column states, and the specification carries the result. R1 to R9 come from the first review, R10 to R14 from a second one, R15 from the electrical check of sign-off run 2, R16 from the change of release 1.1, R17 and R18 from the testbench of release 1.2, R25 to R28 from the faults of the restart and mode-change rules that releases 1.0 to 1.3 share. C1 to C4 come from the review of the compact derivative's plan against its budgets, K1 to K4 from a second reading of that plan, before any of its layout, F20 and F21 from the findings on release 1.3's documents, S1 to S6 from the findings on the speed grade's plan before it was written down, S7 to S11 from an independent reading of that plan against its budgets, before any of its layout, and F22 to F24 from the findings on the compact part. Later changes to the architecture are reviewed the same way and added here.

The test column names runs of the testbench unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The shadow chains shift one lane per cycle and are empty by cycle 9, while the map engine takes one bin every two cycles, so 59 of the 64 bins of a pass are lost. Pacing the chains by the map engine instead moves channel 7's prompt past the 32-cycle loop deadline.
     - high
     - The shadows hold still after the dump. The loop engine reads each channel's early, prompt and late shadows in place through a channel select, and the map engine shifts one chain per bin from cycle 10 to 10 + 16 x ``LANES`` (170 cycles at 10 lanes, within the shortest period of 254).
     - workload, short_code (every bin against the model at N = 1,023 and 127), and an assertion in every run that all NCO writes land by cycle 31
   * - R2
     - The SPI reset is released through a synchronizer on ``spi_sclk``. That clock runs only during transfers, so the first two edges of the first transfer after reset only clock the synchronizer and bits 0 and 1 are lost. With ``spi_cs_n`` through the same synchronizer every transfer loses two bits.
     - high
     - The SPI domain has no synchronizer. Its bit counter and shift register are held while ``rst_n`` is low or ``spi_cs_n`` is high and are released by the falling ``spi_cs_n`` with ``spi_sclk`` low, at least 25 ns before the first rising ``spi_sclk`` edge. Timing bounds ``spi_cs_n`` at 10 ns from its pad to every register and does not relate it to ``spi_sclk``, so the release lies within that lead.
     - reset_chip, reset_spi (a write and a read-back in the first transfer after each), and the 10 ns bound on ``spi_cs_n`` in sign-off timing
   * - R3
     - A write is cleared while it crosses to the core. With the last bit at 0 ns and ``spi_cs_n`` rising at 25 ns, the core takes the word between 22 and 32 ns and in about half the clock phases loads a cleared word. A request toggle reset to 0 also makes a second request.
     - high
     - ``spi_cs_n`` resets only the bit counter and the shift register. The completed command, its data and the request toggle are reset by ``rst_n`` alone and held until the core has taken them.
     - spi_sweep (``spi_cs_n`` rising at the last falling ``spi_sclk`` edge over swept core clock phases, read-back equal to the write and no extra write)
   * - R4
     - The search windows run past the 2,048-word map wherever 8 x ``LANES`` does not divide 2N. At N = 1,023 and 6 lanes the last pass covers bins 2,046 to 2,063, and bins 2,048 to 2,063 land on words 0 to 15 with data two bins off.
     - medium
     - The map engine skips every lane whose bin is 2N or more.
     - workload (a reflection within 17 bins of zero, bins 0 to 17 against the model)
   * - R5
     - A ``sync_in`` restart on the core edge before ``mod_clk`` rises moves the chip changes to 5 ns before the forwarded rising edge, short of the 8 ns required, and the multicycle exception hides it from timing.
     - medium
     - The modulator and every channel restart on one core edge, the first after ``mod_clk`` rises, which is a wait of 0 or 1 cycle.
     - sync (``sync_in`` on both divider phases, with the assertion that ``mod_code`` changes only in the cycle after ``mod_clk`` rises)
   * - R6
     - Discarding only the partial period after ``sync_in`` is not enough. A reflection at bin 1,500 carries the old code for 1,500 of the 2,046 samples of the first full period, so its prompt is about 27% of the true value and the loop update is wrong.
     - medium
     - The first full period after a restart is discarded as well, with no loop update and no map pass.
     - sync (``sync_in`` mid-period while tracking two reflections, one of them far, with phase and delay within the model's tolerance and no slip)
   * - R7
     - A register read at 20 MHz cannot answer in the next bit time. The core's answer arrives 23 to 33 ns after the address is complete, against 26 ns to the first data edge, so ``spi_miso`` is stale or metastable in most phases.
     - medium
     - A read frame has a command byte, one turnaround byte and 32 data bits. The shift register loads the synchronized answer at the last falling edge of the turnaround byte.
     - spi_sweep (reads at 20 MHz over swept clock phases), and reset_chip, reset_spi and reset_soft (a read in the first transfer after each reset)
   * - R8
     - The unit estimates add up to about 46,000 cells at 8 lanes, not 40,000, so the cell area is about 0.95 mm2 and the die about 2.9 mm. The cell limit of 60,000 in the sign-off limits is lax, since the size check allows 1.5 times it.
     - medium
     - The estimate is corrected to 46,000 cells at 8 lanes and 39,000 at 6, a core of 2.05 to 2.15 mm and a die of 2.8 to 2.9 mm. The cell limit stays as a ceiling against swings of synthesis settings. The size target is held by the cell count of each synthesis and the choice of ``LANES``.
     - run record of the first synthesis (runs/), with the count at each ``LANES`` tried and the value chosen
   * - R9
     - The sign-off limits do not bind the 3.5 ns insertion delay, and a tree of 4.0 ns still passes every port budget.
     - medium
     - No limit is added, because the sign-off command measures clock latency at the level's registers and not from the pad. The project's own script measures the insertion delay from the ``adc_clk`` pad at the slow corner and fails above 3.5 ns.
     - the insertion-delay script in make signoff, shown once to fail on a bad input
   * - R10
     - The soft reset and idle-channel gating lose the replicas' alignment with the modulator. A soft reset that ends 700 cycles into a period restarts the replicas from their seed while the transmitted code is 700 half-chips on, and a channel whose clock was gated while idle is offset in the same way.
     - high
     - The end of the soft reset restarts the modulator and every replica together. Idle channels gate only their lanes, and the code generators keep running.
     - reset_soft, track
   * - R11
     - The delay loop settles on a rounding boundary and not on the true fractional delay. The window moves in whole bins and the error is read against the window, so the estimate hovers near a half bin.
     - high
     - The error is the measured window's prompt bin plus the discriminator output, less the current estimate.
     - track (a reflection at a delay of 100.3 bins)
   * - R12
     - A ``sync_in`` restart can overwrite shadows that the loop engine is still reading. A restart in cycle 4 makes channels 4 to 7 read sums of four samples.
     - medium
     - A restart clears the accumulators without loading the shadows.
     - sync
   * - R13
     - Releasing ``rst_n`` during an SPI frame starts the slave in the middle of the frame, and the remaining bits can decode as a write.
     - medium
     - After ``rst_n`` the SPI slave stays in reset until ``spi_cs_n`` has been high for three core cycles.
     - reset_chip
   * - R14
     - The ``res_clk`` edge that carries a record's first nibble is not defined, so a receiver cannot tell how to pair the nibbles into bytes.
     - medium
     - A record starts only in a cycle whose nibble a rising ``res_clk`` edge takes. The interface manual states it under Records and the result port.
     - every run, since the testbench's receiver pairs each rising-edge nibble with the next falling-edge nibble
   * - R15
     - Sign-off run 2's electrical check: the three-state ``spi_miso`` pad drives 10.25 pF, the 10 pF board load and its own 0.25 pF, beyond its delay tables. Every three-state and bidirectional pad of the kit has tables that end at 10 pF.
     - high
     - ``spi_miso`` uses sg13g2_IOPadOut16mA, whose tables reach 15 pF, and is driven low while ``spi_cs_n`` is high. The interface manual states it under SPI, with the three-state buffer a shared MISO line needs on the board. The RTL changes after freeze for this reason.
     - every run (the testbench fails where ``spi_miso`` is not low with ``spi_cs_n`` high), the four-state check of make signoff, and the electrical check of the next sign-off run
   * - R16
     - With one threshold, a tracking channel whose |Pr| lies near ``LOCK_THRESHOLD`` changes its lock bit from one period to the next, every 20.46 us at 1,023 chips, so the ``lock`` pin and ``IRQ_STATUS.LOCK_CHANGE`` chatter and a host that enables that interrupt is interrupted every period.
     - medium
     - Release 1.1 adds ``LOCK_HYSTERESIS`` (0x12), which lowers the threshold at which a locked channel is released. Its reset value of 0 keeps the behaviour of release 1.0. The change is confined to the loop engine's lock decision and the register file, so no separate architecture review was held; the interface manual's table of cases under Lock hysteresis states each case that meets it.
     - release 1.1 runs ``hysteresis`` and ``hysteresis_events``, the ten release 1.0 runs on the patched RTL, the pin comparison of the 1.0 bench on both RTLs (``make eco1-pins``), and sign-off's equivalence check of the ECO's netlist
   * - R17
     - The interface manual let a mode change take effect 32 cycles after the end of a period. The core decides at the mode strobe, which runs six cycles behind the pins with the lanes, at edge E + 38 of the period that starts at epoch E, from the ``CONTROL`` value held by edge E + 37. A testbench probe at N = 127 found that a write whose 40th rising ``spi_sclk`` edge came 29 to 34 cycles after the epoch (taken at E + 32 to E + 37) still changed the mode in that period, where the manual's rule put every write taken after E + 32 in the next one. A write at 35 cycles or later went to the next period.
     - medium
     - No RTL change. The mode, the next windows, the map pass and the loop update all follow the one strobe, so no frame is cut, no record is partial and no period is counted twice. The interface manual states the decision edge, and the ``spi_sclk`` edge that reaches it, under Mode changes, and the testbench predicts every change from it.
     - ``mode_change`` (mode written with the 40th rising ``spi_sclk`` edge 34 and 35 cycles after an epoch, to tracking and to search, and a change written while a frame is queued, made at the first decision edge after ``FRAME_DONE``)
   * - R18
     - The interface manual did not say whether a disabled channel's lock bit is cleared when a restart discards the period. The RTL clears it at the restart that cuts the period short, because the loop engine takes the enables of the ended period at every epoch, restarts included. The release 1.1 model cleared it only at the end of a full period. With channel 1 disabled in a period that ``sync_in`` cut short, the model expected lock bits 07 in the first full period after the restart and the RTL gave 05. With channel 1 enabled again before the restart, the model never cleared the bit and expected the ``lock`` pin high, which the RTL dropped at the restart with ``LOCK_CHANGE`` set.
     - medium
     - The RTL's behaviour is kept, because it follows the rule for a full period and the pin ignores a disabled channel. The interface manual states it in the table under Lock hysteresis, and the model clears the bits of the disabled channels at every restart.
     - ``sync`` (channel 1 disabled in the period that ``sync_in`` cuts short, with the pin and ``LOCK_CHANGE`` still, and enabled again before the restart, with the pin falling and ``LOCK_CHANGE`` set)
   * - R19
     - Release 1.2 left three corners of the manual untested: a mode write that the SPI synchronizer takes one edge late near the decision edge, a mode change held back by a completed map that waits to be sent, and a period stopped by clearing ``CONTROL.RUN`` with a channel disabled.
     - medium
     - Release 1.3's testbench adds one run for each, beside the sign-off bench, which already has the twelve runs that sign-off takes. ``mode_held_by_map`` fails on the release 1.2 and 1.3 RTL and stays in as a listed miss. Read from the map engine's change condition, every release makes the change with ``CONTROL.RUN`` clear only after the frame in progress, and still sends a map already taken for sending. That behaviour meets the requirements, and the interface manual states it as the rule (Mode changes), so the run expects more than the rule gives.
     - ``make bench-eco3-corners``: ``mode_sync_late`` and ``run_stop_disabled`` pass, ``mode_held_by_map`` fails with 3 errors (``STATUS.MODE_PENDING set with CONTROL.RUN clear``) and is listed; the target fails if a listed miss passes or another run fails, seen on both with the list changed
   * - R20
     - The README named a picture and a run record of sign-off run 7 that were never committed.
     - low
     - The README names the files of sign-off run 8, whose record also describes run 7, and CI now checks every path that the documents name.
     - ``make check-doc-paths``, a step of CI: every repository path that the README, the documents, the run records and the tools' notes name exists (142 paths on commit c1889ee); with the README naming sign-off run 7's record again (``tests/cases/doc_path_missing.sed``) it failed on both lines
   * - R21
     - The hand-off read-back limits were raised to the differences that they judge (5 and 8 ps, and 128 ps on the outputs timed to the forwarded clocks), without a cause for ``adc_ovr``'s hold moving between releases 1.1 and 1.2 or for the forwarded-clock outputs.
     - medium
     - Causes found and each limit derived from one. ``adc_ovr``: flat timing of the netlist lacked the antenna diode on the port's path, which the parasitics load and the model's session has; without it flat timing read the hold 3.2 ps worse than the model on both releases (1.3378 and 1.3374 ns flat against 1.3410 and 1.3406 ns), and the 3 and 4 ps were that figure rounded to 1 ps. Every session of the netlist now adds the diodes, and so do the bounded tables, whose ``sync_in`` setup had read 3.2 ps optimistic. Forwarded-clock outputs: flat timing's credit for the shared clock path under the 5% derates, 124 ps on ``mod_code`` and 53 ps on ``res_data`` and ``res_valid`` at the slow corner, which a one-cell model cannot give; the comparison takes flat timing's own credit off. Outputs at 10 pF: an allowance from the model's fewer load points on the pad's own tables. Pessimism at the outputs: the writer's late clock-to-output tables read 3 to 8 ps above the arrivals of its own session at every load point (``irq`` and ``lock`` 8.1 ps at the slow corner, which is their 6.4 to 6.5 ps at the board load), and its early tables and the forwarded clocks' tables up to 5 ps off the same way, while its check tables equal the session's. Each model is now checked against its own session at every table point; the check fails on an optimistic table, and the pessimism that it measures is each port's allowance. Each port is now compared with flat timing by the timer that made its tables (the writer's for the writer's tables, OpenSTA, sign-off's timer, for the bounded tables), so the comparison judges views and model, not two timers; the other timer's flat timing is reported beside it (against OpenSTA the writer's tables read ``spi_miso``'s hold up to 3.2 ps optimistic at the slow corner and 0.9 ps at the fast, from the two timers' delay calculation on the same parasitics). The blanket 10 ps pessimistic limit is gone: the model may read 1 ps off either way beyond its stated allowances. Why the writer's late tables run high is not found.
     - ``make handoff`` read-back on releases 1.1, 1.2 and 1.3, every port within its limit at every corner; with the diodes left out (``tests/cases/model_diodes_dropped.sed``) it failed on ``adc_ovr``'s hold (+3.2 ps), with the credit left out (``model_credit_dropped.sed``) on the six forwarded-clock checks, and on the earlier bounded tables on ``sync_in``; the writer check on releases 1.0 to 1.3 at every corner (hand-off run of 2026-12-22), which failed with the session's outputs timed under the derates (``model_arcs_derated.sed``), and the comparison without the writer's allowance (``model_writer_dropped.sed``), which failed on the outputs' setup
   * - R22
     - Only the slow timing model is read back against flat timing, while hold is a target at the fast corner.
     - medium
     - Every corner's model is compared with flat timing of its own corner, each in a session with only that corner's libraries. At the fast corner, where hold is a target, the largest optimistic hold difference is 0.1 ps.
     - ``make handoff`` read-back of the slow, typical and fast models on releases 1.1, 1.2 and 1.3 (record of sign-off run 9)
   * - R23
     - Boards with an active-low interrupt input need an inverter for ``irq``.
     - low
     - Release 1.3 adds ``IRQ_ENABLE.ACTIVE_LOW`` as a metal-only ECO on release 1.2's spares. The manual states the pin's level in reset, until the bit is set, under the soft reset and in scan shift.
     - ``spi_sweep`` of the release 1.3 bench and ``irq_polarity`` alone (passes on the release 1.3 RTL, fails on release 1.2's), the ECO's frozen check, the pin comparison of the release 1.2 bench on both RTLs (``make eco3-pins``, with irq inverted and bit 7 read back only while the bench has written the bit; fails on an RTL that ignores the bit)
   * - R24
     - The testbench judged the result port from edge 0, but its first ``res_clk`` period ends before the first core edge, at edge -1. Sign-off's gate-level run of the release 1.3 synthesis from a random start (seed 3) failed every run with ``res_valid changed between the two nibbles of a res_clk period`` at edge 0. The receiver counts that period at edge -1, outside the window in which the bench allows a cut, so a start state with ``res_valid`` high before ``rst_n`` acts fails; this is read from the bench, not traced in the netlist. Releases 1.0 to 1.2 passed the same runs from their start states.
     - low
     - The release 1.3 bench allows a cut from edge -1 until four edges after ``rst_n`` rises, as it did from edge 0. The bench of releases 1.0 to 1.2 is left as it was signed off.
     - sign-off's gate-level runs of release 1.3 (every run from three random starts and from all ones)
   * - R25
     - A restart at E + 2 to E + 16 replaces the channel enables while the loop update of the period that ends at E still reads them, so with ``CHANNEL_ENABLE`` written from 0x86 to 0x00 in that period channels 1, 2 and 7 send no record, and with the values swapped they send records from sums never accumulated. The record's lock bit reads the live bit, which the restart clears.
     - high
     - The loop update holds its period's enables from its start, and the lock bit of a channel disabled in the cut period is cleared only after that channel's update and record (release 1.4).
     - ``restart_enables`` (``make bench-eco4-corners``; fails on release 1.3's RTL, ``make bench-eco4-before``)
   * - R26
     - A restart replaces the code length and the taps while the loop update and the map write of the last complete period run. With N changed from 127 to 255 and a restart at E + 4, records carry D of bins 255 and 256 for bins 1 and 2. With N changed from 255 to 127 and a restart 2 to 60 edges after a map's last pass, the map engine's window assertion fails and the frame carries bins never written.
     - high
     - The loop update holds its period's code length, the map write its pass's, and the channels' taps change with the lanes. A completed map survives the restart (release 1.4).
     - ``restart_code_loop`` and ``restart_code_map`` (``make bench-eco4-corners``; both fail on release 1.3's RTL)
   * - R27
     - A restart requested by a register write comes at T + 1, one edge before the manual's T + 2 to T + 5, and a write and a ``sync_in`` rise seen at one edge give two restarts.
     - medium
     - The write's request passes one more register, as ``sync_in`` passes its synchronizer (release 1.4). The bench checks every write's restart against T + 2 to T + 5.
     - ``restart_write_edge`` and ``restart_two_sources`` (``make bench-eco4-corners``; both fail on release 1.3's RTL), and ``reset_spi`` in the sign-off bench
   * - R28
     - A mode change written while searching a short code is never made: at every decision edge a frame is queued or a completed map waits, and when the drain ends the waiting map is swapped in at that edge and its frame starts. ``STATUS.MODE_PENDING`` stays set for more than 78,000 cycles at N = 127.
     - high
     - The change waits only for a frame being queued or a map taken for sending, and discards a map that waits (release 1.4). The interface manual states the rule under Mode changes.
     - ``mode_after_waits`` at N = 127 and 255 (``make bench-eco4-corners``; fails on release 1.3's RTL)
   * - C1
     - The compact part's 75% departs from the specification's 52% at RTL freeze, which no die under 2,858 um meets.
     - medium
     - The released part keeps its 52%. The compact part's section of the specification states the departure as its purpose, and the README reports its utilization against 52% as not met by this part.
     - the compact part's utilization check with its spares, 75.75% against 75 to 76% (passes; fails with a target of 74%), and the README's target table
   * - C2
     - A core of 1,760 um, the die less the released offsets, lies on neither the row nor the site grid.
     - low
     - The core is 58 steps of 30.24 um, the common step of the 3.78 um rows and 0.48 um sites, 1,753.92 um, with the released offsets from the die's edge (specification, Compact derivative, Outline).
     - ``make compact-check-floorplan`` (square core, utilization window round 75%) and the utilization check
   * - C3
     - Maps in east and west columns gain no width for the lanes and turn two maps' pins away from them.
     - medium
     - The bands stay, with the maps in rows of two and corridors of 184.64 um.
     - ``make compact-check-floorplan`` (rows, orientation, flush edges); trials 1 to 4 (run record of the compact floorplans)
   * - C4
     - The static drop does not fall with the core, and the cell density per strap and via stack rises about 1.8 times.
     - medium
     - Every element of the grid is sized again from the current at the LEF's DC limits, and the drop is estimated at no more than 5.7 mV, 0.48% of the typical corner's 1.2 V at which sign-off analyses it. The released grid stays, with 10 um pad straps.
     - sign-off's drop analysis and the supply current check of the compact part (record of sign-off run 10)
   * - K1
     - The plan counted 1.719 mm2 of room, but the rows outside the halos hold 1.609 mm2, and the lane field's 1.061 mm2 of rows must hold about 0.85 mm2 after repair, 80 to 92%, against 42% on the released part. At a density of 0.70 the placer pushes lane logic into the corridors and across the map rows.
     - high
     - The south band is lowered to 87 um, which gives the lane field 176 rows, 1.167 mm2, about 73%, and the density is 0.75. The register file and the SPI slave stay unfenced, because the register file drives every unit. Trial 1 showed the fault as stated: 1,963 cells in the upper corridor and 476 tracks of global routing overflow there. A lower south band and partial blockages over the corridors (trial 2) pushed the front end out and missed by 1.8 ns. Global routing's capacity on the upright layers cured the corridor (trials 3 and 4).
     - trials 1 to 4 at placement and global route (run record of the compact floorplans); the routed design, 0 violations and +0.053 ns after the ECO stage
   * - K2
     - At the 92 um pitch the outer result pads stand 46 and 53 um beyond the result port's fence, and ``adc_clk`` stands under ``u_map3``, east of the lower corridor, so the modulator's fence is clipped to 141 um.
     - medium
     - The modulator's fence spans the whole corridor and is 60 um tall. The result pads' extra wire is left to the result group's 1.0 ns of core routing.
     - the budget check of the compact part at both corners (record of sign-off run 10)
   * - K3
     - The routing estimate averaged the whole core and counted no demand against the corridors, and it took the Metal5 over the SRAMs as free where straps take 27%.
     - medium
     - The estimate is given for the lane field and the corridors, and the trials are judged by region on the congestion report.
     - trials 1 to 4: the overflow of trial 1 lay in the upper corridor, and trial 4 left 2 tracks at its foot
   * - K4
     - The core current was taken as 50 mA, the whole power over 1.2 V, where the core draws 32.7 mA, and the pad strap's row said 5 mA with a factor of 2.
     - low
     - 50 mA is kept as an upper bound, named so, and the pad strap's row carries 10 mA against 6.5 mA measured on the released part.
     - the supply current check of the compact part (record of sign-off run 10)
   * - F20
     - The README had grown to 27 KB.
     - low
     - The README gives the design, one picture, the targets against the results of release 1.3 and the compact part, what is open, building and testing, and the documents. The release history moved to the releases document.
     - ``make check-doc-paths`` over the README and the new document
   * - F21
     - The record of the hand-off models named a machine path of a clone.
     - low
     - It names the clone by its commit. No project file names a machine path.
     - a search of the README, documents and records for absolute paths (none left)
   * - S1
     - A two-cycle SRAM read under a multicycle exception needs a schedule with no access to the macro between the read and its capture. The map engine reads and writes the same map SRAM in alternate cycles, and the FIFO may read in any cycle in which the port frees a slot, so neither schedule has that cycle.
     - high
     - Every read stays one cycle. The SRAMs take their clock from an early branch, a chain of buffers from beside the ``adc_clk`` pad laid after the registers' tree, and each map SRAM's read goes straight into a register of its own (S7). No multicycle exception is used.
     - the grade's timing at both corners in sign-off and the read's slack and skew in the run record of the grade's layout
   * - S2
     - The grade's synthesis at 8 ns with scan flip-flops and the SRAMs fills 52.25% of the released core before any restructured adder, so 52% cannot hold on the released die.
     - medium
     - The outline is fixed at the grade's RTL freeze: a core of 71 steps of 30.24 um, 2,147.04 um, with the released offsets, on a 2,888.24 um die.
     - the grade's utilization check against 52% and ``make grade125-check-floorplan``
   * - S3
     - ``rst_n`` reached the lane flip-flops 7.47 ns after its pad at the trial placement, 0.19 ns inside the 8 ns bound before the reset tree's wires, and release 1.3's single datapath reset register drives about 8,000 flip-flops, so neither the bound nor the release's recovery holds with margin.
     - high
     - The datapath reset leaves 64 reset stages, one a block, channel and lane, each cleared from the pad and released one edge after the synchronizer, as release 1.3's register was, and placed at the centre of its registers. Every register leaves reset at the same edge as in release 1.3.
     - ``make grade125-pins`` (every pin of release 1.4's RTL and the grade's equal in all twelve runs at 8 and 10 ns), the recovery, removal and ``rst_n`` bounds in sign-off timing in both modes
   * - S4
     - At 8 ns each ``res_clk`` edge lies 4 ns from the data transitions, so setup keeps 1 ns before the duty cycle, which at 45 to 55% takes 0.4 ns, and the pads' rise and fall differ.
     - high
     - The constraints state the duty cycle and time both ends with a source latency of the falling edge. The timer takes each pad edge with its own delay. One and two delay cells in front of ``res_clk``'s pad were tried, and each moved its edges past the middle of the window, which is bound by hold at the slow corner, so ``res_clk`` has only a strong driver beside its pad.
     - the result group of the grade's budget check at both corners, and sign-off timing of ``res_data`` and ``res_valid`` on both edges
   * - S5
     - ``irq`` was a term of the register file across the die, and at the trial tree it missed its pad by 0.70 ns.
     - high
     - ``irq`` leaves a register that takes the pin's next value, so that the pin changes in the same cycle. Both status registers are placed beside their pads, and their pads' input slew stays small.
     - ``make grade125-pins``, the register file's equivalence with release 1.3's, and the status group of the grade's budget check
   * - S6
     - The released grid was judged at 10 ns, and the grade draws about 25% more current.
     - medium
     - The grade's own power analysis in sign-off and the project's supply current check judge the same grid at the grade's current.
     - the grade's supply current check (record of the grade's sign-off)
   * - S7
     - The SRAM's early clock cannot come early enough: a chain to the upper maps arrives at about 1.2 to 1.7 ns, and the map read needs its capture 1.52 ns later than the SRAM when the read's route crosses the core to a register shared by two SRAMs on opposite sides.
     - high
     - Each map SRAM's read goes into a register of its own, and the half select follows the registers, so the read's route is short. The chains and the registers' tree are measured per SRAM.
     - the map read's slack at both corners in the run record of the grade's layout and in sign-off timing; ``make grade125-pins``
   * - S8
     - The status pads take 4.28 ns into 10.25 pF at the slow corner, not 3.6 ns, and an early branch puts the status registers outside the port registers' 500 ps window.
     - medium
     - The status registers stay on the registers' tree, beside their pads, and the status row gives the pad 4.6 ns.
     - the status group of the grade's budget check and sign-off's port skew
   * - S9
     - A reset stage behind the synchronizer releases every register one edge later than the interface manual states.
     - medium
     - The stages replace release 1.3's datapath reset register and take its input, so each rises at the same edge as that register did. The core reset stays release 1.3's.
     - ``make grade125-pins``, and a simulation of every stage against release 1.3's register in all runs at 8 and 10 ns (run record of the grade's RTL)
   * - S10
     - The result row's shares add up to more than its 0.3 ns of setup window, the pads' asymmetry is 0.36 to 0.40 ns at the fast corner, and ``res_clk``'s delay stays in shift mode.
     - medium
     - The delay was chosen from the four slacks of both corners and both sides (none beyond the driver), and shift mode is timed with the driver in place. The code row counts the duty cycle. The row's shares bound each part's size, and the margin against flat slack at both corners judges the parts together.
     - the result group of the grade's budget check at both corners, and sign-off timing in shift mode
   * - S11
     - Registering ``lock`` from its own value would move the pin one cycle late.
     - low
     - ``lock`` was already a register in release 1.3 and is only placed beside its pad. ``irq`` takes the next value of its term.
     - ``make grade125-pins``
   * - F22
     - The flow's parasitics read about 12% less capacitance than sign-off's extraction at the slow corner, and 2 ohm a via against sign-off's 20.
     - medium
     - The grade's flow reads layer parasitics fitted to sign-off's extraction of release 1.3's routed layout. The released parts keep the platform's.
     - the run record of the parasitic fit (the 20 worst ends within 43 ps of sign-off's at global route, against 179 ps)
   * - F23
     - The compact part's detailed routing started with 2 tracks of global routing overflow.
     - low
     - The grade starts detailed routing only with no overflow.
     - the grade's global route (run record of the grade's layout)
   * - F24
     - The spare planner's own failure had not been seen on a bad input for releases 1.2 and 1.3.
     - low
     - The planner was run on a start DEF with one gate moved into an SRAM.
     - ``tests/cases/spare_plan_cell_out_of_reach.sed`` (record of the release 1.2 ECO)

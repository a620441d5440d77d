Hand-off models: the writer against its own session, and limits from causes only
=================================================================================

Sign-off run 9's read-back of the timing models allowed up to 10 ps of pessimism for one difference without a cause:
the slow model read ``irq`` and ``lock`` 6.4 to 6.5 ps pessimistic on setup at the board load, and 6 to 10 ps at each
of its own load points. This run finds where that comes from, checks every model against the session that writes it,
and takes the 10 ps limit out.

What was run
------------

On the clone of sign-off run 9 (a clean clone of commit fa5d989, with every layout, sign-off report and check of
that run in place), moved to the commits of this change, whose changes are the hand-off scripts only:

- At commit 291e170, where the layout tool's timer also timed the bounded tables: ``make handoff`` (release 1.3), then
  ``make handoff-1.2``, ``handoff-1.1`` and ``handoff-1.0``, 3 to 4 minutes each. All four passed. The two bad inputs
  ran there, each on release 1.3 and undone afterwards, and ``make handoff`` then passed again.
- At commit 3b8dd64, where the bounded tables are OpenSTA's again (below): the same four targets, about 9 minutes each,
  most of it OpenSTA's timing of the bounded tables. All four passed; the figures below are theirs.

Nothing of sign-off, the layouts or their GDS changed, and at 3b8dd64 no table of the models changed either; only the
read-back gained the writer check and its limits.

How the cause was found
-----------------------

In a session of the layout tool with the routed release 1.3 database, the slow libraries, the model's constraints and
parasitics, and the derates taken off, the latest arrival at ``irq`` after the rising ``adc_clk`` edge was 6.3973,
7.0621, 7.7768, 8.6190 and 9.1208 ns at 0, 3, 7, 12 and 15 pF. The model's late ``cell_rise`` row at zero clock slew
holds 6.40538, 7.07021, 7.78492, 8.62705 and 9.12884: 8.1 ps more at every point. Its falling table is 5.5 ps above
the session's, and its early tables equal the session's earliest arrivals within 1.8 ps. The same session and
OpenSTA's flat timing of the hand-off netlist and parasitics gave the same arrival at ``irq`` (8.6982 ns with the
derates on, at 10 pF). The difference is therefore the writer's: it is in the tables as written, it does not change
with the load, and it is there with the derates on or off in the writing session (a model written without derates had
the same ``irq`` tables; its check tables differed, because the writer puts the derates into the checks). The 6.4 to
6.5 ps at the board load are the 8.1 ps times the late derate of 1.05, less 1.9 ps that the linear interpolation
between the 7 and 12 pF points gains on the pad's curve. What inside the writer adds it is not found.

Two further differences came out on the way:

- The read-back's flat timing ran in OpenSTA, and the model and its bounded tables in the layout tool's timer. On the
  same netlist and parasitics the two timers differ by a few ps a stage: on ``spi_cs_n``'s worst path OpenSTA gives
  ``_050146_`` (sg13g2_a21oi_2) an output slew of 124 ps where the layout tool gives 106, and the next buffer then 7.9
  ps more delay; on ``spi_mosi``'s hold path ``_067017_`` (sg13g2_inv_1) 5.4 ps more delay. The bounded tables had come
  from OpenSTA, the rest of the model from the layout tool.
- At the typical corner ``mod_code``, ``res_data`` and ``res_valid`` read 1.7 to 2.6 ps pessimistic once flat timing
  was the layout tool's. Their capture clocks are the forwarded clocks, whose own tables in the model (``adc_clk``
  falling edge to ``mod_clk`` and ``res_clk``) run high or low in the same way.

What changed
------------

- ``scripts/model_arcs.tcl`` times the model's own session (the layout tool, the routed database) at every point of
  the model's tables: each input's setup and hold requirement against each clock edge, with the derates on and the
  clock uncertainty off, as the check tables hold them; each output's latest and earliest arrival after each clock edge
  at each load point, with the derates off, as the delay tables hold them; and each forwarded clock as data, with its
  generated clock taken off. ``model_ports.py arc-offsets`` sets the tables beside it, fails on a table more than 1 ps
  optimistic or more than 50 ps off, and writes each port's pessimism (the forwarded clocks' counted to the outputs that
  they capture, and output delays times the derate that the top applies). The registers that gate the forwarded clocks
  also reach those outputs; the model's clock arcs leave them out and the chip's clock gating checks judge them, so
  they are counted (four arcs a corner) and not compared.
- Each port is compared with flat timing of the hand-off netlist and parasitics by the timer that made its tables:
  the layout tool's for the writer's tables, OpenSTA for the bounded tables of ``rst_n``, ``sync_in`` and
  ``spi_cs_n``. The other timer's flat timing runs beside it and is reported, not judged
  (``other_timer_minus_flat_ns``). Commit 291e170 had the layout tool time the bounded tables too, so that one timer
  made the whole model; but the layout tool reads ``spi_cs_n``'s setup up to 8.1 ps better than OpenSTA, the timer of
  sign-off, so commit 3b8dd64 went back to OpenSTA's bounded tables, which are never optimistic against sign-off's
  timing.
- The comparison allows as pessimism, port by port, only what the writer check measured, beside the shared clock
  credit, the pad's load axis and 1 ps either way. ``--pessimistic-limit 0.010`` is gone.

Results
-------

Every model of every release and corner passed both the writer check and the comparison, at both commits. Figures in
ps, from commit 3b8dd64 where they differ; "writer" is the largest pessimism that the writer check allowed a port,
the last two columns the range of one timer's flat slack less the other's, reported and not judged.

.. list-table::
   :header-rows: 1

   * - release, corner
     - most optimistic model less flat
     - most pessimistic model less flat
     - writer, setup
     - writer, hold
     - OpenSTA less flat, writer's tables
     - layout tool less OpenSTA, bounded tables
   * - 1.3 slow
     - +0.1 (``spi_cs_n`` setup)
     - -6.5 (``irq`` setup)
     - 8.5 (``irq``)
     - 1.7
     - -3.1 (``spi_miso`` hold) to +1.5 (``spi_mosi`` hold)
     - +8.1 (``spi_cs_n`` setup)
   * - 1.3 typical
     - 0.0
     - -2.6 (``mod_code`` setup)
     - 5.2 (``mod_code``)
     - 5.0
     - -2.3 to +1.2
     - +5.9
   * - 1.3 fast
     - 0.0
     - -2.4 (``mod_code`` setup)
     - 4.2
     - 2.1
     - -0.9 (``lock`` setup) to +0.7
     - +3.2
   * - 1.2 slow, typical, fast
     - +0.1, 0.0, +0.1
     - -6.5, -2.7, -2.4
     - 8.5, 5.2, 4.2
     - 1.7, 5.0, 2.1
     - -3.2 to +1.5, -2.3 to +1.2, -0.9 to +0.7
     - +8.1, +5.9, +3.2
   * - 1.1 slow, typical, fast
     - +0.1, 0.0, 0.0
     - -6.5, -2.7, -2.4
     - 8.5, 5.2, 4.2
     - 1.7, 5.0, 2.1
     - -3.2 to +1.5, -2.4 to +1.3, -0.9 to +0.7
     - +8.1, +5.9, +3.2
   * - 1.0 slow, typical, fast
     - +0.1, +0.1, 0.0
     - -6.5, -2.7, -2.4
     - 8.5, 5.2, 4.2
     - 1.7, 5.0, 2.1
     - -3.2 to +2.5, -2.3 to +1.3, -1.0 to +1.4
     - +7.0, +5.2, +3.0

The check tables of every input equal the session's requirements to 0.01 ps at every corner. The bounded inputs read
as OpenSTA's flat timing within 0.1 ps in every release; the layout tool reads them up to 8.1 ps better (``spi_cs_n``'s
setup, slow corner). OpenSTA reads ``spi_miso``'s hold up to 3.2 ps worse than the model (0.9 ps at the fast corner),
``spi_mosi``'s hold up to 2.5 ps better, and every other check within 1.4 ps.

``runs/handoff-models/`` holds the comparison tables of releases 1.2 and 1.3 at each corner
(``model_vs_flat_RELEASE_CORNER.tsv``, copied from ``build/handoff/readback`` and ``build/handoff-1.2/readback``) and
release 1.3's writer tables (``writer_1.3_CORNER.tsv``, from ``build/handoff/work/model``). Those of sign-off run 9
(``runs/signoff-9/``) are the comparison before this change, with OpenSTA as flat timing.

Bad inputs
----------

- ``tests/cases/model_arcs_derated.sed`` on ``scripts/model_arcs.tcl`` (outputs timed with the derates on): ``make
  handoff`` failed in the writer check of the slow corner, on every output table (``irq``'s late table read 0.33 to
  0.43 ns optimistic against the derated session).
- ``tests/cases/model_writer_dropped.sed`` on ``tools/handoff.mk`` (the comparison without the writer's allowance):
  ``make handoff`` failed on the setup of ``irq`` and ``lock`` (-6.5 ps against 3.0), ``mod_code`` (-4.4 against 1.0),
  ``res_data`` and ``res_valid`` (-4.3 against 1.0).

Open
----

- Why the writer's late clock-to-output tables run 3 to 8 ps above its session is not found. The read-back measures it
  and allows it as pessimism, which hides no miss at the top.
- Against OpenSTA's flat timing, the timer of sign-off, the writer's tables read ``spi_miso``'s hold up to 3.2 ps
  optimistic (0.9 ps at the fast corner, where hold is a target, with 27 ns of slack). This is reported, not judged,
  and the integration notes state it.

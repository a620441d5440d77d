Sign-off run 12: release 1.4, and the compact part and speed grade on release 1.4
=================================================================================

Run 12 ran ``make SIGNOFF_RECORD=1 signoff-1.4``, ``signoff-compact`` and ``signoff-grade125`` on the work tree
(``signoff run --record``, without the release bars), three side by side, after the layouts of release 1.4's ECO,
the compact part and the speed grade were built again on release 1.4's sources. It wrote their figures to
``runs/signoff.csv``. Releases 1.0 to 1.3 were rebuilt by ``make eco3-gds`` on this machine with final DEFs byte for
byte those of sign-off run 10 (cdd2263fa11b..., 446fa784ae46..., c86602ec5e99..., 09818af20610...) and were not
signed off again in this run.

.. list-table::
   :header-rows: 1

   * - part
     - verdict
     - setup, hold (ns)
     - IR drop
     - power (mW)
     - own checks
   * - release 1.4 (``artvin_chip_eco4``)
     - SIGNOFF PASS, 30 checks
     - +0.053, +0.082
     - 0.27% (3.19 mV)
     - 60.5
     - 6 of 6
   * - compact part
     - SIGNOFF PASS, 29 checks
     - +0.223, +0.080
     - 0.29% (3.42 mV)
     - 60.5
     - 6 of 6
   * - speed grade (``artvin_chip_125``)
     - SIGNOFF OPEN, 25 passed; open: bench, coverage, mutants, gatesim
     - +0.092, +0.092
     - 0.31% (3.70 mV)
     - 76.5
     - 5 of 6, board budget split failed

Release 1.4's frozen comparison passed 7 of 7 items, its goals 7 of 7, its equivalence 6 of 6, its bench 16 of 16 and
its gate-level runs 24 of 24. Its own checks read scan chains of 2,098, 2,094, 2,116 and 2,085 cycles, insertion
2.443 ns, utilization 51.86% at synthesis, and 14.3% of the DC current limit. The verdicts and figures of each part
are in ``runs/signoff-12/``, with a picture of each routed layout.

Before these runs
-----------------

The first runs of the three layouts failed, and each failure led to a change:

- Release 1.4, equivalence: 4 registers' next states differed from the synthesis, from reused nets that the patch
  script had judged equal on one draw of random states. The script now compares on 32 draws (run record of
  release 1.4).
- Release 1.4, setup: -0.113 ns on five paths through the ECO's new cells, whose wires sign-off read slower than the
  flow's extraction. A repair stage on sign-off's own extraction of the routed ECO now follows the ECO.
- Compact part, setup: -0.234 ns from ``u_front_end/centred[12]`` to ``product_q[22]``, a flip-flop and an inverter
  of drive 1 each into 155 to 164 fF, where the flow's final extraction read +0.112 ns. Its ECO stage now repairs
  against sign-off's extraction of the routed design (``ECO_SIGNOFF``), which it read at -0.235 ns and left at
  +0.444 ns on the flow's extraction, and sign-off then read +0.223 ns.
- Speed grade, setup: -0.030 ns on the loop engine's CORDIC path from ``select_prompt_q[14]``, where the flow read
  +0.062 ns. The same ECO stage on sign-off's extraction read -0.195 ns before its repair, and sign-off then read
  +0.092 ns.

The speed grade
---------------

The open items are those of ``signoff/pending``: release 1.4's testbench fails ``reset_chip``, ``reset_soft`` and
``hysteresis_events`` at 8 ns on release 1.4's RTL too, in its own schedule checks, which leaves coverage, mutants
and the gate-level runs of those three runs open. ``make grade125-pins`` gave every pin of release 1.4's RTL and the
grade's equal in all twelve runs at 8 and 10 ns.

The four-state check passed on the grade's RTL and netlist. In run 11 it had failed on the RTL with ``irq`` unknown
in all 800 samples. The check held ``rst_n`` low from time zero, so the simulator saw no falling edge, and the SPI
domain's flip-flops, which have an asynchronous reset and no clock in the check, stayed unknown. The grade's
register file loads the next ``irq`` through a conditional operator, which passes that unknown, while release 1.3's
loads it under an if, which the simulator takes as false. The check now drives ``rst_n`` high for 1 ns and then low,
as at power-up, which also resets every flip-flop of the chip in silicon.

The board budget check failed with 17 parts beyond their shares, while every group met its board figure and the
split agreed with flat slack within 1 ps:

.. code-block:: text

   ADC input slow setup: core routing 2.728 ns at adc_data[0], share 2.50 ns
   code output slow hold: clock insertion -1.295 ns at mod_code, share 1.00 ns
   result output slow hold: clock insertion -1.313 ns at res_data[0], share 1.00 ns
   SPI input slow setup: core routing 3.451 ns at spi_mosi, share 1.50 ns
   scan input slow setup: core routing 2.779 ns at scan_in[2], share 2.50 ns
   FAIL board budgets: 17 problems

The shares stay as the specification set them before the layout, and the miss is listed in ``signoff/pending``.
The cause of spi_mosi's 3.45 ns of core routing (1.19 ns in run 11) was not traced.

Hand-off
--------

``make handoff`` built release 1.4's views from this run and read each back: every timing model within its limits
against flat timing at the three corners (38 ports each), the pad list of 80 positions, and timing reports with a
worst slack of 0.053 ns. ``make handoff-grade125`` failed its read-back of the grade's slow model:

.. code-block:: text

   FAIL arcs: mod_clk adc_clk fall fall 0.0: the model's setup reads -0.38000 ns pessimistic against its session,
     outside -0.001 to 0.05 ns
   FAIL arcs: mod_clk adc_clk fall rise 0.0: the model's hold reads -0.41939 ns pessimistic against its session,
     outside -0.001 to 0.05 ns

All 20 failures are checks on ``mod_clk`` against the falling ``adc_clk`` edge, and they lie near the 0.4 ns of
source latency that the grade's constraints put on that edge for the duty cycle, which the released part's
constraints do not have. The cause was not traced further.

Not run here: the release bars (see sign-off run 13) and releases 1.0 to 1.3's sign-off.

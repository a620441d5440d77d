Sign-off run 11: the speed grade, and releases 1.0 to 1.3 and the compact part again
======================================================================================

The speed grade ``artvin_chip_125`` ran ``make signoff-grade125 SIGNOFF_RECORD=1`` on the development build of commit
20e8783, a first run of a new configuration without the release bars, which wrote its figures into
``runs/signoff.csv``. Beside it, a clean clone of commit c5d6817 ran the sign-off of the released parts with the
release bars. Those parts' inputs did not change between the two commits.

Released parts
--------------

Release 1.0 and the compact part gave SIGNOFF PASS with the release bars (30 checks each, 3,831 s and 3,732 s with
three sign-offs side by side), and the project's six own checks passed on each (``runs/signoff-11/releases.txt``).
Their final DEFs are byte for byte those of sign-off run 10 (cdd2263fa11b... and 8291532d3e85...). Releases 1.1 and
1.2 started at 11:05 and release 1.3 at 11:25, each by its own make target after the clone's make was stopped to keep
three sign-offs side by side; none had ended when this record was written, so their verdicts in this run are not
claimed here.

Speed grade
-----------

The verdict was SIGNOFF FAIL: 25 checks passed, among them slack (42 of 42, setup +0.048 ns and hold +0.028 ns at
their worst), clocks, corners, electrical, equivalence of the routed netlist with the grade's synthesis, crossings,
grid, IR drop, power (77.3 mW), DRC and LVS (``runs/signoff-11/signoff_125.txt``). Bench, coverage and mutants are
open, and gatesim failed, all on the three runs of the locked testbench that fail at 8 ns on release 1.3's own RTL as
well (``signoff/pending``; RTL record of the grade). The gatesim rows were added to the pending list after this run.

Own checks (``runs/signoff-11/checks_125.txt``): scan shift passed (four chains of 2,140 and 2,141 cycles), insertion
passed (2.548 ns at the divider against 3.5 ns), utilization passed (51.09% at synthesis against 52%) and supply
current passed (13.8% of the DC limit). Two failed:

- Four-state outputs after reset: on the grade's RTL, ``irq`` stays unknown after reset in the check's bench (800 of
  800 samples). The register behind the pin, ``irq_pin``, takes the next value of the status, enable and polarity
  registers, and the check's bench leaves one of its inputs unknown after reset; the cause was not traced further
  in this run. The pin comparison with release 1.3 under the project's testbench found no difference.
- Board budgets: 8 problems, each a part over its share on the hold side at the slow corner (for example the result
  group's clock insertion at -1.29 ns against a share of 1.0 ns, ``runs/signoff-11/budget_125.txt``). Flat timing of
  the same ports passes in sign-off. The table's hold-side shares were written for setup and do not fit the grade's
  split.

Not run in this session: the grade's hand-off views (``make handoff-grade125``), ``make ci`` on a clean clone, and
one ``make signoff`` of all six parts together.

Partition timing views against their own sign-off
==================================================

The top times its partitions by their timing views. In release 1.0 the combiner's view asked the top for a
minimum period about 10 ps above what the combiner's own sign-off reads, and the second ECO round of the
940 ps revision spent 1,214 threshold swaps to bring that view under 940 ps. This record gives the cause,
the fix and every view's figures before and after.

How a view is compared
----------------------

``make view-check`` (checks/view_check.py, own check of both revisions since commit dc9e667) times each
partition twice in OpenROAD, at SS and at FF, in functional mode with the partition's own SDC:

- the partition itself, from its final netlist and the parasitics of its sign-off run,
- its view alone in a top of its own whose ports carry the partition's names.

Both sides see the same outside: port delays count from the clock's edge at the port, and every input has a
set transition (20 ps, the clock 40 ps) instead of sign-off's driving cell. For every input and output port
the check sets the worst setup and hold slack of the view beside the partition's, and the view's minimum
period beside the period less the partition's worst path between its own registers, SRAMs and clock gates
included. A view more optimistic than the partition by more than 0.5 ps, the tables' interpolation, fails
the check. A view more than 2 ps pessimistic misses the aim and is listed.

The driving cell is left out because sign-off's driver on the clock port loads the port's wire, where the
view has a lumped pin capacitance: that alone moved every port path by 2 to 3 ps, one way for inputs and
the other for outputs, while the view itself agreed with the partition within 0.7 ps. A view with its
minimum period planted 13 ps low failed the check (``VIEW CHECK FAIL: the view is optimistic at 1
paths, such as SS minimum period: view 930.00 ps against 943.11 ps``).

Cause
-----

The views were written by the layout tool from its own extraction. From the same rules file that
extraction gives about 9% more wire capacitance than sign-off's (0.558 against 0.383 fF on one short net of
the combiner). Output arcs came out up to 15 ps slow, and the minimum period 7 to 10 ps high. The rest of
what was suspected was measured and cleared:

- Clock uncertainty is not counted twice: the view's setup and hold arcs leave it out (writing with 3 ps
  more moved only the minimum period, by 3 ps), and the minimum period includes it, as it must.
- Derates are not applied twice. With the derates taken out of the writer's session the input arcs moved
  18 ps optimistic, so the writer applies them as sign-off does.
- The mode makes no difference to the minimum period or the arcs measured here: views written in
  functional mode equal those written with the test controls free to 0.01 ps.
- The ports' driving cell was already left out of the views (release 1.0).

Fix
---

Each revision's timing views (views-980, views-940) now read the SPEF of the open extractor, which runs
with the platform's rules and cut resistances as sign-off does. On the base combiner its SPEF equals
sign-off's net for net. The layout tool still writes the views. OpenROAD's own model writer was tried on
the same SPEF and gave port arcs 2 to 26 ps optimistic, so it was not taken. The top's layout views (views/)
stay as release 1.0 wrote them, so that the frozen top rebuilds unchanged. The top's sign-off in both
revisions, its ECO round and the hand-off read the timing views.

Figures
-------

Minimum period in ps, the partition's own against its view's. The view pessimism ranges over all port paths
(positive is pessimistic). Before: release 1.0's views; after: release 1.1's. Each row is one run of the
check on 2026-12-21 against slack-only sign-off runs of the same layouts (the 940 ps combiner after: its
one round of release 1.1).

.. list-table::
   :header-rows: 1

   * - partition, revision
     - corner
     - own minimum period
     - view before
     - view after
     - port paths before
     - port paths after
   * - prach_combiner, 980
     - SS
     - 943.11
     - 953.12 (+10.01)
     - 944.51 (+1.40)
     - -3.84 to +8.87 setup, -7.16 to +6.88 hold
     - -0.09 to +0.57 setup, -0.17 to +5.63 hold
   * - prach_combiner, 980
     - FF
     - 513.88
     - 517.45 (+3.57)
     - 514.19 (+0.31)
     - -3.12 to +3.97 setup, -3.12 to +3.28 hold
     - +0.01 to +0.41 setup, -0.03 to +2.58 hold
   * - prach_combiner, 940
     - SS
     - 890.35 before, 933.17 after
     - 900.56 (+10.21)
     - 934.47 (+1.30)
     - -3.72 to +7.97 setup, -6.33 to +6.56 hold
     - -0.09 to +0.57 setup, -0.17 to +5.63 hold
   * - prach_combiner, 940
     - FF
     - 497.50 before, 513.88 after
     - 502.75 (+5.25)
     - 514.19 (+0.31)
     - -3.01 to +3.73 setup, -2.86 to +3.28 hold
     - +0.01 to +0.41 setup, -0.03 to +2.58 hold
   * - prach_slice, 980 and 940
     - SS
     - 927.56
     - 934.68 (+7.12)
     - 928.13 (+0.57)
     - -3.61 to +7.31 setup, -3.72 to +3.42 hold
     - -0.10 to +0.35 setup, -0.12 to +0.36 hold
   * - prach_slice, 980 and 940
     - FF
     - 510.11
     - 518.65 (+8.54)
     - 516.91 (+6.80)
     - -2.62 to +2.77 setup, -2.03 to +2.33 hold
     - -0.10 to +0.37 setup, -0.11 to +0.09 hold

The combiner's 940 ps layouts differ (release 1.0's second round against release 1.1's first), so its own
figures differ too. The slice takes no round, so its 940 ps views are its 980 ps views at another period.

The 1.0 views were optimistic at some ports by up to 7.2 ps (the combiner's hold arcs at SS) besides their
pessimism elsewhere. Flat timing across the hierarchy, the cross-check, passed in 1.0 with +7.8 ps of hold
at 980 ps and +2.1 ps at 940 ps, so no real miss was hidden.

What misses the aim
-------------------

- The combiner's hold arcs on the gather inputs' valid bits (gather0 to gather3_rsp_valid, and two more)
  read up to 5.6 ps pessimistic at SS and 2.6 ps at FF. A view written in functional mode gives the same,
  so the cause is in the model writer. Each valid bit reaches many response_data registers through one
  buffer (on gather1_rsp_valid the worst hold path ends at response_data[83]). We take the cause to be
  that one arc stands for all of these paths and may take the fastest data and the latest clock from
  different registers; this is not confirmed. No setting of the model writer that we tried changes it, and the margin stands.
- The slice's minimum period at FF reads 6.8 ps above its own. The layout tool's own minimum-period report
  on the same session gives 486.28 ps without uncertainty, within 1.2 ps of the partition's, so the writer
  adds the rest; we did not find where. The fast corner's minimum period binds nothing at 940 or 980 ps.

Both are pessimistic. Flat timing stays the cross-check of every level's hold and setup.

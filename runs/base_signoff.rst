Base sign-off at 980 ps
=======================

We emptied the build folder and rebuilt every level from the committed files: the partitions at commit
e01c025 (their flow has not changed since), the top at 2ff9ac5 after the congestion work (run
top_congestion). Each level then had one whole sign-off run with --record, one at a time, and the own
checks ran on the kept results (``make checks``). The flow used 8 threads a level, partitions side by
side.

The runs were made level by level with make's own targets (``make signoff-LEVEL``, ``make checks``) in one
work tree whose build folder started empty, not as one uninterrupted ``make signoff`` from a fresh clone,
which would have taken the session's last hours. No committed file that these runs read changed after them,
except signoff/pending, whose rows the top's first run asked us to remove. The top's second run
overlapped the 940 ps revision's partition runs.

Later, one uninterrupted ``make signoff`` under the release bars from a fresh clone of commit dc67323 gave
the same verdicts and figures at every level (runs/release.rst).

Verdicts
--------

::

    SIGNOFF PASS prach_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS prach_combiner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prach_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    OWN CHECKS PASS

The top's first whole run (commit 2ff9ac5) caught all four planted faults, among them the two that failed
before any fault in the last session and the new bump entry, and failed only on the two pending rows that
no longer had a miss under them ("nothing fails under the pending row ...: remove the row"). We removed
them (commit 93f1e56) and ran the top whole again on the same layout; that second run gave the verdict
above, and its figures equal the first's. The own checks ran on the kept results of these runs.

Checks that had nothing to judge:

- antenna: the kit has no antenna rules,
- frozen: the base freezes nothing; only the ECO revision has a [frozen] table,
- rebuilt: no committed view is compared with a built one,
- levels (partitions): a partition holds no hardened block of its own,
- faults (combiner): its configuration plants no fault of its own; the own checks' faults stand in the
  slice's and the top's,
- record: with --record the run writes runs/signoff.csv rather than comparing with it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - prach_slice
     - prach_combiner
     - prach_top
   * - setup SS (ps)
     - +38.8
     - +15.8
     - +39.3
   * - hold FF (ps)
     - +3.7
     - +7.7
     - +11.0
   * - utilization
     - 49.08%
     - 51.21%
     - 78.77% (macros included, no limit)
   * - placed instances (sign-off count)
     - 24,002
     - 32,697
     - 18,986
   * - static IR drop
     - 0.45%
     - 0.26%
     - 1.52%
   * - clock slew (ps, limit 60)
     - 30.4
     - 30.1
     - 36.1
   * - port skew of clk (ps)
     - 10.2 (limit 49)
     - 18.8 (limit 49)
     - 21.4 (limit 49)
   * - power (mW, FF, estimate)
     - 31.9
     - 22.6
     - 158.5 (whole block)
   * - DRC and router violations
     - 0
     - 0
     - 0

Flat timing across the levels (``make flat-timing``, every level's netlist and parasitics from its whole
run): setup +35.7 ps and hold +21.2 ps at SS, setup +276 ps and hold +7.8 ps at FF in func mode, against the
top's own +39.3 and +11.0 ps on the partitions' views. The level sums give VDD 1.97% (top 1.52% and slice
0.45%) and VSS 1.62% of 3%.

Unannotated drivers
-------------------

Flat timing lists every driver that no SPEF covers (build/checks/flat/MODE_CORNER.unannotated.tsv), with
its class and whether a timed path runs through it. All 205 fall in three classes, and none carries a
timed path:

- 188 unused outputs: 182 carry outputs (CON) of full adders whose sum alone is used, and 6 leaf-level
  clock buffers of the top's tree (clkbuf_10_0 to clkbuf_10_5) that drive nothing,
- 12 unread inputs: the AHB address, size, transfer and write-data bits listed under [[allow]],
- 5 tie cells: one TIELO in each slice and one in the top.

The check fails when an unannotated driver carries a timed path. The fault entry of the top that plants
an empty SPEF fails the check earlier, so a second entry (combiner_net_unannotated,
tests/faults/unannotated_timed_net.py) removes the parasitics of one register-driven net of the combiner
at both corners and leaves every file whole. Run by hand on copies of the 980 ps results of the
partitions' and top's slack-only sign-off runs of release 1.1's work (the combiner's net was
u_gather.request_address[0]), flat timing listed 206 unannotated drivers and failed on that branch alone::

    unannotated drivers by class: other 1, tie 5, unread_input 12, unused_output 188
    FLAT TIMING FAIL: 4 unannotated drivers carry timed paths, such as u_combiner/u_gather.request_address\[0\]$_DFFE_PP_/QN (func SS), ...

The same copies without the plant gave FLAT TIMING PASS with 205 drivers. The top's whole run plants it
again under its faults check.

The six clock buffers with no load cost area and a little leakage and are left in place. The top's tree
left them behind, and removing them would change the tree that the ECO keeps frozen.

Thin margins
------------

.. list-table::
   :header-rows: 1

   * - margin
     - last session
     - this run
     - what changed or why it stands
   * - slice hold (FF)
     - +2.3 ps, a scan link
     - +3.7 ps, the tone bus input tone_data[13]
     - the slice repairs hold to 15 ps instead of 10 (81 more placed instances). The tone bus's input
       registers are clocked after the mean arrival that the port budget counts from, and their margin
       shrank between the repair and the routed clock. A repair after routing would need a stage that
       the flow lacks, so the margin stands; the ECO keeps it (+3.7 ps at 940 ps).
   * - flat hold (FF)
     - +7.9 ps
     - +7.8 ps
     - set by the same kind of input paths inside the partitions
   * - top clock slew (limit 60 ps)
     - 57 ps
     - 36.1 ps
     - the clock gates keep their sites while the tree is built, and the stages stand under their pins
   * - top port skew of clk (limit 49 ps)
     - 39.3 ps
     - 21.4 ps
     - the same placement and tree changes

RTL freeze 5
============

Freeze 5 (546035c) mends three faults of freeze 4: the block stayed out of step after some stream errors,
a strong preamble on the last delay of the last zone gave no report when it tied with the delay after the
zones, and CORE_STATUS read 0 for up to four hclk cycles after hresetn rose. Each has a test of the
project's own that fails on freeze 4 (7f1c093's rtl/) and passes on freeze 5. The benches ran in
Verilator, and the reset bench also in the four-state simulator as `make reset-bench` runs it. The release
run of freeze 5 is in the release record.

Stream recovery
---------------

Freeze 4 started an occasion on any four loaded streams, took its number from port 0, and dropped a stream
only when it was a stream 0 one number behind the stream 0 of two other slices. A slice that was ahead at a
start, two occasions behind, or held a leftover stream that was not a stream 0 ran as loaded, and nothing
ended the disorder. We replaced the start rule with one that follows the expected number (interface,
Spectrum ports; plan, Control). The sequencer keeps the number that the next occasion should have, picks a
target (that number if a slice holds a stream 0 of it, else the next), drops every stream that is not a
stream 0 or lies behind the target, and starts once each slice holds a stream 0 of the target or of the
number after it. A slice one occasion ahead then sits out the whole occasion, since the sit-out test now
covers stream 0 as well.

The stream bench takes seven new runs, each with the first occasion that must be in step and the exact
SHORT_COUNT and MIXED_COUNT that the interface gives. Occasions from that one on are checked bit-exactly
against the model, and any occasion between the hit occasion and that one must close with one end report
of its own number and root count, and must not match the model.

.. list-table::
   :header-rows: 1

   * - run
     - error in the hit occasion
     - in step at
     - CORE_STATUS
     - freeze 4
   * - port1_lost
     - fft1 sends all four streams short (463, 822, 820, 724 beats)
     - the next occasion
     - 00140406
     - stalls after 5 end reports
   * - ports23_lost
     - the same on fft2 and fft3
     - the next occasion
     - 00140806
     - stalls after 5 end reports
   * - ports03_lost
     - the same on fft0 and fft3 (detection set)
     - the next occasion
     - 00140806
     - stalls; the hit occasion closes as number 2
   * - ports013_excess3
     - a fifth stream on fft0, fft1 and fft3
     - the next occasion
     - 00110006
     - the next occasion differs in 281 of 281 reports
   * - port1_ahead2
     - fft1's stream 2 numbered k+1
     - the second occasion
     - 001A0006
     - the second occasion differs in 281 of 281 reports
   * - port0_ahead0
     - fft0's stream 0 numbered k+1
     - the second occasion
     - 001E0006
     - the hit occasion closes as number k+1
   * - port3_behind2
     - fft3's stream 2 numbered k+3
     - the next occasion
     - 00140006
     - the next occasion differs in 281 of 281 reports

All seven fail on freeze 4 and pass on freeze 5, and the nine earlier runs pass on both. Each run takes 2 to
4 s. The checks were each seen to fail once on a copy of the bench with a wrong figure: MIXED 5 for
port1_lost (``CORE_STATUS 00140406 ... expected 00150406``), an in-step occasion one too early for
port1_ahead2 and one too late for port3_behind2, and an end report's number flipped for port0_ahead0.

ports013_excess3 first expected MIXED 3, reading the interface's "one stream at a time" as one drop for
each port. The RTL drops the three stale streams in one skipped pass and counts it once, as the plan
describes, so we changed the interface's text and the run's figure to 1. The same cases at LANES = 1 were
not run.

The released bench's ahb run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The released bench (locked) fails its ahb run on freeze 5. That run sends two excess streams, numbered as
the block's fourth occasion, on fft1 before its third occasion, and two streams fewer on fft1 in its sixth.
It stops every source after the sixth occasion and wants six end reports, so it passes only while fft1 runs
two streams late to the end, as freeze 4 let it. Freeze 5 sits fft1 out of the third occasion and drops its
late streams before the fifth, so the sixth occasion waits at stream 2 for fft1 streams that never come. A
probe in a copy of the bench showed every source at its stop, the sequencer waiting at stream 2, slice 1
with no stream loaded and CORE_STATUS 0x001EFF05 (five occasions closed) when the watchdog fired::

    ERROR ahb cycle 166657: watchdog: no beat or report taken for 50164 cycles (ports ready 0010, rpt_valid 0)

No rule that brings fft1 back in step by the second whole occasion after the excess streams can close that
sixth occasion, because fft1 then has only two streams for it. The run stays in and is listed in
signoff/pending for the bench, the gate-level runs, coverage (which needs every run to pass, so no line or
branch figure is measured) and mutants (which need every run to pass with no mutant on), at every level.
The gate check (`make gate-check`) runs it with the checkers bound and accepts it only when the watchdog
line is its one error; it was seen to fail when the listed line does not match.

Tie after the last zone
-----------------------

Freeze 4 made the test at a zone's last delay strict, so that a tie between two zones gives one report. After
the last zone the delay ZONES * NCS lies in no zone when ZONES * NCS < 839, and the strict test then lost the
preamble. The test is now strict only where that delay lies in a zone (every zone but the last, and the
last with ZONES * NCS = 839, which the legal range allows only as one zone of 839 delays). Plan, model and
RTL changed together. Case last_zone_tie of the cases bench (seed 9: NCS 13, 12 zones, three roots 79, 760
and 117, root 0's preamble on delay 155 with paired metrics 0xB485 at delays 155 and 156) reports preamble
11 at timing 12 on freeze 5. On freeze 4 it sends the other two roots' detections and an end report of two
detections:

.. code-block:: text

   ERROR last_zone_tie cycle 126951: report 0 expected 40580c00b485b473 (detection occasion 0 root 0
   preamble 11 doppler 0 timing 12 metric b485 second b473) seen 42840500a749a747 (detection occasion 0
   root 1 ...)

edge_tie and floor still pass, and the other cases' files are unchanged. In the model a tie of this kind
showed in about 5% of noise-free preambles placed on that delay with these roots, more often than the
issue's estimate.

CORE_STATUS after hresetn
-------------------------

The hclk copy of the core's status word was cleared by hresetn and came back only with the status loop's
next round. It is now cleared only while the taken flag is low, so rst_n still clears it and hresetn leaves
it alone. The reset bench's run status_after_hresetn waits for two occasions, then pulses hresetn for 1, 2
and 3 hclk edges (48 pulses, rises spread over 7 or 8 tenths of the clk period) and reads CORE_STATUS 12
times back to back from the first hclk cycle after each rise. Freeze 4 read 0 after all 48 pulses, the
latest wrong read in hclk cycle 4; freeze 5 read the core's word every time, in Verilator and in the
four-state simulator. Every other reset bench run passes on freeze 5 (27 s for 21 runs in the simulator).
Three wrong inputs (an expected word one higher, a phase spread that no run can meet, and a delay that lets
an end report arrive inside the reads) each failed the run.

.. code-block:: text

   ERROR status_after_hresetn cycle 11446: hresetn of 1 edges rising at 0.92 of a clk period after
   2 occasions: read 1, address phase in hclk cycle 1 after the rise: CORE_STATUS 00000000 (occasions 0
   short 0 long 0 mixed 0 aligned 0), expected 00100002

Top sign-off at freeze 5
------------------------

The first release run of freeze 5 (release50b, dd12824, the release record) failed both tops on clocks
alone: port skew of clk 64.3 ps at SS against 49 (80 of 404 port registers over), with the fft2 port stage
64 ps early and the fft1 stage up to 46 ps late. Every partition and every other check of the tops behaved
as the listed items say. The flow's balance had ended its passes 19.4 ps off the mean, so the question was
why sign-off saw 64 ps.

A timer session on the written clock-tree database, with the flow's RC settings and its constraints, found
the fft2 stage 60 ps early there already, so routing did not cause it. Two faults in the balance did:

- It found the port registers by the timer's names and looked each up in the database, which escapes
  the brackets of bus names (``skid_data\[0\]``). Every bus register was dropped without a word, and only
  the scalar-named ones were balanced. Matched through the timer's own mapping, the port search also
  reached every register through scan_en, test_mode and rst_n (2,231 registers). Without those inputs it
  finds exactly sign-off's 404 port registers.
- It ran before the clock gate resize and the stage's timing repair, which moved the port registers by up
  to 40 ps after it.

Trials on release50b's partitions, each routed and checked with sign-off's ``--only
parasitics,slack,clocks,electrical,routing`` at 980 ps:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - port skew at SS
     - other result
   * - t1
     - a second balance after global routing, on its parasitics
     - 65.7 ps
     - setup -58.3 ps and hold -78.6 ps on paths that the late change moved, dropped
   * - (none)
     - the clock wires estimated as M6, where the router puts most of them
     - not routed
     - the balance's figures did not change, dropped
   * - t2
     - the balance moved after the repair
     - 57.4 ps
     - the fft2 stage still early, since its registers were never measured
   * - t3
     - and the registers matched through the timer's mapping, without scan, test and reset inputs
     - within the limit (clocks PASS)
     - hold -12.3 ps at fft2's data inputs: the port budgets still counted from the old mean register
   * - t4
     - and the constraints read again after the balance (a0c2aea)
     - 27.5 ps (0 of 404 over)
     - every check passing, setup +33.0 ps, hold +1.3 ps

The balance now converges in four passes to 19.9 ps by its own estimate, with 10 leaf buffers lifted and
37 delay buffers inserted. The release run of a0c2aea is in the release record.

The top's global route ends 208 tracks over the adjusted capacity in release50b (main route 843) and 214 in
t4 (1,073), against 19 and 283 in release40d, none over the physical tracks and with detailed routing
clean. The overfull edges lie in the north channel at slice 1's east end and in the south channel under
slice 2 (x 200 to 250 um and 450 to 500 um), no longer in the tone generator's region:

.. image:: ../doc/images/prach_top_congestion_release50b.png

The release run of a0c2aea (release50c) confirmed the balance (port skew 27.5 ps) and showed a cost of it
that the trials had not checked: the flat timing check fails on hold, -2.3 ps at SS at nine fft2 data
inputs, whose port stage the balance delayed by two buffers, since the flat timing takes the port budgets
from a register inside the combiner. The top's own hold on those paths is +1.3 ps. It is listed in
signoff/pending and not mended.

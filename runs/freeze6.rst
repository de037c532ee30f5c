RTL freeze 6
============

Freeze 6 (e1da9fa) mends two stream errors that left freeze 5 out of step past the interface's bound, and
takes the released bench's changed ahb run from the lock. The same work mends the two causes by which the
release run of freeze 5 (release50c) failed or missed at the top: the flat hold at the fft2 inputs and the
top's global-route overflow. The benches ran in Verilator through the gate check (`make gate-check`,
checks/port_trace.py), on freeze 5 with ``--rtl`` pointing at a checkout of 0ab88b1. The release run is in
the release record.

Stream recovery
---------------

Two causes in the sequencer (rtl/prach_occasion_sequencer.sv):

- The target was the expected number unless a slice held a stream 0 of it or of the next number. When
  every port lost the same two whole occasions, every port's stream 0 was two after the target, and so
  stale, and was dropped with the whole occasions behind it. The target now falls back to the number of a
  held stream 0 that every other held stream 0 equals or is one after.
- At any stream, a slice that held a stream 0 of another number sat out and kept it. A single stream
  numbered two ahead then made the port look one occasion ahead at the next start, and each sit-out put
  its streams a further occasion behind. A slice now sits out only for a stream 0 of the number after or
  before the occasion's. A stream 0 two numbers away cannot be told ahead from behind and runs as loaded.

The issue's trial sat a slice out only for the number after. That also mends both cases, but in the
released bench's changed ahb run fft1's two late streams then run as loaded in its fourth occasion
instead of sitting out and being dropped, and MIXED_COUNT ends at 14 where the locked run wants 15
(``CORE_STATUS 001eff06, expected 001fff06``). Keeping the sit-out for the number before holds the count
at its saturated 15 and leaves the earlier runs' figures as they were.

The wider target logic lengthened the path from the slices' status through the target and the drop into
MIXED_COUNT. A top trial with the new rule missed 980 ps at SS on it by 30.2 ps
(u_status_stage0.data_out[6] to u_sequencer.mixed_count[2]), and the flat timing by 35.7 ps. The drop
now decides on the registered view of the slices a cycle after every pass has retired, which holds the
status after the release, and keeps the view's stale slices. The next top trial met setup.

New runs of the stream bench, each with the exact in-step occasion and counts that the interface gives:

.. list-table::
   :header-rows: 1

   * - run
     - error
     - in step at
     - CORE_STATUS
     - freeze 5
   * - all_lost_two
     - no beat of occasions 2 and 3 on any port
     - occasion 4, the first whole one
     - 00100004
     - watchdog after 2 end reports, occasions 4 and 5 dropped
   * - all_short_two
     - every stream of occasions 2 and 3 cut short on every port (32 short streams)
     - occasion 4
     - 00100F04
     - the same
   * - port1_two_ahead1
     - fft1's stream 1 of occasion 2 numbered two ahead
     - occasion 3
     - 00130006
     - occasions 4 and 5 differ from the model's, fft1's beats left untaken
   * - port1_two_ahead2
     - the same at stream 2
     - occasion 3
     - 00120006
     - the same
   * - port1_two_ahead3
     - the same at stream 3 (detection set)
     - occasion 3
     - 00110006
     - occasion 4's two reports differ

All five fail on freeze 5 and pass on freeze 6, and the 16 earlier runs of the bench pass on freeze 6 with
their earlier figures. The gate check passes all 59 runs of the four benches, the released bench's twelve
among them. The plan of the bench can now hit several occasions, and a stream of length 0 is not sent.
The same cases at LANES = 1 were not run. After the release run, ``make stream-bench-netlist`` ran all 21
stream runs on release62's 980 ps netlists, and all passed (the release record).

Flat hold at the fft2 inputs
----------------------------

Release50c's flat timing failed hold at SS by 2.3 ps from fft2_data[20] and eight more fft2 inputs to the
fft2 port stage. The top's own hold on those paths was +1.3 ps. The port budgets count from the register
nearest the mean clock arrival: the top's own (474.4 ps at SS) at the top, one inside the combiner (470.8
ps) in the flat timing. The flow had repaired these paths to its 15 ps margin on its own clock estimate,
which ran about 13 ps early against sign-off's. The flow's mode of the top's constraints now sets the
minimum input delay of the spectrum and report inputs to -10 ps, so that the flow repairs hold from them
10 ps further; sign-off's modes are unchanged. Trial T3 passed the flat timing at every mode and corner
(worst hold +1.4 ps at FF, +22.8 ps at SS) and the top's slack and clocks checks.

Top global route
----------------

Release50c's top ended the main global route 1,073 tracks over the adjusted capacity and global routing
214 over, in two places:

- In the south channel at x = 450 to 460 um every fft2 input buffer and skid multiplexer stood just east of
  the fft2 spectrum stage's region. The regions held the stages' registers alone, their gates carry no
  unit path in the flat netlist, and the port buffers are made after the regions, so all of them were
  legalized at the region's edge and every data bit ran along the channel to them and back.
- In the north channel over slice 1's north-east corner, at x = 230 to 250 um, the AHB registers, the
  configuration crossing and the sequencer stand, and slices 0's and 1's gather responses pass to the
  combiner's north-west pins. At x = 239.6 um a pair of the core grid's M7 straps has a via stack down to
  the M2 followpins at every row, which takes most east-west tracks on M4 and M6.

Each trial below ran the top to global route on release50c's partitions, in a tree of its own with the changes
uncommitted (``draft`` in runs/runs.csv); the commits named hold them in their final form. Overflow is in
tracks over the adjusted capacity, at the end of the main route and at the end of global routing (after repair
and power recovery); setup is the flow's worst at global route.

.. list-table::
   :header-rows: 1

   * - trial
     - RTL and change
     - main route
     - end
     - result
   * - T1
     - freeze 6's first draft, flow as release50c
     - 72
     - 82
     - setup -133.5 ps at global route, -30.2 ps at sign-off (above)
   * - T2
     - hold margin, and the stage regions take their fan-in cones and port buffers
     - 695
     - 275
     - the south spot gone; 257 tracks at x = 239.4 to 241.1 um in the north channel
   * - T2b
     - T2 with the channel straps 10.8 um further east
     - 566
     - 356
     - the overflow followed the stacks to x = 241 to 251 um
   * - T3
     - the retimed drop, with T2's changes, routed and checked
     - 874
     - 247
     - flat timing, slack, clocks, electrical and routing PASS
   * - T4
     - freeze 6, hold margin, no regions
     - 578
     - 184
     - 103 tracks, all at the stack column x = 239.4 to 240.5 um, and the south spot
   * - T5
     - T2's changes, without the via stacks of the column at x = 239.6 um in the north channel
     - 53
     - 82
     - the release run's layout (1c9b7d8); left x = 230 to 250 um and the next stacks at x = 261.2 um
   * - E1
     - T5 and no stacks at x = 261.2 um either
     - 440
     - 64
     - left x = 230 to 250 um, where the registers of the three control units stand
   * - E2
     - T5 and four sites of padding on each side of the control units' 1,512 registers
     - 378
     - 79
     - the units spread east, and the overflow moved to the stacks at x = 261.2 um
   * - E3
     - E1 and E2 together
     - 7
     - 13
     - setup -46.6 ps at global route; the final report failed the grid's connectivity (below)
   * - E3b
     - E3 with the corrected stack removal
     - 11
     - 21
     - flat timing, grid, slack, clocks, electrical and routing PASS, IR drop 1.37%; 8 tracks at the stacks
       at x = 218.0 um
   * - E3c
     - E3b and no stacks at x = 218.0 um either
     - 5
     - 9
     - flat hold -6.9 ps at FF from scan_in[27] into slice 3's chain
   * - E3d
     - E3c with 10 ps of flow hold margin on the scan inputs
     - 6
     - 10
     - flat hold -9.6 ps at FF from scan_in[30] into slice 3's chain
   * - E3e
     - E3c with 40 ps of flow hold margin on the scan inputs (97c30e2)
     - 2
     - 2
     - flat timing PASS (hold +4.8 ps at FF, +13.2 ps at SS); grid, slack (setup +26.8 ps, hold +13.0 ps),
       clocks, electrical and routing PASS; IR drop 1.28%

The first release run of freeze 6 (release60, 1c9b7d8, the release record) carried T5's layout and showed
that the first stack removal was wrong: it took every via in its box, the M7 straps' vias to M8 among them,
and left the stacks' pads on M3 to M6, so the top's final report stopped on the grid's connectivity
(PSM-0069). The trials up to E3 had stopped at global route and missed it. The removal now takes only the
vias below M7 and the pads on M3 to M6, and the straps keep their vias to M8.

Padding the control units spread them along the channel, and each time the overflow moved to the next stack
column that they reached, so the north channel over them has no stacks at x = 218.0, 239.6 and 261.2 um. The
followpins there are fed from the stacks at 196.4 and 282.8 um. The top's IR drop was 1.28% in E3e, its worst
point in the channel between the combiner and slice 2, away from the north channel.

With the channel routed differently the flat timing then missed hold from the scan inputs into slice 3's
chain, where the top adds no delay of its own and the flow read up to 35 ps more hold than the flat timing.
The scan inputs carry only shift paths of 10 ns and functional paths that are false for setup, so the
flow now repairs their hold with 40 ps of margin (10 ps did not suffice, E3d).

Release run
-----------

Release run release62 (75bdd82, the design and flow of 97c30e2; the release record) laid out the top again
from a clean build. Its global route ended as in E3e, 2 tracks over the adjusted capacity in the main route
and at the end, on two gcell edges of the south channel at y = 9 um: below slice 1 at x = 197 um and at
slice 2's south-west corner at x = 413 um (flow/congestion_map.py on the final layout and the last
congestion report, placed cells in green, overfull edges in yellow):

.. image:: ../doc/images/prach_top_congestion_release62.png

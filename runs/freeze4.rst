RTL freeze 4
============

Freeze 4 mends four faults of freeze 3 at the ports and crossings. Each has a test of the project's own
that fails on freeze 3 (ed730e9's rtl/) and passes on freeze 4 (c2cf710). The tests were run on the RTL
with Verilator, and the reset bench in the four-state simulator, as `make reset-bench` runs it; the
crossing check was run with sign-off's `--only crossings` on each freeze's routed top. The layouts dev1
to dev6 were builds of the flow (`make eco`, both revisions of every level) in a scratch tree, as the
design moved; the table gives what each showed at the top. The release run of freeze 4 is in the release
record.

.. list-table::
   :header-rows: 1

   * - layout
     - design
     - worst setup at the top
     - global route overflow (main route, end)
   * - dev1
     - every synchronous reset of the top on one falling-edge stage
     - -255 ps at 980 ps, from the stage to the sequencer's pass gate enable
     - 1458, not read further
   * - dev2
     - port stages on it, the rest of the top a cycle later; the sequencer's start terms direct
     - -107.6 ps at 980 ps, u_status_stage0 to the occasion gate's enable
     - not read, 10
   * - dev3
     - the start view a cycle late
     - -102.2 ps at 980 ps, -113.8 ps at 940 ps, from the stage to u_fft_stage3's fftN_ready
     - 408, not read
   * - dev4
     - only the port-facing flops on the stage
     - -124.2 ps at 980 ps, to u_fft_stage0's fftN_ready
     - 477, not read
   * - dev5
     - a synchronizer in each port stage and in the crossing; two-phase status loop
     - +20.8 ps at 940 ps (fft3 port paths)
     - 516, 9
   * - dev6
     - the test bypass as a kept gate (c2cf710's RTL)
     - +24.1 ps at 940 ps
     - 1219, 378; detailed route clean
   * - dev7
     - the top's tone generator region, early port stages delayed, rst_n timed through the clear arcs
       (a6ac8fc, on release40c's partitions)
     - +31.3 ps at 980 ps (sign-off), the report stage's half-cycle reset path
     - 283, 19; detailed route clean

The release run (release40c, the release record) built the same top as dev6 and read its global route:
the overfull edges lie at the north-east corner of the combiner (x 405 to 425 um, y 138 to 156 um), where
the tone generator, which the flow leaves free and which stood in the north channel over the combiner,
sends its tones and pass commands down the channel beside the combiner to the command stages of slices 2
and 3, across the gather buses that those slices send along the north channel into the combiner. A trial on
an uncommitted change of flow/prach_top/macros.tcl held the tone generator in the south channel under the
combiner, beside the reset synchronizer and the port gate, on the release run's partitions. Its global
route failed with 5,203 tracks over, the tightest at the combiner's south-east corner (389.9, 11.4 um),
where the buses leave the region east along the south channel, against 377 for the free placement, and
the change was dropped.

Top sign-off at freeze 4
------------------------

release40c's top failed sign-off on three checks at both revisions. Each had a cause of its own.

- Congestion and slew. The tone generator's 4,433 cells sat at the combiner's north-east corner in
  global placement (median x 405 um), and after global routing 1,259 of the 1,528 cells between x 398 and
  430 um and y 136 and 156 um fed its registers. The gather nets of slices 2 and 3 detoured round them,
  and their hold buffers drove up to 0.79 ns of slew.
  The top's floorplan now holds the unit in the channel between the combiner and slice 2, 6 um clear of
  the north and south channels, together with the gates whose every load lies in the unit (3,856 of
  them), since the flat netlist gives gates no unit path. Its buses leave the channel at its south end.
- Port skew. The port-tree step lifted late leaves only, while the port stages east of the combiner
  came 69 ps early. It now takes each register's arrival midway between early and late, against the
  constraints' own mean, as sign-off does, and gives the early port registers of one net a buffer of
  their own ahead of their clock pins, one more in each pass while they stay over 20 ps early. dev7
  took six such buffers and lifted two leaves.
- The bound from rst_n to the falling-edge stages matched no path, because the timer does not trace the
  asynchronous clear arcs by default. The constraints now enable those arcs. On release40c's routed top,
  with sign-off's SS extraction, the bound then read -506 ps (a chain of nine slew buffers on rst_n to
  fft0's synchronizer, 135 ps in the clear arc itself), so the bound was real and unmet. The placement and global-route stages read the
  flow's written constraints, which drop the setting, so the top's hooks set it again, and timing repair
  now builds rst_n for it. dev7's flow read +68.6 ps on the worst of these paths after routing.

The global route's overfull edges (flow/congestion_map.py on the clock-tree database and the final
congestion report, placed cells in green, overfull edges in yellow to red), release40c first, then dev7:

.. image:: ../doc/images/prach_top_congestion_release40c.png

.. image:: ../doc/images/prach_top_congestion_dev7.png

dev7 was signed off with `--only parasitics,slack,clocks,electrical,sdc,constrained,exceptions,routing`
at 980 ps, every check passing:

.. list-table::
   :header-rows: 1

   * - figure
     - release40c
     - dev7
   * - port skew of clk at SS
     - 68.7 ps
     - 23.5 ps
   * - worst slew
     - 0.79 ns
     - 0.265 ns
   * - setup at SS
     - +47.9 ps
     - +31.3 ps
   * - hold
     - +13.0 ps
     - +11.9 ps
   * - rst_n to the falling-edge stages
     - no path
     - timed; not the worst path at any corner
   * - global route overflow (main route, end)
     - 1219, 377
     - 283, 19

Stream cut short
----------------

Freeze 3's sequencer started an occasion on any loaded stream in every slice and counted streams 0 to 3
itself, so one lost stream shifted every later occasion. Freeze 4 compares the slices' loaded streams with
what the occasion needs. A slice that holds stream 0 of another number at the first pass of streams 1 to 3
sits out the stream (its pass commands become skipped passes that release nothing), and a stream 0 one
number behind the stream 0 of two other slices is dropped at an occasion start. Every other disorder runs
as loaded.

A first form closed the hit occasion early and, at a start, dropped every stream but the latest stream
0s. It passed the cuts below but failed the released bench's ahb run, where port 1 runs two streams late
through occasions 2 to 5 and the run expects six occasions and MIXED_COUNT 15: port 1's early streams of
occasion 3 made the start drop occasion 2 on the other ports. Freeze 4's rules leave that run as freeze 3
ran it, first pass for first pass.

The stream bench (tb/prach_stream_tb.sv) cuts streams short and checks every report of every whole
occasion against the model, one end report for each occasion that starts, and CORE_STATUS.

.. list-table::
   :header-rows: 1

   * - run
     - cut
     - freeze 3
     - freeze 4
   * - all_stream1, all_stream2, all_stream3
     - every port, stream 1, 2 or 3, 300 beats kept
     - FAIL: occasions 2 and 3 differ in 280 or 281 of 281 reports, the last occasion never closes
     - PASS, in step from occasion 2; MIXED_COUNT 3, 2 and 1
   * - port1_stream0 to port1_stream3, port0_stream1
     - one port, stream 0 to 3, 1 to 838 beats kept
     - FAIL: every later detection off, the last occasion never closes
     - PASS, in step from occasion 2; MIXED_COUNT 1

Freeze 3, for example::

    ERROR all_stream2 cycle 274105: occasion 2 (number 2): 280 of 281 reports differ from the model's, report 0 at cycle 137828 expected c0007a007a137a01 (dump root 0 delay 0 powers 7a00 7a13 7a01) seen c0008080800e7f08
    ERROR port1_stream1 cycle 284639: occasion 2 (number 2): 1 of 2 reports differ from the model's, report 0 at cycle 138035 expected 60340300b10bb106

In dev2 the new start terms put the occasion gate's enable 107.6 ps over at 980 ps. The start decision now
reads its view of the slices a cycle late, and from dev3 on the path is off the list.

Not covered: LANES = 1 (a package constant), cuts on fft2 and fft3, cuts in an occasion other than the
second, excess streams. No run therefore delivers a stale stream 0, and the sequencer's drop of one
(drop_start, dropping) is never run: sign-off's coverage of the top lists those lines and branches as
uncovered. An excess stream on exactly three ports is not recovered, as the interface states.

Tie across a zone edge
----------------------

Both edge tests were >=, so a tie of the paired metric across an edge passed in both zones. The issue
suggested a strict test at the zone's first delay. With that, every zone of a flat root fails its first
delay's test, and the released bench's backpressure run hung (its 512 reports of a flat occasion at
THRESHOLD 0 no longer filled the queue) and its ahb run could not tell two configurations apart. The
strict side is therefore the last delay, in the plan, the model and the RTL, and a tie goes to the later
zone.

Case edge_tie of the cases bench (model/gen_cases.py): NCS 13, THRESHOLD 0x5000, FRACTION 3, roots 410,
429 and 44, one noise-free preamble a root; root 0's paired metrics at delays 12 and 13 are both 0xA4B4.
The reported case's delay 13 never gave the tie in the generator over 1,200 seeds; delay 12 did, at seed
23. Freeze 3 reports root 0 twice::

    ERROR edge_tie cycle 116602: report 0 expected 40080000a4b4a4a1 (detection occasion 0 root 0 preamble 1 doppler 0 timing 0 metric a4b4 second a4a1) seen 40000c00a4b4a4a4 (detection occasion 0 root 0 preamble 0 ...)

Freeze 4 passes edge_tie and floor. The model test that pins the rule fails with >= on both sides.

Port flops and the fall of rst_n
--------------------------------

Freeze 3's core_rst_n was the synchronizer's asynchronously cleared stage, which the port flops sampled.
Freeze 4 passes the fall through a falling-edge stage, so that it reaches the port's flops at one rising
edge. With one such stage for the whole top the half-period path missed in dev1, dev3 and dev4 (table
above), on the paths to the far ports' fftN_ready once only the port flops were left on it. The
synchronizer sits by the reset pin under the combiner and the ports span 600 um, and the path there held a
dozen cells of buffering. Each port stage and the crossing's flags therefore take a synchronizer of their
own, placed with them, and in dev6 the worst of these paths at 940 ps was +24.1 ps (the report stage's own
falling-edge stage to rpt_data).

The crossing entry of scheme other for rst_n, which took every crossing from rst_n on its reason, is
removed. The check then found 619 crossings from rst_n into the core in dev5 too. They
ran through the synchronizer's test bypass, which synthesis had merged into complex gates that case
analysis cannot close. The bypass term is now a kept gate, test_mode & rst_n.

.. list-table::
   :header-rows: 1

   * - check
     - freeze 3
     - freeze 4
   * - sign-off crossings, without the other entry
     - FAIL: 589 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_tone_generator.u_tone_gate.u_icg.ENA and on
     - PASS: 7 of 7 items
   * - reset bench close_phase (falls at 0.15 to 0.95 of a period in 0.05 steps)
     - FAIL for every fall in the second half: port 0 not ready inside a stream at edge 2 after rst_n fell at 0.55 of a period
     - PASS

The reset bench also found that the port flops left reset one edge before the port gate when they had
only their own synchronizer, so that a short pulse reopened the ports for a cycle (fft ready 1111 at edge
4 after rst_n fell at 0.55 of a period). The core's reset now holds them as well.

Status word and the resets
--------------------------

Freeze 3's four-phase status loop lost its place when hresetn cleared the acknowledge or a core reset
cleared the request, and the word could be copied 0.1 to 0.5 ns from a reload. Freeze 4's loop is
two-phase (the plan, Clocks and resets). Two earlier forms failed the new checker: a core reset that set
the request turned a short pulse into a spurious request (status_rst_pair, 2 errors), and a reload gated
by config_taken did not wait long enough, because a standing configuration request is taken again two
cycles after a short reset.

The checker (checks/status_checks.sv) is bound to prach_config_cdc and fails when the word changes, or
may reload, within one clk period of a copy. The four new runs pulse hresetn for one edge 0 to 119 hclk
edges after a commit, rst_n for no edge and for one edge 1 to 200 cycles after the core leaves reset at
0.15 to 0.95 of a period, and rst_n twice in quick succession.

.. list-table::
   :header-rows: 1

   * - reset bench, 19 runs
     - freeze 3
     - freeze 4
   * - status_hresetn
     - FAIL, 59 checker errors: status word (000000) copied into hclk at 464.120 ns, 0.090 ns after it was reloaded at 464.030 ns
     - PASS
   * - status_rst_n_0, status_rst_n_1, status_rst_pair
     - FAIL, 40 to 44 errors each (closing edge and checker)
     - PASS
   * - all runs
     - RESET BENCH FAIL: 17 of 19 runs failed
     - RESET BENCH PASS

The hold set's handshake was read for the same cause and is unchanged: hresetn withdraws its request and
the next waits for the drain count, a core reset only makes the clk side copy the standing hold set again,
and a commit cannot write the hold set within the three clk cycles in which a withdrawn request can still
be copied. No run of the bench pulses both resets in the same cycles at every phase, so that case rests on
the reasoning in the plan alone.

Reset pulse bench
=================

The reset bench (``prach_reset_tb``) pulses rst_n and hresetn for 0 to 4 edges of their own clock and
checks the block against the interface document, Resets and Alignment after reset. Its source sends the
spectra of a committed case again and again, numbered by occasion, and every report that follows a reset
must be the model's, with the occasion number of the slot that the alignment rule picks. After each pulse
the ports must leave the alignment hold, CORE_STATUS must read no error count, and the accesses in the
first hclk cycles after the rise must be taken with the right data. The bench instantiates the released
bench's AHB-Lite master and report sink unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - pulses
     - what it covers
   * - align_0 to align_4
     - strong, no roots
     - 20 rst_n each
     - rst_n of the run's width (0 to 4 edges) at 0 to 9 clk edges after the last port has passed the
       held bin 0, each followed by a whole occasion; between them a pulse of another width 0 to 4 cycles
       after a short or a long stream on one port, after which the counters must read zero
   * - hresetn
     - strong, no roots
     - 20 rst_n, 60 hresetn
     - hresetn of 0 to 4 hclk edges from the first to the fourth hclk edge after the hold, in traffic and
       during the transfer that follows rst_n; rst_n of 0 to 4 edges up to 45 cycles after an occasion's
       last beat and inside streams
   * - traffic_levels
     - levels, one root
     - 3 rst_n, 3 hresetn
     - widths 0, 2 and 4 in the passes, as the last stream's passes end and while the first report is
       offered, each followed by a whole occasion of detections
   * - traffic_dump
     - dump, one root
     - 3 rst_n, 3 hresetn
     - widths 1, 3 and 0 after 120 reports of a dump burst, while the end report is offered and in the
       passes, with the sink taking about one offer in three

Cause and fix
-------------

The fault is R1 of the design review (Found after release 1.1). A pulse of rst_n that spans no clk edge or
one edge releases the occasion sequencer before the slices, and the top's status stages, which have no
reset, still hold the slices' word from before the pulse. With every port holding for alignment, the
sequencer takes the old hold bits as an alignment and sends its only align_go to slices that are not
listening, so every fftN_ready stays low. An error pulse in the old word is counted after the reset in the
same way. Release 1.2 gates the hold, pass-done and error bits with the port gate's settle count (the
functional ECO's patch of the top).

Runs
----

Verilator 5.046 (``--binary --timing``) built the bench from the project's root with ``tb/reset_run.f`` on
the frozen RTL (rtl/, equal to the freeze commit a51cf33), and with the same list pointed at the patched RTL
(rtl/ with the functional ECO's patch applied, as ``make fix-rtl`` writes it). Each run had ``+test=NAME
+period_ns=0.98``. The runs were made on 2026-12-21 from 15:08 to 15:09 UTC on a machine that other jobs
were using. Times are Verilator's own wall time for the run, without the build.

On the frozen RTL, align_0 and align_1 stall at every window phase from 1 to 7 and from 1 to 6 cycles, and
align_2 to align_4 count the error of a pulse that falls one cycle after the marker beat (in align_0 and
align_1 the stalls hide the same counts)::

    ERROR align_0 cycle 18091: rst_n of 0 edges 1 cycles after the last port's held bin 0 of slot 4: ports still hold for alignment 1000 cycles after every port took bin 0 of occasion slot 5 (fft ready 0000, last beats 3 3 3 3)
    ERROR align_0 cycle 79840: rst_n of 0 edges 7 cycles after the last port's held bin 0 of slot 16: ports still hold for alignment 1000 cycles after every port took bin 0 of occasion slot 17 (fft ready 0000, last beats 3 3 3 3)
    ERROR align_1 cycle 18114: rst_n of 1 edges 1 cycles after the last port's held bin 0 of slot 4: ports still hold for alignment 1000 cycles after every port took bin 0 of occasion slot 5 (fft ready 0000, last beats 3 3 3 3)
    ERROR align_2 cycle 51190: rst_n of 0 edges 1 cycles after a long stream on port 1: after the reset: CORE_STATUS 00001000 (occasions 0 short 0 long 1 mixed 0 aligned 0), expected occasions 0, no errors
    ERROR align_3 cycle 40221: rst_n of 0 edges 1 cycles after a short stream on port 1: after the reset: CORE_STATUS 00000100 (occasions 0 short 1 long 0 mixed 0 aligned 0), expected occasions 0, no errors
    ERROR align_4 cycle 40190: rst_n of 1 edges 1 cycles after a short stream on port 2: after the reset: CORE_STATUS 00000100 (occasions 0 short 1 long 0 mixed 0 aligned 0), expected occasions 0, no errors
    align_0: 112955 cycles, 4 reports, 20 rst_n pulses, 0 hresetn pulses, 7 errors
    BENCH FAIL

On the patched RTL every run passes::

    align_0: 129113 cycles, 11 reports, 20 rst_n pulses, 0 hresetn pulses, 0 errors
    hresetn: 209925 cycles, 22 reports, 20 rst_n pulses, 60 hresetn pulses, 0 errors
    traffic_levels: 297530 cycles, 8 reports, 3 rst_n pulses, 3 hresetn pulses, 0 errors
    traffic_dump: 308216 cycles, 1525 reports, 3 rst_n pulses, 3 hresetn pulses, 0 errors
    BENCH PASS

.. list-table::
   :header-rows: 1

   * - run
     - frozen RTL
     - errors
     - patched RTL
     - Verilator time, patched (s)
   * - align_0
     - BENCH FAIL
     - 7 stalls
     - BENCH PASS
     - 1.39
   * - align_1
     - BENCH FAIL
     - 6 stalls
     - BENCH PASS
     - 1.06
   * - align_2
     - BENCH FAIL
     - 1 count
     - BENCH PASS
     - 0.80
   * - align_3
     - BENCH FAIL
     - 2 counts
     - BENCH PASS
     - 0.87
   * - align_4
     - BENCH FAIL
     - 1 count
     - BENCH PASS
     - 0.75
   * - hresetn
     - BENCH PASS
     -
     - BENCH PASS
     - 1.40
   * - traffic_levels
     - BENCH PASS
     -
     - BENCH PASS
     - 1.83
   * - traffic_dump
     - BENCH PASS
     -
     - BENCH PASS
     - 1.89

The eight runs take 9.98 s together on the patched RTL. They also passed there with every variable
started at random (two seeds) and at all ones (``+verilator+rand+reset``).

``make reset-bench`` runs the same eight runs in the four-state simulator. On the patched design
description it gave ``RESET BENCH PASS`` in 9 s, and with ``RESET_DESIGN=design.json`` it gave ``RESET
BENCH FAIL: 5 of 8 runs failed`` with the same error lines and cycles.

Netlists
--------

``make reset-bench-netlist`` wrote the top's netlist from its final DEF and each partition's from its own
final DEF, as the scan flush does, and ran all eight runs in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - top DEF
     - result
     - time
   * - release 1.1 (base)
     - RESET BENCH FAIL: 5 of 8 runs failed, align_0 to align_4, with the RTL's error lines and cycles
     - 4 min 31 s
   * - release 1.2 (fix)
     - RESET BENCH PASS
     - 4 min 27 s

In the release run
------------------

In release 1.2's run (runs/release.rst, commit d55c6df) the own checks of the base ran the bench in the
four-state simulator, on the patched RTL and on the patched top's netlist with the partitions' netlists,
all written from the run's final DEFs::

    reset bench on the RTL of build/eco/fix/design.json
    align_0 ... traffic_dump (8 runs)   1 to 3 s each    BENCH PASS
    RESET BENCH PASS
    reset bench on build/flow/prach_top/results/asap7/prach_top/fix/6_final.def with the partitions' final DEFs
    align_0 61 s, align_1 51 s, align_2 38 s, align_3 34 s, align_4 27 s, hresetn 47 s,
    traffic_levels 80 s, traffic_dump 111 s                 BENCH PASS
    RESET BENCH PASS

Sign-off counts the bench in coverage and mutants ([[extra_bench]] of both top configurations), whose runs
must all pass with no mutant on, in the release run and in CI. Its gate runs take the released bench alone.
The mutants of the top are those of release 1.1 with the same two survivors: u_reset_sync.first_stage
never reset, which moves the core's release one edge earlier and which no port shows, since the settle
count and the transfer after reset both outlast it, and a stuck condition in a slice's take logic
(runs/bench.rst). The top's fault entry status_events_unmasked takes the gates out of the patch, and the
bench then fails (RESET BENCH FAIL, 5 of 8 runs) in sign-off's faults check.

Released bench on the patched RTL
---------------------------------

The released bench was built as ``tb/run_bench.sh`` builds it, with the patched RTL in place of rtl/, and
its twelve runs passed (14.1 s together). The workload gave ``FIGURE occasion_cycles 336957``, as on the
frozen RTL.

Skewed ports and the pass-done bit
----------------------------------

The runs above bring all four ports to the alignment hold in the same cycle. Six runs were added. In
skew_0 to skew_4 the source stops every port at beat 400 of the last stream before the held slot until all
four stand there, and then lets each port go on after its own delay, so that bin 0 of the held slot
reaches the ports at set offsets. The stop is placed inside the stream because a port pauses at every
stream end and would absorb a short offset there. Before each pulse the bench checks that every port
already past its offset took bin 0 exactly then. pass_done aims rst_n at the slices' pass-done bit.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - pulses
     - what it covers
   * - skew_0 to skew_4
     - strong, no roots
     - 41 rst_n of the run's width, 41 inside streams
     - bin 0 spread over 1, 2, 5 and 1500 cycles, with one port late, one early, or one early and one late
       and the other two between, the port changing from pulse to pulse. rst_n of the run's width (0 to 4
       edges) falls at every cycle from the first port's bin 0 to 7 cycles after the last port's for
       spreads of 1, 2 and 5, and at 0, 1, 750, 1499, 1500, 1501, 1502, 1504 and 1507 for 1500. Each pulse is
       followed by a whole occasion and a CORE_STATUS check, and then a pulse of another width inside a
       stream opens the next window.
   * - pass_done
     - strong, one root
     - 8 rst_n
     - widths 0 and 1, 6 to 9 cycles after port 0 takes bin 0 of a stream at the end of a bank stall, each
       followed by a whole occasion of detections

On the frozen RTL skew_0 and skew_1 stall in the same way as align_0 and align_1, from 1 to 7 cycles (0
edges) and from 1 to 6 cycles (1 edge) after the last port's bin 0, for every spread. With a spread of
1500 the 1-edge pulse also stalls at 7 cycles. No pulse between the first and the last port's bin 0
stalls, since the old status word then lacks the late port's hold bit. skew_2 to skew_4 pass there. On
the patched RTL every run passes.

The pass-done mask
~~~~~~~~~~~~~~~~~~

Release 1.2's patch masks the pass-done bit on reasoning alone. To test it we made a private copy of the
patched RTL in which only ``pass_done[s]`` is taken from the status stage unmasked, and ran every run on
it. A scratch copy of the bench that looks inside the RTL counted the cycles in which the sequencer runs
before the settle count has ended with a pass-done bit in a status stage. In the 8 old runs and the 5 skew
runs there is none. No pass runs in an alignment window, because the slices have just left reset, so skewed
ports cannot reach this bit.

The bit is stale when the slices load it at e1 or e2 of a pulse of 0 edges, or at e2 of a pulse of 1 edge.
With roots, a port stalls while both banks are full and takes bin 0 of the next stream once the last pass
of the oldest stream has started, and the slices load the done bit of the pass before it 9 edges later.
pass_done places rst_n 6 to 9 cycles after that transfer, and the pulses of 0 edges at 7 and 8 cycles and
the pulse of 1 edge at 7 cycles reach the bit. The sequencer then holds one pass done too many for every
slice, so each pass retires when the pass before it reports, until the next reset. The last pass of a
root retires as it starts, and the root is offered to the combiner one pass spacing (847 cycles) before
the slices have stored that pass. In the scratch bench the root was offered at cycle 190129 without the
mask and at 190976 with it, after the last pass issued at 190090. The detections that follow such a pulse
have a low metric until the next reset (the scratch bench followed three occasions, and both detections
in them were low). Without the mask::

    ERROR pass_done cycle 200650: rst_n of 0 edges 7 cycles after port 0 resumed in the passes of slot 6: report 0 after the reset expected 40000500c8ffc8f9 (detection occasion 0 root 0 preamble 0 doppler 0 timing 5 metric c8ff second c8f9) seen 40000500c89bc896 (detection occasion 0 root 0 preamble 0 doppler 0 timing 5 metric c89b second c896)
    ERROR pass_done cycle 266792: rst_n of 1 edges 7 cycles after port 0 resumed in the passes of slot 9: report 0 after the reset expected 70000500c8ffc8f9 (detection occasion 3 root 0 preamble 0 doppler 0 timing 5 metric c8ff second c8f9) seen 70000500c89bc896 (detection occasion 3 root 0 preamble 0 doppler 0 timing 5 metric c89b second c896)
    ERROR pass_done cycle 332933: rst_n of 0 edges 8 cycles after port 0 resumed in the passes of slot 12: report 0 after the reset expected 60000500c8ffc8f9 (detection occasion 2 root 0 preamble 0 doppler 0 timing 5 metric c8ff second c8f9) seen 60000500c89bc896 (detection occasion 2 root 0 preamble 0 doppler 0 timing 5 metric c89b second c896)
    pass_done: 534440 cycles, 16 reports, 8 rst_n pulses, 0 hresetn pulses, 3 errors
    BENCH FAIL

The frozen RTL gives the same three errors. With the full patch the run passes (535708 cycles, 0
errors). The mask is therefore needed, and pass_done is the run that shows it. A first version of the run
on the levels case missed the 1-edge hit because the occasion after it (occasion 3 of that case) has no
detection, so the run uses the strong case, in which every occasion has one.

.. list-table::
   :header-rows: 1

   * - run
     - frozen RTL
     - patched RTL
     - patched RTL without the pass-done mask
     - two-state time, patched (s)
   * - align_0 to align_4
     - BENCH FAIL (as above)
     - BENCH PASS
     - BENCH PASS
     - 0.68 to 0.73
   * - skew_0
     - BENCH FAIL, 25 stalls and the end of the run
     - BENCH PASS
     - BENCH PASS
     - 2.55
   * - skew_1
     - BENCH FAIL, 22 stalls
     - BENCH PASS
     - BENCH PASS
     - 2.40
   * - skew_2
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS
     - 2.40
   * - skew_3
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS
     - 2.57
   * - skew_4
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS
     - 2.27
   * - hresetn, traffic_levels, traffic_dump
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS
     - 0.98, 1.54, 1.84
   * - pass_done
     - BENCH FAIL, 3 low metrics
     - BENCH PASS
     - BENCH FAIL, 3 low metrics
     - 3.01

``make reset-bench`` ran all fourteen runs in the four-state simulator. On the patched design description
it gave ``RESET BENCH PASS`` in 21 s. With ``RESET_DESIGN=design.json`` it gave ``RESET BENCH FAIL: 8 of 14
runs failed`` (align_0 to align_4, skew_0, skew_1 and pass_done) in 19 s, and on the copy without the
pass-done mask ``RESET BENCH FAIL: 1 of 14 runs failed`` (pass_done) in 17 s. The two-state build of the
bench, made as in Runs above, gave the same cycle and error counts for every run, 23.0 s for the fourteen
runs on the patched RTL. The eight old runs gave the same logs as before the change to the source.

Not covered
-----------

* The hresetn and traffic runs pass on the frozen RTL as well. They hold the rest of the reset rules and
  do not reach this fault.
* The align runs sweep the alignment window with the four ports in lockstep. The skew runs sweep skewed
  arrival, only at spreads of 1, 2, 5 and 1500 cycles, and the 1500 spread only at nine phases.
* pass_done finds the pass-done bit by its distance from a port's stall, 9 edges in this RTL. A change to
  the slice's pass latency moves that distance, and the run would then pass without reaching the bit.
* The pulses catch a pass-done bit that all four slices report in the same cycle. A stale bit on some
  slices only was not produced.
* hresetn during the transfer after rst_n always fell while the request or its acknowledge was up, never
  before the request, because the first access after rst_n takes four hclk cycles.
* Each traffic run covers three widths, so no rst_n width meets every traffic point with roots.
* Coverage, mutants and sign-off's gate runs were not run on this bench. The six new runs were not run on
  the netlists.

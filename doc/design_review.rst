Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. A
second review of the plan followed. Each row below is a fault that was shown with a concrete case, the fix
that the specification now carries, and the test or run that covers it. Bench runs are named by their
plusargs (test=NAME), model tests by their file, and sign-off checks by their group.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - The spectrum of a time-domain root has a linear phase term whenever u is not 1, which the tone
       u*(k*l + l*(l+1)/2) cannot remove. A preamble at delay 100 peaked at 93, 233 and 562 for roots 129,
       22 and 400.
     - serious
     - The tone carries a per-root offset c*l. Software writes u and c, and the plan derives both from the
       root's logical index (u = -(r^-1) mod 839, c = (u+1)/2 mod 839).
     - test_model.py (roots with u not 1); bench test=workload and test=roots_u
   * - O2
     - A linear 16-bit metric cannot span 1e-3 to 576: it either flattens weak peaks or saturates strong
       ones, and the timing moves by 8 to 26 samples.
     - serious
     - A 16-bit floating metric with a 5-bit exponent and an 11-bit mantissa, ordered as an unsigned word.
     - test_model.py (levels); bench test=levels, from -20 dB to 0 dB a bin and noise alone
   * - O3
     - The rotators need two twiddles a cycle, but the only table was in the top with no port to the
       combiner.
     - moderate
     - Each rotator lane has its own tone table.
     - combiner cell count at trial synthesis (runs/)
   * - O4
     - 839 delays in pairs take 420 x 24 = 10,080 cycles, not 10,068.
     - minor
     - Corrected. The combiner keeps up with 12 x 847 = 10,164 slice cycles a root.
     - bench test=workload, occasion_cycles
   * - O5
     - At a stream change the new head can be read only after the old wrap, which breaks an 8-cycle pass
       overhead.
     - minor
     - A stream change may take 16 cycles of overhead (passes 855 cycles apart).
     - bench test=workload, occasion_cycles
   * - O6
     - A source that sends four streams on fft0 before any on fft1 fills slice 0's banks while the others
       starve, and the block stalls for ever.
     - moderate
     - The interface requires stream s on every port before stream s+2 on any port and states the stall.
     - bench test=order
   * - L1
     - With all 16 streams zero, E = 0 saturated every quotient and every zone reported a detection.
     - serious
     - E = 0 or P = 0 gives a metric of zero. Only a non-zero overflow saturates.
     - test_model.py; bench test=zero
   * - L2
     - A two-stage synchronizer on hresetn kept the registers in reset for two hclk cycles after the
       master left reset, so the first write was lost with an OKAY response.
     - serious
     - hresetn is a synchronous reset of the hclk logic, used directly. Only its effect on the clk side
       passes a synchronizer.
     - bench test=ahb (a write and read-back in the first cycle after hresetn rises)
   * - L3
     - Synchronous resets behind the synchronizer left fft*_ready and rpt_valid high for up to three edges
       after rst_n fell.
     - moderate
     - A clk flop in the top closes every fft*_ready and rpt_valid at the first edge (see also case 4
       of the second review).
     - bench test=resets
   * - L4
     - With reports held back and the root count cut from 8 to 2, root 7 was gathered with the next
       occasion's energy, and with one root an occasion every root used one power-store bank.
     - moderate
     - An occasion's first pass waits until the previous occasion's last root is gathered. Energy and
       parameters travel with each root from its gather. The power-store bank toggles with every root.
     - bench test=backpressure
   * - L5
     - hresetn during a commit reset the staging registers inside the copy window, so the shadow set took
       a mix of old and new bits.
     - moderate
     - The commit copies the staging registers into a hold set that no reset touches, with a four-phase
       handshake.
     - bench test=ahb (hresetn at each point of a commit)
   * - B1
     - With a 50 um checkerboard of bumps the top drops about 3.0% against its 2.2% share.
     - serious
     - Each rail's bumps on their own 50 um grid, offset by half a pitch and fed over their 16 um pads.
       The drop is shared as 0.5% per partition and 2.5% in the top.
     - sign-off ir at every level with the bump sources; own sum of the level drops (after routing)
   * - B2
     - The SRAM Liberty charges 1.345 pJ on every clock edge, 2.87 mW per 256x64 when clocked.
     - serious
     - The SRAM wrappers gate the macro clock on the access enable.
     - sign-off power and ir at the partitions (after routing)
   * - B3
     - At 0.12 um2 a cell the outlines gave 43% and 46% utilization, and the combiner's column of three
       SRAMs did not fit with halos.
     - serious
     - Utilization counts cells with taps and buffers plus macros over the core, sized at 0.165 um2 a
       placed cell; the combiner's SRAMs stand in stacks of at most two.
     - own utilization script at placement; floorplan check in CI
   * - B4
     - Hold buffers at the SRAM inputs add 9 to 12% to the placed counts, so the ECO's 2% would be taken
       of the wrong count.
     - minor
     - Synthesized and placed counts are kept apart, and the ECO's 2% is of placed instances.
     - runs/ table columns

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - One noise-free preamble at delay 5 with zones of 15 delays gave 437 in the next zone, and its
       sidelobes (27 at offset 50) passed an absolute threshold in nearly every zone of the root.
     - serious
     - A zone is reported only when its best is a local peak of the paired metric across the zone's
       edges and reaches a FRACTION of the root's strongest metric. The interface advises a threshold from
       the noise.
     - test_model.py; bench test=strong
   * - 2
     - A reset of clk alone while the ports were one stream apart left slice 0 seeking the next occasion
       while the others loaded the current one, and nothing could start again.
     - serious
     - Each port carries a 2-bit occasion number. After a reset every port drops data up to a whole
       occasion, and the ports go on together with the latest one.
     - bench test=skew_reset
   * - 3
     - With du folded below 839/2, roots u and 839-u reported opposite Doppler signs for the same offset.
     - moderate
     - The alias offset is u itself, unfolded, and the sign is defined by the frequency offset.
     - test_model.py; bench test=roots_u
   * - 4
     - An asynchronously asserted port gate could change fft*_ready and rpt_valid inside the neighbours'
       setup window.
     - moderate
     - The gate is a clk flop that closes at the next edge. The logic behind it is reset at a later edge,
       and the gate reopens only after every partition has left reset.
     - bench test=resets; timing sign-off of the gate flop's paths to the ports
   * - 5
     - After a reset of clk alone the shadow set could be cleared with no new commit coming, so the core
       ran with zero roots while the registers read back eight.
     - moderate
     - After every rst_n release the hclk side repeats the last commit (an empty configuration when none
       is held), and the ports stay closed until it is taken.
     - bench test=resets
   * - 6
     - A commit during a pending commit either blocked the bus or applied a mix of two configurations.
     - moderate
     - STATUS.BUSY shows a transfer in flight, and a commit while BUSY gets an ERROR response with no
       effect.
     - bench test=ahb

Found while modelling
---------------------

The bit-exact model was written from the specification before the RTL, and it showed four faults in the
specification itself. Each was fixed in the specification and the model before the cases were generated.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The lanes, store and rotators scale S by about 2^-12, so a noise-free peak read 3.4e-5 instead of
       576 and every preamble at 0 dB a bin or weaker gave a metric of 0.
     - serious
     - The normalizer's exponent offset is 40, which defines N = 2^24 P / E^2.
     - test_model.py; every bench case
   * - M2
     - The best of a zone is chosen by the paired metric, but the local-peak test was on N. Sidelobes move
       the alias by 1 to 4 delays, so M peaked one delay away and the true zone was lost in 21 of 103
       trials at -10 dB a bin.
     - serious
     - The edge test compares the paired metric with that of the delay just outside the zone.
     - test_model.py; bench test=strong and test=workload
   * - M3
     - With a frequency offset the first sidelobe paired with an alias sidelobe reaches 0.06 to 0.09 of
       the peak, so a FRACTION of 4 gave 13 false reports in 97 trials at 0 dB a bin.
     - moderate
     - The interface advises a FRACTION of 3.
     - test_model.py
   * - M4
     - Roots whose alias windows reach other zones (U or 839 - U near ZONES * NCS, or U near 419) gave ghost
       reports or a wrong Doppler sign.
     - moderate
     - The interface states the rule on U that software must keep.
     - test_model.py (case configurations)

Found after release 1.1
-----------------------

A review of the frozen RTL against the interface document read the AHB-Lite registers, the configuration
and status crossings, the ports, the resets and the report link. It did not read the datapath, whose
results the bench compares bit for bit with the model. It found one fault, fixed in release 1.2 by a
functional ECO of the routed top.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - rst_n falls between clk edges e0 and e1 and rises before e2. The sequencer runs from e4, but the
       slices leave reset two registers later, so the top's status stages still hold their pre-reset word
       at e4. With all four ports holding for alignment, the sequencer sends an align_go that the
       restarted slices ignore, and every fftN_ready then stays low until the next reset. The same word can
       count a sequence error into SHORT_COUNT or LONG_COUNT after the reset.
     - serious
     - The sequencer counts the status hold, pass-done and error bits only once the port gate's settle
       count has ended. The design plan's reset release table checks every reset stage for this hazard.
     - reset bench test=align_0 to test=align_4, which fail on the frozen RTL with the stall and the
       count; test=skew_0 to test=skew_4 with the ports' bin 0 up to 1500 cycles apart (the stall in
       skew_0 and skew_1); test=pass_done, whose pulses catch the slices' pass-done bit, so that every
       later root reaches the combiner one pass early with a low metric, on the frozen RTL and on the fix
       without its pass-done mask; test=hresetn, test=traffic_levels and test=traffic_dump for the other
       reset rows

Spare-cell plan (release 2.0)
-----------------------------

A review of the plan's spare cells and metal-only changes read the requirements, the plan, the flow, the
scan scripts, release 1.2's functional ECO and its record, the top's congestion records and the sign-off
configurations. It did not read the RTL, the SDC in detail or the benches.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Spare flops left off the scan chains fail the floorplan and scan check, the stitcher would chain
       them anyway, and a fix that takes one puts an unscanned register into the function.
     - serious
     - Every spare flop is a scan flop stitched like any other, with only D tied.
     - make scan-flush on the spare base of every level (chain lengths in the release record); the spare
       check's flop items (checks/spares.py: SI, SE and CLK connected, CLK traced to its port); sign-off's
       equiv and rtl checks at every level with the spare flops in. The CI equivalence check of the placed
       slice takes the unused spare flops off its netlist's copy, since the RTL has no register to pair
       them with (checks/bypass_spare_flops.py); one that serves logic stays in
   * - S2
     - Release 1.2's fix needs 14 OR2-type gates in the sequencer's channel. With one OR2 and no OR3 a
       module, the ECO takes gates from up to 100 um away, about 200 um of wire a bit, and 1.2 already
       needed a x4 buffer for a 405 ps slew over 140 um.
     - serious
     - Two AND2, two OR2, an OR3 and a x4 buffer in each module, a dense cluster at the top's control
       logic, and a 30 um limit in the ECO script, which stops when a gate does not map.
     - the metal-only ECO of release 1.2's fix on the spare base (eco/metal_only.tcl), with each spare's
       distance, and sign-off's electrical and slack checks of the patched top at SS and FF
   * - S3
     - A 20 um grid over the top's 25,312 um2 of channels puts about 63 modules (1,070 cells, 2,140 tied
       pins) into channels whose global route was already 32 tracks over; padding cells by one site once
       raised the overflow from 16 to 301 tracks.
     - serious
     - The top's modules are sized from its own logic and placed beside it, channel by channel, and the
       spare base's global route may show no more overflow than release 1.2's.
     - the global-route overflow of the spare base against release 1.2's, with the congestion map, in the
       release record
   * - S4
     - A metal-only fix cannot add a hold buffer. Hold at FF is +3.7 ps in the slice, and the commonest
       flop fix (a flop fed by a neighbouring flop) would fail hold.
     - moderate
     - Each module holds a hold buffer, and every metal-only fix is timed at FF before sign-off.
     - FF hold of the patched top (sign-off slack, flat timing) in the ECO record
   * - S5
     - Spare flops on one clock cannot serve a fix in the AHB registers or on the hclk side of the
       configuration crossing: moving a spare's clock fails the frozen clock tree, and a clk flop adds an
       unlisted crossing.
     - moderate
     - Top modules near the AHB registers and the crossing hold hclk flops, all others clk flops, and the
       clock is part of each spare's name.
     - the spare inventory by clock and place in the hand-off; the spare check's clock trace and its
       --expect-clock hclk item at the top
   * - S6
     - A regular 20 um grid can miss a 12 um channel entirely, and the router moves neighbouring wires in an
       incremental route, so unrelated timing can shift.
     - minor
     - The top's modules are placed channel by channel, and the ECO is timed again with parasitics from the
       new routes.
     - the spare coverage figure of every level (checks/spares.py); timing before and after the ECO in the
       record

Power-recovery plan (release 3.0)
---------------------------------

A review of the plan's power recovery read the requirements, the plan, the specification and interface,
the power records and the RTL of the slice input, slice control, lag store, spectrum bank, SRAM wrapper,
port stages and gate, occasion sequencer, tone generator and combiner. It did not read the lanes, window,
rotators, normalizer, power store, report queue, AHB block, crossing, SDC or scripts. A second read of the
specification's power section against the RTL of freeze 3 is listed below it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Gating the slice input as a unit on the registered beat valid stops its alignment and bank
       accounting, which change on align_go and stream_release with no beat at the port. After a reset
       every port then waits with fft_ready low, and at the first stream change stream 1's passes read
       bank A. The lag store's shared request register loses gather requests the same way.
     - serious
     - Registers are gated, not units. Control state stays on the ungated clock, and each data register
       group is gated on its own load condition.
     - the port-trace comparison with freeze 2 (make port-trace) on the reset bench's align and skew runs
       and the bench's order and workload runs
   * - P2
     - A gate keyed to a unit's start closes before its work ends: root 7's pairing and the end report
       are lost, a stalled pairing under back-pressure loses its clock, and the energy pipeline freezes
       before the occasion energy is latched.
     - serious
     - Each enable is the group's load condition ORed with every in-flight state behind it, with its drain
       length in the specification.
     - the port-trace comparison on test=backpressure and test=workload; the bench-side checker of every
       gate (checks/gate_checks.sv), bound into every run of the comparison, which fails when a register
       of its group takes a new value while the gate is closed
   * - P3
     - Holding the gather buses when no pass runs blocks the last root's 25 gather requests, which all
       come after the last pass, in every occasion and in the zero-root occasion after every reset.
     - serious
     - Request and response stages are enabled on their own valid, and each tone-bus stage on the tone
       window at its own depth.
     - the port-trace comparison on every run of the bench and of the reset bench
   * - P4
     - A source that starts occasion n+1 while occasion n ends sends its first beats while no occasion is
       in flight, and an idle hold would drop about 439 beats of stream 0.
     - serious
     - Idle needs no slice loading or holding a stream, empty port stages and nothing pending, and the
       input path's data registers open on the beat valid whatever the idle hold says.
     - test=overlap of the overlap bench (tb/prach_overlap_tb.sv), compared with freeze 2 by port trace;
       test=idle_after with the idle hold probe (tb/prach_idle_hold_probe.sv), which fails the run when
       the idle hold is low in its idle window
   * - P5
     - Sign-off adds each SRAM's stated power as a constant, so an idle window reads at least about 58 mW
       before any clock or register power, and 20% of 144.0 mW cannot be met.
     - serious
     - The idle target is stated on the power less the stated SRAM power, against the busy figure on the
       same basis, and release 2.0's idle figure is measured the same way.
     - busy and idle power of 2.0 and 3.0 at both revisions in the power record (runs/power.rst) and the
       idle check (make idle-power)

A second review read the specification's power section against the RTL of freeze 3 (every file changed
from freeze 2, with the clock gate, port gate, reset synchronizer, spectrum and skid stages, twiddle, report
queue and crossing gates), checks/port_trace.py and the benches' run lists, ran the port-trace comparison
and a checker of the idle hold bound into its own build. It did not read the bench bodies, the idle check,
the power scripts, prach_slice_control, prach_ahb_regs, the twiddle ROM or the SRAM wrappers, and ran no
synthesis or timing.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - The idle hold never changes a gate's enable: its conditions hold every term that it masks a cycle
       earlier, so each held enable is already low (0 of 1,170 to 30,101 held cycles in seven runs).
     - moderate
     - The specification says that the hold closes nothing on its own and that the idle figures come
       from each group's own enable; the hold stays as the plan's guard.
     - the idle power runs (make idle-power), which measure what the groups' own enables give
   * - R3-2
     - fft0..3_valid fed the idle hold's flop through its AND, a new path from an input port to a flop
       outside the port stages.
     - moderate
     - The raw port term is removed; the spectrum stage's valid stands for a waiting beat.
     - the port-trace comparison on the changed RTL; the top's sign-off slack
   * - R3-3
     - The gather stages' enables come from the partitions' boundary flops across the channel to the
       gates' enable pins, a path that the port budgets were not set for.
     - minor
     - None in the RTL; the gates' enable paths are timed with the rest.
     - sign-off's slack check at the top (clock-gating checks of both revisions)
   * - R3-4
     - Ten assertions check "condition implies enable" where the enable is that condition, so they
       cannot fail on this RTL, and only one gate had been shown to fail the comparison.
     - minor
     - A fault at every level: the lane's drain (slice), the rotator lane's lag term (combiner) and the
       tone gate's drain (top), each caught by its checker in the workload run. The checkers moved out of
       the RTL into checks/gate_checks.sv, because sign-off's gate-level runs start other levels' RTL from
       random states, where an RTL assertion fired before reset had acted.
     - the [[fault]] entries lane_drain_cut, rotator_lag_term_dropped and gate_drain_cut
   * - R3-5
     - The text called the crossing's clk side ungated, though its shadow set keeps its gate from release
       1.0, and applied the rules to gates that freeze 1 already had.
     - minor
     - The rules name release 3.0's gates and list the older ones, and the crossing's handshake and
       synchronizer flops are named.
     - reading the specification's power section
   * - R3-6
     - A few registers that steer control sit behind their data group's gate (pairing positions, tone
       engine lag, issue_last and issue_skip).
     - minor
     - Listed as exceptions in the specification; each changes only in its group's enabled cycles.
     - the assertions of those gates and the port-trace comparison

# Sarcolite-PRACH

Sarcolite-PRACH is the high-speed-train PRACH detector of a base-station baseband chip. It takes the
839-bin spectra of 16 receive streams from the front-end FFT, forms lag products against each root's
reference tone, transforms the lag sums over the 839-delay grid, normalizes by the occasion's energy and
pairs peaks across the main and two alias windows. It reports preamble, timing and Doppler sign on a 64-bit
valid/ready link and is configured over AHB-Lite. It is built in ASAP7 as four slice partitions, a combiner
partition and a thin top, with 30 SRAMs, for a 980 ps clock and then 940 ps by timing ECO.

**Status.** The release 6.0 candidate is commit 75bdd82, whose design and flow are those of 97c30e2 (the
commit between them changes only signoff/pending, and the commits after it change only runs/, doc/images,
signoff/pending and this file, apart from 5d005ca and 7d3d91c, which add `make stream-bench-netlist` outside
the own checks and CI and change no stage's inputs). Its rtl/ holds RTL freeze 6, which mends two stream
errors that left freeze 5 out of step past the interface's bound: every port losing the same two whole
occasions, and one stream after stream 0 numbered two ahead. The release 5.0 candidate is commit a0c2aea,
the release 4.0 candidate a6ac8fc, release 3.0 07e8a38 and release 2.0 fb8e6c8, and each still builds from
its own commit.

One `make signoff` from a fresh clone of 75bdd82, with build/ empty, built both revisions of every level to
GDS in 1 hour 45 minutes and exited 0 (run release62, runs/release.rst). It gave SIGNOFF PASS at
prach_slice, prach_combiner and their 940 ps revisions, and SIGNOFF OPEN at prach_top and prach_top-940 on
the busy power goal alone: every check of both tops passed. Every own check of both revisions passed, the
flat timing among them, and `make handoff` wrote both revisions' views. The first run of 97c30e2
(release61) gave the same layouts and figures, and failed the 980 ps top only on the faults check's test
of the pending list, which still held release50c's flat hold row; 75bdd82 removed it.

**No top is signed off:** the busy power goal stays missed at both tops (148.89 mW at 980 ps against 144.0,
152.98 at 940 ps against 147.9), as listed in signoff/pending since release 3.0.

What changed from the 5.0 candidate (runs/freeze6.rst holds each fault's case, mend, test and trials):

- The sequencer's target falls back to the number of a held stream 0 that every other held stream 0 equals
  or is one after, when no slice holds a stream 0 of the expected number or the next. A slice sits out a
  stream only for a stream 0 of the number after or before the occasion's; a stream 0 two numbers away
  runs as loaded (interface, Spectrum ports). The drop now decides on the registered view of the slices,
  which kept the new logic off the 980 ps path into MIXED_COUNT.
- Five stream bench runs fail on freeze 5 and pass on freeze 6: two whole occasions lost or cut short on
  every port, and a stream numbered two ahead at stream 1, 2 or 3. The released bench's ahb run, changed
  in the lock, passes, and its four pending rows and the gate check's acceptance of its watchdog line are
  gone.
- The top's flow repairs hold from the spectrum and report inputs with 10 ps of margin and from the scan
  inputs with 40 ps. Release50c's flat timing had failed hold at nine fft2 inputs by 2.3 ps.
- The top's stage regions take their own fan-in gates and port buffers, the control units' registers are
  padded so that they spread along the north channel, and the north channel has no via stacks from the
  followpins to the M7 straps at x = 218.0, 239.6 and 261.2 um. The top's global route ends 2 tracks over
  the adjusted capacity, 2 in the main route (release50c: 1,073 and 214; release40d: 283 and 19).

Known gaps of freeze 6, listed and not closed: the busy power goal; the top's global route is not yet free
of overflow (2 tracks); the mutant figures stay below release 2.0's (slice control 85% against 90, combiner
control 90% against 95, the top 93.3% against 96.7% by its own bench); the recovery bound holds only for
errors that leave no port more than one occasion ahead (a 2-bit number cannot tell two ahead from two
behind); the stream cases at LANES = 1, cuts on fft2 and fft3, and both resets at once at every phase are
not benched. The 21 stream runs pass on release62's 980 ps netlists (`make stream-bench-netlist`, 18
minutes, outside the own checks), and the 940 ps netlists differ from them only in Vt swaps. The top's
hold at FF is +13.0 ps and the flat timing's +4.8 ps; the flat setup at 940 ps is +1.4 ps.

| power at FF (mW), release 6.0 candidate | 980 busy | 940 busy | 980 idle | 940 idle |
|---|---|---|---|---|
| prach_slice (each) | 30.43 | 31.30 | | |
| prach_combiner | 19.41 | 19.70 | | |
| whole block | 148.89 (target 144.0) | 152.98 (target 147.9) | 68.22 | 68.68 |
| whole block less the stated 53.6 mW | 95.29 | 99.38 | 14.62 (15.3% of busy) | 15.08 (15.2% of busy) |

Release 6.0 candidate figures: run release62 (75bdd82), from sign-off's power check and `make idle-power`;
release61 (97c30e2) gave the same.

### Release 5.0 candidate

The release 5.0 candidate is commit a0c2aea (the design and flow; the commits after it change
only runs/, doc/images, signoff/pending and this file). Its rtl/ holds RTL freeze 5, which mends three
faults of freeze 4: the block stayed out of step after some stream errors, a strong preamble on the last
delay of the last zone gave no report when it tied with the delay after the zones, and CORE_STATUS read 0
for up to four hclk cycles after hresetn rose. The release 4.0 candidate is commit a6ac8fc, release 3.0
commit 07e8a38 and release 2.0 commit fb8e6c8, and each still builds from its own commit.

One `make signoff` from a fresh clone of a0c2aea, with build/ empty, built both revisions of every level to
GDS in 1 hour 30 minutes (run release50c, runs/release.rst). It gave SIGNOFF OPEN at prach_slice,
prach_combiner and their 940 ps revisions, on the released bench's ahb rows alone (below), SIGNOFF OPEN at
prach_top-940 (those rows, the busy power goal and the partitions' verdicts), and SIGNOFF FAIL at prach_top
on the faults check. The flat timing check fails on the clean design of both revisions, hold -2.3 ps at SS
from nine fft2 data inputs to the fft2 port stage, whose clock the port-stage balance delayed by two
buffers; the top's own hold on those paths is +1.3 ps, and the flat timing takes the port budgets from a
register inside the combiner. That miss was found in this run and is not mended, and it is listed in
signoff/pending. Every other own check of both revisions passed, and `make handoff` wrote both
revisions' views.

**No level is signed off.** The released bench (locked) fails its ahb run on freeze 5, at every level, in
the bench, the gate-level runs, coverage and the mutants. That run sends two excess streams on fft1 and two
streams fewer three occasions later, stops its sources and wants every occasion closed, which holds only
while a late port runs as loaded to the end. Freeze 5 brings the port back in step instead, as the new
recovery rule requires, so the last occasion waits for fft1 streams that never come. No rule that recovers
by the second whole occasion can pass that run (runs/freeze5.rst). The run stays in and is listed in
signoff/pending for those four checks at every level. Coverage and the mutants need every run to pass, so
no coverage or mutant figure is measured for freeze 5. `make gate-check` still runs the ahb run with the
gate checkers and accepts only its watchdog line.

What changed from the 4.0 candidate (runs/freeze5.rst holds each fault's case, mend, test and runs):

- The sequencer keeps the expected occasion number and picks a target from it. It drops every loaded
  stream that is not a stream 0 or lies behind the target, starts once every slice holds a stream 0 of the
  target or the number after it, and takes the target's number. A slice that holds stream 0 of another
  number sits out the stream, stream 0 included. After any error that leaves no port more than one
  occasion ahead, the block is back in step at the latest at the second whole occasion (interface,
  Spectrum ports).
- The pairing's test at a zone's last delay is strict only where the next delay lies in a zone, so a tie
  with the delay after the last zone no longer hides the preamble (plan, Zones, pairing and reports; the
  model follows).
- hresetn no longer clears the hclk copy of the core's status word.
- Tests that fail on freeze 4 and pass on freeze 5: seven stream bench runs (lost occasions on one or two
  ports, a fifth stream on three ports, streams with another number), the cases bench's last_zone_tie and
  the reset bench's status_after_hresetn, each also in the top's sign-off benches and the gate check.
- The top's port-stage clock balance matches its registers through the timer's mapping (it had dropped
  every bus register), leaves the scan, test and reset inputs out of the port search, and runs last in the
  clock-tree stage. The first release run of freeze 5 (release50b, dd12824) failed both tops on port skew
  (64.3 ps against 49) for those reasons.

Known gaps of freeze 5, listed and not closed: the released bench's ahb run as above; the busy power goal;
the top's global-route overflow (1,073 tracks over the adjusted capacity in the main route and 214 at the
end, against release40d's 283 and 19); flat hold at the fft2 port inputs (below); the recovery bound holds only for errors that leave no port more
than one occasion ahead (a 2-bit number cannot tell two ahead from two behind); the stream cases at LANES =
1, cuts on fft2 and fft3, and both resets at once at every phase are not benched. The new bench runs ran in
the whole sign-off run, and status_after_hresetn in `make reset-bench-netlist` on its netlists; the stream
runs did not run on a netlist.

| power at FF (mW), release 5.0 candidate | 980 busy | 940 busy | 980 idle | 940 idle |
|---|---|---|---|---|
| prach_slice (each) | 30.43 | 31.30 | | |
| prach_combiner | 19.41 | 19.70 | | |
| whole block | 148.81 (target 144.0) | 152.90 (target 147.9) | 68.02 | 68.48 |
| whole block less the stated 53.6 mW | 95.21 | 99.30 | 14.42 (15.1% of busy) | 14.88 (15.0% of busy) |

Release 5.0 candidate figures: run release50c (a0c2aea), from sign-off's power check and `make idle-power`.

### Release 4.0 candidate

The release 4.0 candidate is commit a6ac8fc (the design and flow; the commits after it change
only benches, runs/, doc/, signoff/pending and this file). Its rtl/ holds RTL freeze 4, which mends four
faults of freeze 3 at the ports and crossings. Release 3.0 is commit 07e8a38 and release 2.0 commit fb8e6c8,
and each still builds from its own commit.

One `make signoff` from a fresh clone of a6ac8fc, with build/ empty, built both revisions of every level to
GDS in 3 hours 40 minutes on a shared machine (run release40d, runs/release.rst). It gave SIGNOFF PASS at
prach_slice, prach_combiner, prach_slice-940 and prach_combiner-940, and SIGNOFF OPEN at prach_top and
prach_top-940: every check passes there, and only the busy power goal stays open (148.81 mW against 144.0
at 980 ps, 152.91 mW against 147.9 at 940 ps), as in release 3.0. **Neither top is signed off while that
goal is open**; signoff/pending holds the row with its three attempts. Every own check of both revisions
passed, and `make handoff` wrote both revisions' views.

The first release run of freeze 4 (release40c, 8b8a81a) failed both tops on clocks, electrical and
exceptions. a6ac8fc mends each cause in the top's flow and constraints (runs/freeze4.rst, Top sign-off at
freeze 4):

- the tone generator, which the flow left free at the combiner's north-east corner across the gather
  buses of slices 2 and 3, is held in the channel between the combiner and slice 2 (slew 0.79 ns to
  0.265 ns; main global route 1,219 tracks over to 283);
- the port-tree step also delays port registers that are clocked early (port skew 68.7 ps to 23.5 ps);
- the constraints time rst_n through the synchronizers' asynchronous clear arcs, so that the bound to the
  falling-edge stages, on which the interface's closing edge rests, matches paths and is met (it read
  -506 ps on release40c's layout).

What changed from 3.0 (runs/freeze4.rst holds each fault's case, mend, test and layouts):

- The sequencer compares the slices' loaded streams with what the occasion needs: at the first pass of
  streams 1 to 3 a slice that holds stream 0 of another number sits out the stream, and at an occasion
  start a stream 0 one number behind the stream 0 of two or more other slices is dropped. A stream cut
  short or lost on any port then puts the block back in step by the first whole occasion after the error
  (the interface, Spectrum ports).
- The paired-peak test at a zone's last delay is strict, so a tie across a zone edge gives one report, in
  the later zone (the plan, Zones, pairing and reports; the model follows).
- Each port stage and the configuration crossing's clk-side flags take a reset synchronizer of their own,
  two asynchronously cleared stages and a falling-edge stage, so that a fall of rst_n from any clock
  reaches every flop of a port at one clk edge, the first or second after the fall; the rest of the core
  resets a cycle later and holds the port flops too. The test bypass of each synchronizer is a kept gate.
- The status loop is two-phase, so the status word is copied only while it is stable, whatever either
  reset does.
- Each fault has a test of the project's own that fails on freeze 3 and passes on freeze 4: the stream
  bench (tb/prach_stream_tb.sv, eight runs of streams cut short, an extra bench of the top's sign-off and
  a part of `make gate-check`), case edge_tie of the cases bench, sign-off's crossing check without the entry that took every path from rst_n on its
  reason (589 crossings listed on freeze 3, none on freeze 4), and the reset bench's runs close_phase,
  status_hresetn, status_rst_n_0, status_rst_n_1 and status_rst_pair with the status checker
  (checks/status_checks.sv).
- `make checks` runs `make gate-check`, the gate checkers of checks/gate_checks.sv on every run of the
  released, reset, overlap and stream benches on rtl/ alone, in place of `make port-trace`, since freeze 4 changes
  the ports' behaviour on purpose. `make port-trace`, release 3.0's comparison of freeze 3 with freeze 2,
  stays in the tree outside the checks and CI, and runs as released at commit 07e8a38.
- Every level's base is built again from freeze 4 with release 3.0's flow, floorplans and 940 ps rounds.

Known gaps of freeze 4, listed and not closed: an excess stream on exactly three ports is not recovered, and
the occasion that an error hits reports from the streams that it holds, which only MIXED_COUNT shows (both
as the interface states); LANES = 1, cuts on fft2 and fft3 and both resets pulsed in the same cycles at
every phase are not benched; the slice's branch for a held pass that is not last runs only at the top
(slice branches 99.43%). Two bench runs added after the release run (47c723e; runs/bench.rst, Release
4.0 candidate) close the top's other two gaps of the release runs: the stream bench's port2_excess1 sends
one stream twice on fft2, so that the next occasion start drops a stale stream 0, and the reset bench's
status_close pulses rst_n inside back-to-back STATUS and CORE_STATUS reads and kills mutant 24 (the
crossing's flag synchronizer's falling-edge stage stuck at 1). status_close holds CORE_RESET to the
plan's edge (Clocks and resets), which is tighter than the interface's four hclk cycles. These two runs
passed sign-off's bench, coverage and mutants checks and `make reset-bench` on the RTL, and status_close
passed `make reset-bench-netlist` on release40d's netlists (25 s); they have not run in a whole sign-off
run, and port2_excess1 has not run on a netlist.

| power at FF (mW), release 4.0 candidate | 980 busy | 940 busy | 980 idle | 940 idle |
|---|---|---|---|---|
| prach_slice (each) | 30.43 | 31.30 | | |
| prach_combiner | 19.20 | 19.48 | | |
| whole block | 148.81 (target 144.0) | 152.91 (target 147.9) | 68.08 | 68.54 |
| whole block less the stated 53.6 mW | 95.21 | 99.31 | 14.48 (15.2% of busy) | 14.94 (15.0% of busy) |

Release 4.0 candidate figures: run release40d (a6ac8fc), from sign-off's power check and `make idle-power`;
the split by unit and kind (`make power-split`) was not run for it.

### Release 3.0

Release 3.0, power recovery at both revisions with every output cycle-identical to release 2.0, is commit
07e8a38. One `make signoff` from a fresh clone of 07e8a38, with build/ empty, built both revisions of every level to
GDS in 1 hour 47 minutes (run release30e, runs/release.rst) and gave SIGNOFF PASS at prach_slice,
prach_combiner, prach_slice-940 and prach_combiner-940, and SIGNOFF OPEN at prach_top and prach_top-940:
every check of both tops passed but the goals, where the busy power goal is open (148.49 mW against 144.0,
152.56 mW against 147.9) and stays on signoff/pending after three attempts. **The tops of release 3.0 are
therefore not signed off.** Every own check of both revisions passed, and `make handoff` wrote both
revisions' views.

What changed from 2.0:

- rtl/ moves to RTL freeze 3: freeze 2 (release 1.2's reset-status patch) with register clock gates
  through prach_clock_gate, test enable on scan_en, on the data register groups of every level (35 gates,
  about 4,600 flops), each enabled on its load condition or valid with its drain and forced open in reset;
  the gather and tone-bus stages on their own valids; and an idle hold in the sequencer (doc/plan.rst,
  Power). Control state, boundary flops, port stages, the port gate, reset synchronizers and spare flops
  stay on clk.
- `make port-trace` compares every port of the top at every value change in every run of the released
  bench, the reset bench and the new overlap bench (occasions that start while the previous one is
  paired, an idle window, a held stream, a reset in idle) on freeze 3 against freeze 2: 31 of 31 runs
  match. Bench-side checkers (checks/gate_checks.sv) fail a run when a register changes behind a closed
  gate; a fault at each level (a cut drain or a dropped term) fails the comparison. An idle hold probe in
  the overlap bench holds the idle hold high through its idle window.
- Every level's base is built from rtl/; the top no longer takes a metal-only ECO, and its 940 ps rounds
  start from its base. A post-route power-recovery stage (flow/power_recovery.tcl) sizes the partitions'
  cells down on paths above 52 ps at SS, keeps the clock tree, the scan enable tree and the ports, reroutes
  and times hold again. The top's east channel takes three spare modules beside the scan port buffers. The
  top's gates with long nets take ICGx4, and its hold margin is 15 ps.
- The 940 ps revision takes two rounds in each partition (RVT to LVT, then LVT to SLVT) and one at the top,
  and the partitions' rounds aim 22 ps (slice) and 26 ps (combiner) past 940 ps, because on freeze 3 their
  views' minimum period lies 15 to 18 ps above their own timing.
- Each configuration carries a power goal, and `make idle-power` checks the idle target. `make
  power-split POWER_RELEASE=30` splits both releases' power by level, unit and kind (runs/power.rst).

| power at FF, 980 ps (mW) | 2.0 busy | 3.0 busy | 2.0 idle | 3.0 idle |
|---|---|---|---|---|
| prach_slice (each) | 32.10 | 30.43 | 16.27 | 12.41 |
| prach_combiner | 22.89 | 19.18 | 19.34 | 14.71 |
| prach_top, own cells | 8.65 | 7.57 | 5.32 | 3.37 |
| whole block | 159.96 | 148.49 (target 144.0) | 89.72 | 67.70 |
| whole block less the stated 53.6 mW | 106.36 | 94.89 | 36.12 (34.0% of busy) | 14.10 (14.9% of busy) |
| service average over 1 ms | 113.51 | 95.06 | | |

| power at FF, 940 ps (mW) | 2.0 busy | 3.0 busy | 2.0 idle | 3.0 idle |
|---|---|---|---|---|
| prach_slice (each) | 32.99 | 31.30 | 16.48 | 12.46 |
| prach_combiner | 23.32 | 19.47 | 19.62 | 14.79 |
| prach_top, own cells | 9.01 | 7.88 | 5.54 | 3.50 |
| whole block | 164.30 | 152.56 (target 147.9) | 91.08 | 68.14 |
| whole block less the stated 53.6 mW | 110.70 | 98.96 | 37.48 (33.9% of busy) | 14.54 (14.7% of busy) |

3.0 figures: run release30e (07e8a38); the whole-block idle figures add each level's idle run as
runs/power.rst describes. The gains by kind at 980 ps, busy: register clock pins 24.36 to 17.48 mW, the
register outputs and logic 59.14 to 56.49 mW, the clock tree 13.54 to 11.61 mW (runs/power.rst).

### Release 2.0

Release 2.0 is commit fb8e6c8 (the design and flow; it differs from 4829b80, the first release
run's commit, only in the top's 940 ps round, and the record's commits after it change only runs/, doc/,
signoff/pending and this file). Every level's base now carries spare cells in its base layers, so that a fix
found after tapeout changes only metal and via masks, and release 1.2's fix of fault R1 is carried onto
the new base's routed top as a metal-only ECO (runs/spare_base.rst, runs/metal_eco.rst):

- spare modules of 21 RVT cells (inverters, a x4 buffer, NAND2, NOR2, AND2, OR2, NAND3, NOR3, OR3, AOI22,
  OAI22, XOR2, a hold buffer, a scan flip-flop, and a TIELO and TIEHI that hold every input), inserted by the
  flow before the logic and fixed: 32 modules (672 cells) in each slice, 37 (777) in the combiner and 40
  (840; 32 on clk, 8 on hclk beside the AHB registers and the configuration crossing) in the top;
- every level's 980 ps base built again from RTL freeze 1 with its spares (the spare base), with release
  1.2's outlines, pins, macros and power grid; the top's global route of the spare base is 3 tracks over
  the adjusted capacity after repair and 6 in the main route, against 1.2's 32 and 16, none over the
  physical tracks;
- the fix (RTL freeze 2) as data (eco/reset_status.eco) wired by eco/metal_only.tcl onto 20 free spares,
  each within 27.4 um of the logic that it joins (the limit is 30 um): 77 pins rewired, 20 nets added,
  49 nets routed again, no cell added, moved, resized or removed; the top's GDS differs from the spare
  base's only on M2 to M7 and V1 to V6 (M1 and every base layer unchanged), and sign-off's frozen check
  keeps base_layers, ports, pins, pin_order, outline and clock_tree.

One `make signoff` from a fresh clone of fb8e6c8, with build/ empty, built both revisions of every level
to GDS in 2 hours 25 minutes and gave SIGNOFF PASS at prach_slice, prach_combiner and prach_top (980 ps)
and at prach_slice-940, prach_combiner-940 and prach_top-940, and every own check of both revisions
passed (runs/release.rst, run release20b). The first such run, of 4829b80, gave the same six verdicts but
missed the 940 ps revision's flat timing by 9.1 ps on the top's fft3 port paths, which fb8e6c8 mends by
letting the top's 940 ps round aim 13 ps further. `make handoff` wrote both revisions' views with each
level's spare inventory. The release bars were not run, since signoff/pending still holds the project's own
item on the top's global-route overflow.

What changed from 1.2:

- the spare modules (flow/spares.tcl, the top's sites in flow/prach_top/spare_sites.tcl), an own spare
  check of inventory, wholeness and coverage (checks/spares.py, `make spare-check`), and the inventory in
  the hand-off (LEVEL_spares.csv);
- the top's fix is a metal-only ECO of the spare base in place of 1.2's cell-adding patch, compared layer by
  layer with the base (eco/compare_gds.py --metal-only), and frozen in base_layers as well;
- the top's post-tree script removes the tree buffers that the port-stage step leaves without a load (2 on
  this base; 1.2's top kept six);
- the 940 ps rounds: the slice takes one round as well, the partitions' rounds aim 12 ps beyond the goal
  so that their views hold it at the top, the top's round aims 18 ps beyond it so that flat timing holds
  too, and the top's netlist comparison declares its round's resized cells;
- the reset bench adds runs in which the ports take bin 0 at different cycles, and a case that shows the
  pass-done mask is needed (runs/reset_bench.rst);
- the CI equivalence check of the placed slice takes the unused spare flops off its netlist's copy.

Release 1.2 (commit d55c6df), release 1.1 (commit dc9e667) and release 1.0 (commit dc67323) still build as
released: rtl/ holds RTL freeze 1, and each commit's `make signoff` rebuilds its own layouts.

The routed top of the release 4.0 candidate (run release40d's picture, the tone generator in the channel east of the combiner; the spares are too small to show at
this scale):

![routed top](doc/images/prach_top.png)

The metal-only patch in the channel of the sequencer and the port gate, with the spares that it takes and
its new nets highlighted (generated by `make doc/images/prach_top_patch.png`):

![metal-only patch of release 2.0](doc/images/prach_top_patch.png)

The edges that the spare base's global route left over the adjusted capacity after repair, over its
placement (generated by `make doc/images/prach_top_congestion_spares.png`):

![congestion of the spare base](doc/images/prach_top_congestion_spares.png)

## Targets and measured results

The table holds release 2.0's figures, which stand while the tops of release 3.0 and of the 4.0
candidate are not signed off; the rows at its end are release 3.0's, from its release run release30e, and
the 4.0 candidate's, from run release40d (release40c where named), the 5.0 candidate's, from run
release50c, and the 6.0 candidate's, from run release62. Figures come from the runs named in the
last column; runs/runs.csv holds them all, and runs/*.rst the records. release20b is the release run of 2.0 (a fresh clone of fb8e6c8); release20, the first run (a
fresh clone of 4829b80), differs from it only in the top's 940 ps round, and gave the same figures elsewhere. Every figure that crosses an SRAM rests on its
typical-only view and is an estimate, as are power and IR drop, which rest on the SRAMs' stated power.

| target | specification | 980 ps base | 940 ps ECO | run (commit) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | PASS at every level | PASS at every level, goal period_ns at most 0.94 | release20b (fb8e6c8) |
| main clock, setup SS | 980 ps, then 940 ps, with OCV | +38.2 / +23.5 / +14.5 ps (slice / combiner / top on the partitions' views; 1.2: +38.8 / +15.8 / +37.8); flat +6.3 ps | +3.2 / +4.7 / +17.4 ps; flat +0.4 ps (release20, at 4829b80: top +3.6 ps, flat -9.1 ps, missed) | release20b (fb8e6c8) |
| main clock, hold FF | met | +2.4 / +8.0 / +8.1 ps; flat +8.1 ps | +2.4 / +8.0 / +8.1 ps; flat +8.1 ps | release20b (fb8e6c8) |
| ECO rounds | at most 4 a level, 2% changed, 28% SLVT | | slice 1 (60 Vt swaps, 0.22% resized), combiner 1 (34 Vt swaps, 0.09%), top 1 (9 resized, 6 of them Vt swaps; 4829b80: 2, 1); none added or moved at any level; SLVT 0% | release20b (fb8e6c8) |
| fabric clock | 400 MHz | met at SS and FF | met | release20b |
| scan shift | 100 MHz | shift setup +2.74 / +2.73 / +4.07 ns | as base | release20b |
| occasion time | at most 1,020,408 cycles (1 ms at 980 ps) | 336,958 cycles, pass overhead 8 | 336,962 cycles (bench at 940 ps) | release20b |
| cells | 24,000 a slice, 18,000 combiner (planned 28,000 since the trial), 10,000 top | 21,427, 27,761, 10,842 synthesized (the top from the patched RTL); 24,931, 33,681, 18,008 placed (sign-off count, spares included) | no cell added | release20b |
| utilization | 50% slice, 52% combiner | 49.69%, 51.76% with the spares (1.2: 49.08%, 51.21%) | same | release20b |
| spare cells (release 2.0) | spare modules of every kind in every level's base layers | slice 32 modules, 672 cells (2.0% of logic and spare area), a module within 15.4 um of every logic cell and each kind within 18.6 um; combiner 37, 777 (1.6%), 15.1 um and 18.3 um; top 40, 840 (32 clk, 8 hclk; 3.8%), 126.2 um (64.6% of logic cells within 15 um, 91.6% within 30 um, 99.6% within 60 um; the farthest are the east edge's port buffers) | the top's 20 spares taken by the fix | release20b |
| top channels | at most 12 um | 12 um | same | release20b |
| top global route | no overflow | missed: 3 tracks over the adjusted capacity after repair and 6 in the main route, none over the physical tracks (1.2: 32 and 16); detailed route clean; on signoff/pending | same layout | spare_base, release20b |
| static IR drop | 3% a rail (0.5% each partition, 2.5% top) | top 1.73%, slice 0.40%, combiner 0.30%; summed VDD 2.14%, VSS 1.74% | top 1.80%, slice 0.42%, combiner 0.31%; summed VDD 2.23%, VSS 1.82% | release20b (fb8e6c8) |
| clock slew, port skew of clk (top) | 60 ps, 49 ps (47 ps at 940) | 29.0 ps, 32.8 ps | 29.0 ps, 32.8 ps | release20b (fb8e6c8) |
| SLVT share | at most 28%, 15% planned | 0% at every level | 0% at every level | release20b |
| partition views | within 2 ps of the partition's own sign-off at SS and FF, never optimistic (release 1.1's aim) | none optimistic; minimum period at SS: slice +3.55 ps, combiner +4.23 ps above the block's; misses, both pessimistic: those, and the combiner's hold arcs on the gather valid inputs up to 5.6 ps | slice +2.95 ps (view 939.71 ps), combiner 0.00 ps; the combiner's hold arcs as at 980 | release20b (fb8e6c8) |
| bench, mutants, coverage | sign-off bars | bench passes on the patched RTL; mutants 96.7% / 100% / 96.7%; lines and branches 100% | same RTL | release20b |
| reset pulses (release 1.2, widened in 2.0) | a pulse of rst_n or hresetn of any width is safe (design review R1) | reset bench of 14 runs, skewed alignment windows and the pass-done case included: fails 8 of 14 on RTL freeze 1, passes on the patched RTL and on the patched top's netlist with the partitions' | same RTL | reset_bench, release20b |
| metal-only ECO of the top (release 2.0) | the fix changes only metal and via layers; each gate on a spare within about 30 um; equivalent to the new RTL | 20 spares within 27.4 um, 77 pins rewired, 20 nets added, 49 routed (51 in sign-off's count); no cell added, moved, resized or removed; GDS changed on M2 to M7 and V1 to V6 only (77.0 um2 of XOR), METAL ONLY PASS; frozen base_layers, ports, pins, pin_order, outline and clock_tree PASS; equiv and rtl PASS; setup +14.7 ps before, +14.5 ps after | the 940 ps top carries the same change list (netlist comparison PASS) | metal_eco, release20b (fb8e6c8) |
| sign-off (release 3.0) | SIGNOFF PASS at every level | PASS prach_slice, prach_combiner; OPEN prach_top (power goal alone), so the top is not signed off | PASS prach_slice-940, prach_combiner-940; OPEN prach_top-940 (power goal alone) | release30e (07e8a38) |
| main clock (release 3.0), setup SS / hold FF | met, with the release's margins | setup +38.1 / +24.3 / +72.4 ps (slice / combiner / top on the views), flat +31.2 ps; hold +12.3 / +3.4 / +6.5 ps, flat +6.6 ps | setup +21.9 / +20.5 / +48.4 ps, flat +4.9 ps; hold +12.3 / +3.5 / +6.5 ps, flat +6.6 ps; port skew 37.8 ps (limit 47) | release30e (07e8a38) |
| ECO rounds (release 3.0) | at most 4 a level, 2% changed, 28% SLVT | | slice 2 (3 to LVT, 627 to SLVT; 1.58% SLVT), combiner 2 (527 to LVT, 320 to SLVT; 0.55% SLVT), top 1 (no change); none added or moved | release30e (07e8a38) |
| spare cells (release 3.0) | modules as in 2.0, one within reach of the top's east-edge port buffers | slice 32 modules (672 cells), a module within 15.52 um of every logic cell; combiner 37 (777), 15.42 um; top 43 (903), 74.89 um (2.0: 126.23 um) | same layout | release30e (07e8a38) |
| busy power (release 3.0) | at most 144.0 mW (980) and 147.9 mW (940) at the top; no partition above its 2.0 figure | whole block 148.49 mW, slice 30.43, combiner 19.18, top cells 7.57: the top's goal missed after three attempts (signoff/pending) | whole block 152.56 mW, slice 31.30, combiner 19.47, top cells 7.88; goal missed | release30e (07e8a38) |
| idle power (release 3.0) | idle less the stated SRAM power at most 20% of busy on the same basis | 14.9% (whole block 67.70 mW idle, 14.10 less the stated 53.6) | 14.7% (68.14 mW) | release30e (07e8a38) |
| cycle identity (release 3.0) | every output port in every cycle as freeze 2, on every bench run | PORT TRACE PASS, 31 of 31 runs, 41 ports; fails with one gate's drain cut | same RTL | release30e (07e8a38) |
| mutants and coverage (release 3.0) | at least release 2.0's figures | lines and branches 100% at every level; mutants slice 96.7% / 85% (2.0: 96.7 / 90), combiner 100 / 90 with the cases bench (100 / 95), top 93.3 / 95 (96.7 / 95): missed, the nine survivors argued in runs/bench.rst | same at 940 ps | release30e (07e8a38) |
| top global route (release 3.0) | no more overflow than release 2.0 (3 tracks after repair) | missed: 9 tracks over the adjusted capacity at the end of global routing (4 in the main route and after repair_design, 18 after repair_timing), none over the physical tracks; detailed route clean; on signoff/pending | same layout | release30e (07e8a38) |
| sign-off (4.0 candidate) | SIGNOFF PASS at every level | PASS prach_slice, prach_combiner; OPEN prach_top (power goal alone, every check passes), so the top is not signed off (release40c at 8b8a81a: FAIL on clocks, electrical, exceptions) | PASS prach_slice-940, prach_combiner-940; OPEN prach_top-940 (power goal alone) | release40d (a6ac8fc) |
| main clock (4.0 candidate), setup SS / hold FF | met, with the release's margins | setup +38.1 / +19.8 / +31.3 ps (slice / combiner / top on the views), flat +30.0 ps; hold +12.3 / +7.3 / +11.9 ps, flat +7.4 ps | setup +21.9 / +15.6 / +18.1 ps, flat +4.9 ps; hold +12.3 / +6.8 / +11.9 ps, flat +7.4 ps | release40d (a6ac8fc) |
| clock port skew of clk (4.0 candidate) | 49 ps (47 ps at 940) | 23.5 ps (release40c: 68.7 ps, missed) | 23.5 ps | release40d (a6ac8fc) |
| max slew (4.0 candidate) | the library's limits | 0.265 ns against 0.32, no pin over (release40c: 0.79 ns on 28 pins, missed) | same | release40d (a6ac8fc) |
| closing edge of the ports after rst_n falls (4.0 candidate) | the interface's figures (first edge for a fall at least 0.9 of a period before it) | the bound from rst_n to the falling-edge stages (0.35 of a period) is timed through the clear arcs and met at every corner, not the worst path at any; the reset bench's close_phase run passes at RTL and on the netlists, without delays | same | release40d (a6ac8fc) |
| ECO rounds (4.0 candidate) | at most 4 a level, 2% changed, 28% SLVT | | slice 2 (3 to LVT, 627 to SLVT; 1.58% SLVT), combiner 2 (423 to LVT, 398 to SLVT; 0.66% SLVT), top 1 (2 Vt swaps); none added or moved | release40d (a6ac8fc) |
| busy and idle power (4.0 candidate) | busy at most 144.0 mW (980) and 147.9 mW (940); idle less the stated SRAM power at most 20% of busy | busy 148.81 mW, missed (signoff/pending); idle 15.2% | busy 152.91 mW, missed; idle 15.0% | release40d (a6ac8fc) |
| mutants and coverage (4.0 candidate) | at least release 2.0's and 3.0's figures | in the release run, missed: lines and branches 100% / 100% combiner, 100% / 99.43% slice, 99.51% / 99.80% top; mutants slice 96.7% / 85%, combiner 100 / 90, top 93.3 / 100 with survivors 22 and 24. With 47c723e's two bench runs (bench, coverage and mutants checks alone): top 100% / 100%, mutants 96.7 / 100 with survivor 22; the slice's 99.43% stays missed | same | release40d (a6ac8fc); so_tb (47c723e) |
| fault tests of freeze 4 | each fails on freeze 3 and passes on freeze 4 | stream bench 8 of 8 FAIL / PASS; edge_tie FAIL / PASS; crossings 589 unlisted / PASS; reset bench 17 of 19 FAIL / PASS (RTL and netlists); gate check 44 of 44 runs PASS | same RTL | runs/freeze4.rst, release40c (8b8a81a) |
| top global route (4.0 candidate) | no overflow | missed: 283 tracks over the adjusted capacity in the main route, 19 at the end of global routing (release40c: 1,219 and 377), none over the physical tracks; detailed route clean; on signoff/pending | same layout | release40d (a6ac8fc) |
| sign-off (5.0 candidate) | SIGNOFF PASS at every level | OPEN prach_slice, prach_combiner (the released bench's ahb run alone); FAIL prach_top (faults: the flat timing check fails on the clean design) | OPEN prach_slice-940, prach_combiner-940 (ahb alone), prach_top-940 (ahb, power goal) | release50c (a0c2aea) |
| main clock (5.0 candidate), setup SS / hold at the worst corner | met, with the release's margins | setup +38.1 / +31.9 / +33.0 ps (slice / combiner / top on the views), flat +31.4 ps; hold +12.3 / +4.3 / +1.3 ps, flat -2.3 ps at SS, missed (fft2 inputs) | setup +21.9 / +26.1 / +19.0 ps, flat +1.4 ps; hold +12.3 / +4.2 / +1.1 ps, flat -2.3 ps, missed | release50c (a0c2aea) |
| clock port skew of clk (5.0 candidate) | 49 ps (47 ps at 940) | 27.5 ps (release50b: 64.3 ps, missed) | within the limit (clocks PASS) | release50c (a0c2aea) |
| ECO rounds (5.0 candidate) | at most 4 a level, 2% changed, 28% SLVT | | slice 2 (3 to LVT, 627 to SLVT; 1.6% SLVT), combiner 2 (73, then 523 resized; 0.8% SLVT), top 1 (5 Vt swaps); none added or moved | release50c (a0c2aea) |
| busy and idle power (5.0 candidate) | busy at most 144.0 mW (980) and 147.9 mW (940); idle less the stated SRAM power at most 20% of busy | busy 148.81 mW, missed (signoff/pending); idle 15.1% | busy 152.90 mW, missed; idle 15.0% | release50c (a0c2aea) |
| mutants and coverage (5.0 candidate) | at least release 2.0's and 3.0's figures | not measured: both need every run to pass, and the released bench's ahb run fails (signoff/pending) | same | release50c (a0c2aea) |
| fault tests of freeze 5 | each fails on freeze 4 and passes on freeze 5 | stream bench 7 of 7 FAIL / PASS; last_zone_tie FAIL / PASS; status_after_hresetn FAIL / PASS (both simulators; passes on the netlists); gate check 54 runs, 53 PASS and the listed ahb miss | same RTL | runs/freeze5.rst, release50c (a0c2aea) |
| top global route (5.0 candidate) | no overflow | missed: 1,073 tracks over the adjusted capacity in the main route, 214 at the end (release40d: 283 and 19), none over the physical tracks; detailed route clean; on signoff/pending | same layout | release50c (a0c2aea) |
| sign-off (6.0 candidate) | SIGNOFF PASS at every level | PASS prach_slice, prach_combiner; OPEN prach_top (power goal alone) | PASS prach_slice-940, prach_combiner-940; OPEN prach_top-940 (power goal alone) | release62 (75bdd82) |
| main clock (6.0 candidate), setup SS / hold at the worst corner | met, with the release's margins | setup +38.1 / +31.9 / +26.8 ps (slice / combiner / top on the views), flat +31.4 ps; hold +12.3 / +4.3 / +13.0 ps, flat +4.8 ps (release50c: flat -2.3 ps, missed) | setup +21.9 / +26.1 / +18.3 ps, flat +1.4 ps; hold +12.3 / +4.2 / +13.0 ps, flat +4.8 ps | release62 (75bdd82) |
| clock port skew of clk, max slew (6.0 candidate) | 49 ps (47 ps at 940); the library's limits | 29.6 ps at TT (26.6 ps at SS), 0 of 404 port registers over; slew 0.246 ns against 0.32 | same | release62 (75bdd82) |
| ECO rounds (6.0 candidate) | at most 4 a level, 2% changed, 28% SLVT | | slice 2 (3 to LVT, 627 to SLVT; 1.6% SLVT), combiner 2 (73, then 523 resized; 0.8% SLVT), top 1 (25 resized, 21 of them Vt swaps); none added or moved | release62 (75bdd82) |
| busy and idle power (6.0 candidate) | busy at most 144.0 mW (980) and 147.9 mW (940); idle less the stated SRAM power at most 20% of busy | busy 148.89 mW, missed (signoff/pending); idle 15.3% | busy 152.98 mW, missed; idle 15.2% | release62 (75bdd82) |
| mutants and coverage (6.0 candidate) | at least release 2.0's and 3.0's figures | lines and branches 100% at every level; mutants slice 96.7% / 85%, combiner 100 / 90, top 93.3 / 100 by its own bench (96.7 / 100 with the reset and overlap benches), survivor 22: mutants missed (signoff/pending) | same | release62 (75bdd82) |
| fault tests of freeze 6 | each fails on freeze 5 and passes on freeze 6 | stream bench 5 of 5 FAIL / PASS; the 16 earlier stream runs and the released bench's changed ahb run pass; gate check 59 of 59 runs PASS | same RTL | runs/freeze6.rst, release62 (75bdd82) |
| top global route (6.0 candidate) | at most release40d's 283 tracks in the main route and 19 at the end; no overflow | 2 tracks over the adjusted capacity in the main route and 2 at the end, none over the physical tracks; detailed route clean; no overflow stays on signoff/pending | same layout | release62 (75bdd82) |

## Hand-off

`make handoff` writes each revision's views into `build/handoff/REVISION/LEVEL/` (980 and 940; prach_slice,
prach_combiner, prach_top): the routed database and GDS (the top's merged with its partitions'), the LEF
abstract, Liberty and SPEF at SS, TT and FF, the netlist, the SDC of each mode as the timer writes it,
and the level's spare inventory (LEVEL_spares.csv: every spare's name, module, clock, kind, master, place
and whether a fix has taken it). doc/integration.rst holds the integration notes, with how a metal-only
fix is made: the script, the distance rule, the check of the base layers and what a spare flop can serve.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | the design plan (specification), the interface, port budgets, the model note and the design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact Python model and the generator of the bench's cases |
| tb/ | the self-checking top-level testbench, the reset, overlap and stream benches and SRAM models |
| tests/ | model tests and the generated cases (tests/cases/) |
| constraints/ | SDC per level, both modes; the ECO's period through CLK_PERIOD_PS |
| flow/ | floorplan, pins, power grid, spare modules, scan and placement scripts and settings per level |
| eco/ | release 1.2's RTL patch, its change list as data (reset_status.eco) and the metal-only ECO of the top with its comparisons (netlist, GDS metal-only, synthesis, partitions); the timing ECO's rounds and their timing, the round check, frozen table, path classes and the comparison with sign-off |
| checks/ | the project's own checks (spare inventory and coverage, scan flush, four-state reset, reset bench on RTL and netlists, stream bench on the netlists, flat timing, level sums, targets, partition views) |
| signoff/ | sign-off configurations of both revisions, the locked limits and the pending list |
| runs/ | the run table and the records of runs that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools; see tools/README.rst |

## Tools

The project needs the installed `signoff` command, which is its sign-off, OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Verilator and Python 3 with NumPy, pytest and the klayout module. The synthesis, place-and-route,
simulation and equivalence tools, their versions and which of them runs each step are listed in
tools/README.rst.

## Test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants` at every level, synthesis and the
flow through placement of prach_slice with its checks, the equivalence of that netlist with the RTL,
`signoff run --early` at every level and the floorplan and scan target check.

`make signoff` builds every level of both revisions to GDS, the ECO's rounds included, signs each level off
and runs the own checks; `make signoff-980` and `make signoff-940` take one revision. It builds the layouts
side by side (SIGNOFF_JOBS, 6 by default, each flow at eight threads) while whole sign-off runs go one at a
time under a lock, a partition's before its top. `SIGNOFF_FLAGS=--release` applies the release bars and
`--record` writes runs/signoff.csv.

Sign-off counts the reset bench and the overlap bench ([[extra_bench]] of the top) in coverage and
mutants, whose runs must all pass with no mutant on, so CI runs them at RTL; sign-off's gate runs take the
released bench alone. The own checks run the reset bench on the RTL (`make reset-bench`) and on the top's
netlist with the partitions' netlists (`make reset-bench-netlist`); `make stream-bench-netlist`, outside the
own checks and CI, runs the stream bench on those netlists; and `make gate-check` runs every run of
the released, reset, overlap and stream benches on rtl/ with the gate checkers of checks/gate_checks.sv
bound in. `make port-trace` (release 3.0's comparison of every port of the top at every value change with
RTL freeze 2, rebuilt from fb8e6c8 and eco/reset_status.patch) is outside the own checks and CI, and runs
as released at commit 07e8a38. `make
idle-power` and `make idle-power-940` run sign-off's power check on the idle bench's window at every level
and hold the idle power less the stated SRAM power to 20% of the busy power on the same basis, and `make
power-split` splits both by level and unit (flow/power.mk). `make spare-check` lists every level's spares
and their coverage.

`build/` is a link to a folder under /var/cache on the development machine and an empty folder in CI.

Release runs
============

Release 4.0 candidate: run release40c
-------------------------------------

Run release40c is the release run of RTL freeze 4: a fresh clone of 8b8a81a into a new folder, with build/ a
link to an empty folder and the locked limits beside it, and ``make signoff SIGNOFF_FLAGS=--record``. It
started at 08:59:36 UTC on 2026-12-23 and ended at 12:28:45 UTC, after 3 hours 29 minutes, while a trial
layout of the top and a CI dry run shared the machine for its first hour; make exited 2. Verdicts, in the
order in which the runs took the lock (runs/signoff_release40c_NAME.txt holds each run's figures and
checks)::

    SIGNOFF PASS prach_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS prach_combiner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS prach_slice-940: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prach_combiner-940: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL prach_top (not signed off): 26 passed; failed: clocks, electrical, exceptions; open: goals; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF FAIL prach_top-940 (not signed off): 25 passed; failed: clocks, electrical, exceptions; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The partitions are signed off at both revisions. Both tops fail three checks, the same at both revisions,
and the busy power goal stays open:

- clocks: port skew of clk 68.7 ps at SS against 49 (47 at 940 ps), 64 of 404 port registers over. The
  registers of the east port stages (the skid and output data of u_fft_stage2 and u_fft_stage3, the command
  and status stages of slices 2 and 3) are clocked up to 69 ps before the mean (u_fft_stage2's
  skid_data[6] at 491.2 ps against 559.9 ps). The top's port-tree step moves only leaves that are late.
- electrical: max slew 0.79 ns against 0.32 on 28 pins at SS, the combiner's gather3_rsp_data inputs,
  slice 2's gather_rsp_data outputs and the hold buffers on those nets, which stand at the north-east
  corner of the combiner where the global route overflowed.
- exceptions: the set_max_delay from rst_n to the reset synchronizers' falling-edge stages
  (constraints/prach_top.sdc, line 74) matches no path in any mode. The falling-edge stage's input is the
  second stage's output, and the timer does not trace through that stage's asynchronous clear, so the
  bound was never applied: the recovery check from rst_n (one period, +301.2 ps at SS) and the half-period
  path from the second stage to the falling-edge stage are checked, the 0.35-period bound on which the
  interface's closing edge rests is not.
- goals: busy power 148.85 mW against 144.0 (980 ps) and 152.94 mW against 147.9 (940 ps).

The 940 ps rounds: the slice's first round swapped 3 cells RVT to LVT and its second 627 LVT to SLVT
(1.58% SLVT); the combiner's first round swapped 423 cells to LVT (424 resized) and its second 398 to SLVT
(400 resized, 0.66% SLVT); the top's round changed nothing. No cell was added, moved or removed at any
level, and every round passed its own check (ECO ROUND PASS).

Own checks of the 980 ps revision (OWN CHECKS PASS)::

    TARGETS PASS prach_slice, prach_combiner, prach_top
    SPARES PASS prach_slice: 32 modules, 672 cells (0 used), a module within 15.52 um of every logic cell
    SPARES PASS prach_combiner: 37 modules, 777 cells (0 used), a module within 15.46 um of every logic cell
    SPARES PASS prach_top: 43 modules, 903 cells (0 used), a module within 74.37 um of every logic cell
    SCAN FLUSH PASS prach_slice: 8 chains, 441 cycles
    SCAN FLUSH PASS prach_combiner: 8 chains, 878 cycles
    SCAN FLUSH PASS prach_top: 44 chains, 878 cycles
    RTL top: XCHECK PASS: no unknown output in 80000 clk and 31368 hclk cycles after reset (26848 beats, 19 reports)
    synthesized top: XCHECK PASS: no unknown output in 80000 clk and 31368 hclk cycles after reset (26848 beats, 19 reports)
    RESET BENCH PASS (RTL, 19 runs), RESET BENCH PASS (the top's netlist with the partitions' netlists)
    GATE CHECK PASS: 44 runs, 44 pass
    FLAT TIMING PASS: 4 modes and corners (func SS setup +31.4 ps, func FF hold +7.4 ps)
    PASS ir sum VDD: 1.587% = top 1.286% + prach_slice 0.301%, limit 3%
    PASS ir sum VSS: 1.403% = top 1.095% + prach_slice 0.307%, limit 3%
    LEVELS PASS prach_top prach_slice prach_combiner
    VIEW CHECK PASS (prach_slice), VIEW CHECK PASS (prach_combiner)
    IDLE POWER PASS: 980 ps: idle 67.90 mW, busy 148.85 mW, stated SRAM 53.60 mW; idle less stated 14.30 mW is 15.0% of busy less stated 95.25 mW (limit 20%)

Own checks of the 940 ps revision, all passed::

    IDLE POWER PASS: 940 ps: idle 68.35 mW, busy 152.94 mW, stated SRAM 53.60 mW; idle less stated 14.75 mW is 14.8% of busy less stated 99.34 mW (limit 20%)
    PASS ir sum VDD: 1.649% = top 1.335% + prach_slice 0.313%, limit 3%
    PASS ir sum VSS: 1.461% = top 1.140% + prach_slice 0.321%, limit 3%
    LEVELS PASS prach_top prach_slice prach_combiner
    mode   corner  setup ns   hold ns  top setup  top hold unannotated
    func   SS        0.0049    0.0081     0.0279    0.0238        3927
    func   FF        0.2366    0.0074     0.2387    0.0130        3927
    FLAT TIMING PASS: 4 modes and corners
    VIEW CHECK PASS (prach_slice), VIEW CHECK PASS (prach_combiner)

The own checks do not cover what sign-off failed at the top; they passed beside it.

Timing and margins of both revisions (sign-off, ps):

=========================== ======= ======= ======= =======
figure                      980 ps  940 ps  3.0 980 3.0 940
=========================== ======= ======= ======= =======
slice setup at SS           +38.1   +21.9   +38.1   +21.9
slice hold at FF            +12.3   +12.3   +12.3   +12.3
combiner setup at SS        +19.8   +15.6   +24.3   +20.5
combiner hold at FF         +7.3    +6.8    +3.4    +3.5
top setup at SS (views)     +47.9   +27.9   +72.4   +48.4
top hold at FF              +13.0   +13.0   +6.5    +6.5
flat setup at func SS       +31.4   +4.9    +31.2   +4.9
flat hold at func FF        +7.4    +7.4    +6.6    +6.6
top port skew of clk        68.7    68.7    37.8    37.8
=========================== ======= ======= ======= =======

The slice's RTL did not change, and its layout and figures are release 3.0's. The top's worst setup path
at SS is the report stage's own falling-edge stage to rpt_data's output register (+47.9 ps at 980 ps).

The top's main global route ended 1,219 tracks over the adjusted capacity and global routing 377 over,
none over the physical tracks; detailed routing was clean (drc passed at every level). The overfull edges
lie at the north-east corner of the combiner (runs/freeze4.rst).

Coverage and mutants (sign-off): the top's lines 99.51% and branches 99.80% (the sequencer's drop of a
stale stream 0, which no bench runs), the slice's branches 99.43% (the held pass that is not last, which
runs only at the top), the combiner's 100%; mutants slice 96.7% / 85%, combiner 100% / 90%, top 93.3% /
100%, with survivors 22 (as in 3.0) and 24 (u_config_cdc.u_reset_sync.fall_stage stuck at 1).

``make handoff`` in the run's clone wrote both revisions' views of every level from the run's databases
(4 minutes 51 seconds, exit 0, 1.6 GB). --record wrote runs/signoff.csv, which the record commit carries
with the layout pictures in doc/images.

Release 3.0: run release30e
---------------------------

Run release30e is the release run of 3.0: a fresh clone of 07e8a38 into a new folder, with build/ a link
to an empty folder and the locked limits beside it, and ``make signoff SIGNOFF_FLAGS=--record``. It
started at 20:02:40 UTC on 2026-12-22 and ended at 21:49:23 UTC, after 1 hour 47 minutes; make exited 0.
The release bars were not run, since signoff/pending holds the power goal and two project items. Verdicts,
in the order in which the runs took the lock (runs/signoff_release30e_NAME.txt holds each run's figures and
checks)::

    SIGNOFF PASS prach_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS prach_combiner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS prach_slice-940: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prach_combiner-940: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN prach_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF OPEN prach_top-940 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The partitions are signed off at both revisions. Both tops pass every check but the goals, where the busy
power goal stays open as signoff/pending lists (148.49 mW against 144.0 at 980 ps, 152.56 mW against 147.9
at 940 ps). A top that is OPEN is not signed off, so release 3.0 is not signed off at the top.

The 940 ps rounds: the slice's first round swapped 3 cells RVT to LVT and its second 627 cells LVT to SLVT
(1.58% SLVT); the combiner's first round swapped 527 cells to LVT (529 resized) and its second 320 to SLVT
(0.55% SLVT); the top's round changed nothing. No cell was added, moved or removed at any level, and every
round passed its own check (ECO ROUND PASS). The views' minimum period now lies 17.28 ps (slice) and
15.65 ps (combiner) above the blocks' own, and the top at 940 ps passed slack with them.

Own checks of the 980 ps revision (OWN CHECKS PASS)::

    TARGETS PASS prach_slice, prach_combiner, prach_top
    SPARES PASS prach_slice: 32 modules, 672 cells (0 used), a module within 15.52 um of every logic cell
    SPARES PASS prach_combiner: 37 modules, 777 cells (0 used), a module within 15.42 um of every logic cell
    SPARES PASS prach_top: 43 modules, 903 cells (0 used), a module within 74.89 um of every logic cell
    SCAN FLUSH PASS prach_slice: 8 chains, 441 cycles
    SCAN FLUSH PASS prach_combiner: 8 chains, 878 cycles
    SCAN FLUSH PASS prach_top: 44 chains, 878 cycles
    RTL top: XCHECK PASS: no unknown output in 80000 clk and 31368 hclk cycles after reset (26848 beats, 18 reports)
    synthesized top: XCHECK PASS: no unknown output in 80000 clk and 31368 hclk cycles after reset (26848 beats, 18 reports)
    RESET BENCH PASS (RTL), RESET BENCH PASS (the top's netlist with the partitions' netlists)
    PORT TRACE PASS: 31 runs, 31 match
    FLAT TIMING PASS: 4 modes and corners (func SS setup +31.2 ps, func FF hold +6.6 ps)
    LEVELS PASS prach_top prach_slice prach_combiner (IR sums VDD 1.413%, VSS 1.589%)
    VIEW CHECK PASS (prach_slice), VIEW CHECK PASS (prach_combiner)
    IDLE POWER PASS: 980 ps: idle 67.70 mW, busy 148.49 mW, stated SRAM 53.60 mW; idle less stated 14.10 mW is 14.9% of busy less stated 94.89 mW (limit 20%)

Own checks of the 940 ps revision, all passed::

    IDLE POWER PASS: 940 ps: idle 68.14 mW, busy 152.56 mW, stated SRAM 53.60 mW; idle less stated 14.54 mW is 14.7% of busy less stated 98.96 mW (limit 20%)
    PASS slvt: prach_slice 1.6% (427 of 27026 cells), prach_combiner 0.6% (204 of 36769), prach_top 0.0%; limit 28%
    PASS ir sum VDD: 1.469% = top 1.155% + prach_slice 0.313%, limit 3%
    PASS ir sum VSS: 1.652% = top 1.331% + prach_slice 0.321%, limit 3%
    LEVELS PASS prach_top prach_slice prach_combiner
    mode   corner  setup ns   hold ns  top setup  top hold unannotated
    func   SS        0.0049    0.0096     0.0484    0.0252        3948
    func   FF        0.2612    0.0066     0.2812    0.0065        3948
    FLAT TIMING PASS: 4 modes and corners
    VIEW CHECK PASS (prach_slice), VIEW CHECK PASS (prach_combiner)

The flat worst setup path at 940 ps is inside each slice (u_window.near_bin[25] to
g_lane[1].u_lane.qq_low[23], +4.9 ps), and the flat worst hold path is the top's (a spare flop into the
configuration crossing's shadow set, +6.6 ps at FF).

Timing and margins of both revisions (sign-off, ps):

=========================== ======= ======= ======= =======
figure                      980 ps  940 ps  2.0 980 2.0 940
=========================== ======= ======= ======= =======
slice setup at SS           +38.1   +21.9   +38.2   +3.2
slice hold at FF            +12.3   +12.3   +2.4    +2.4
combiner setup at SS        +24.3   +20.5   +23.5   +4.7
combiner hold at FF         +3.4    +3.5    +8.0    +8.0
top setup at SS (views)     +72.4   +48.4   +14.5   +17.4
top hold at FF              +6.5    +6.5    +8.1    +8.1
flat setup at func SS       +31.2   +4.9    +6.3    +0.4
flat hold at func FF        +6.6    +6.6    +8.1    +8.1
top port skew of clk        37.8    37.8    32.8    32.8
=========================== ======= ======= ======= =======

The thinnest margins are now the combiner's FF hold (+3.4 ps at 980 ps, +3.5 ps at 940 ps) and the 940 ps
flat setup (+4.9 ps); in 2.0 they were the slice's FF hold (+2.4 ps) and the 940 ps flat setup (+0.4 ps).

The top's global route ended 4 tracks over the adjusted capacity in the main route and after
repair_design, 18 after repair_timing and 9 after the recovery stage, at the end of global routing, none
over the physical tracks; detailed routing was clean (drc passed at every level).

``make handoff`` in the run's clone wrote both revisions' views of every level from the run's databases
(21:49:39 to 21:52:31 UTC, exit 0, 1.5 GB), each level's spare inventory among them (672, 777 and 903
spares, none used). --record wrote runs/signoff.csv, which the record commit carries with the layout
pictures in doc/images.

Release 3.0 candidate: run release30d
-------------------------------------

Run release30d was a fresh clone of a1795bf, made in the same way as release30c, with ``make signoff
SIGNOFF_FLAGS=--record``. It started at 17:35:15 UTC on 2026-12-22 and ended at 19:29:41 UTC, after
1 hour 54 minutes; make exited 2. Verdicts, in the order in which the runs took the lock::

    SIGNOFF PASS prach_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS prach_combiner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS prach_slice-940: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prach_combiner-940: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN prach_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF FAIL prach_top-940 (not signed off): 27 passed; failed: slack; open: goals; ...

ab93f01 and 49260a4 mended what release30c failed on: the slice at 940 ps passed (setup +11.9 ps at SS),
and the top at 980 ps passed every check but its power goal (148.49 mW against 144.0): hold +6.5 ps at FF,
setup +72.4 ps at SS, clock slew and port skew within their limits. At 940 ps the top's port skew was
37.8 ps against 47 ps (48.9 ps in release30c; the check passed in a probe of this run's layout before its
whole run, and again in the whole run).

Every own check of the 980 ps revision passed (OWN CHECKS PASS): targets, spares (slice 32 modules, 672
cells, within 15.52 um of every logic cell; combiner 37, 777, 15.42 um; top 43, 903, 74.89 um), scan flush
(8, 8 and 44 chains), four-state reset on the RTL and the synthesized top, the reset bench on the RTL and
on the netlists, the port trace (31 of 31 runs match), flat timing (+31.2 ps setup at func SS, +6.6 ps hold
at func FF), the level sums (IR VDD 1.413%, VSS 1.589%), both view checks and the idle check (14.9%).

prach_top-940 failed on the partitions' minimum period, which sign-off reads from their timing views::

    fail min_period/func/SS: -0.007233 ns (at least 0), u_combiner/clk; 5 of 5 endpoints miss, by 0.02024 ns in all

The four slices' views miss by 3.25 ps each and the combiner's by 7.23 ps. The view checks put the views'
minimum period at 943.25 ps (slice) and 947.23 ps (combiner), against 928.14 and 928.82 ps in the blocks'
own timing, 15.1 and 18.4 ps pessimistic (release 2.0 at 940 ps: 2.95 and 0.00 ps). Flat timing agreed with the
views, not with the blocks' own sign-off::

    mode   corner  setup ns   hold ns  top setup  top hold unannotated
    func   SS       -0.0070    0.0093     0.0484    0.0252        3948
    FLAT TIMING FAIL: negative slack in func SS; paths in build/checks/flat-940

Its worst paths run inside the partitions, between registers behind different clock gates: the combiner's
u_gather.lag_re[19] (behind the gather's feed gate) to g_lane[0].u_rotator.re_minus_high[39] (behind the
lane gate), -7.0 ps; lag_sum[15] to a rotator's sum_cosine_low[40], -5.9 ps; a normalizer path, -4.0 ps;
each slice's tone_q[23] to g_lane[0].u_lane.imag_high[27], -2.9 ps. The cause of the larger gap between
the blocks' own timing and the in-context timing was not isolated. Commit 07e8a38 makes the partitions'
940 ps rounds aim past it: the slice's rounds 22 ps beyond 940 ps (12 before), the combiner's 26 ps, with
a second combiner round, LVT to SLVT. The busy power at 940 ps was 152.38 mW (goal 147.9).

The power goals were OPEN at both tops, as signoff/pending lists. Mutants at a1795bf: slice 96.7% / 85%,
combiner 100% / 90% (the cases bench counted), top 93.3% / 95%; the 940 ps combiner configuration lacked
the cases bench and counted the pair-peak mutant (30) as a survivor, which d2b512d mends. The top's
global route ended 4 tracks over the adjusted capacity in the main route and after repair_design, 18 after
repair_timing and 9 after the recovery stage, at the end of global routing (release30c: 10 in the main
route, 9 at the end; release 2.0: 3 after repair).

Release 3.0 candidate: run release30c
-------------------------------------

Run release30c was a fresh clone of 4b5566d in its own folder, with build/ a link to an empty folder and
the locked limits beside it, and ``make signoff SIGNOFF_FLAGS=--record``. It started at 11:48:12 UTC on
2026-12-22. The session ended before its own checks had finished, so it has no exit status. Verdicts, in
the order in which the runs took the lock::

    SIGNOFF PASS prach_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF FAIL prach_slice-940 (not signed off): 28 passed; failed: slack; ...
    SIGNOFF PASS prach_combiner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS prach_combiner-940: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL prach_top (not signed off): 27 passed; failed: slack, electrical; open: goals; ...
    SIGNOFF FAIL prach_top-940 (not signed off): 24 passed; failed: slack, clocks, electrical, levels; open: goals; ...

The six idle power runs (SIGNOFF PARTIAL, power passed) ran before them. What failed, and what we changed:

* prach_slice-940, setup at SS: -1.9 ps on one lane multiplier path (qq_low[0] to product_re[32]). The
  slice's single round swaps RVT to LVT, and that path's cells were LVT already, so the round ended at
  -2.0 ps and still passed its own check, which limits changes and not slack. Commit ab93f01 gives the
  slice a second round (LVT to SLVT, 90 cells, 0.24% SLVT). In the development build that round reads
  +11.9 ps setup at SS and +12.3 ps hold at FF, and ``signoff run --only slack,clocks,electrical`` on it
  passed all three checks.
* prach_top, electrical at SS: the fourth response stage's gate (an ICGx1) drove four leaf buffers of its
  tree over a long net, 0.389 ns of slew against 0.32 ns. The top's post-tree script now gives a gate with
  more than one load, or a net over 40 um, the ICGx4 cell (5 of 36 gates in the development build).
* prach_top, hold at FF: fft3_data[20] to its skid register missed by 0.16 ps, with the top's hold margin
  at 10 ps. The top's margin is now 15 ps. With both changes the development build's global route ended
  4 tracks over the adjusted capacity in the main route and after repair_design (release30c: 10 and 9),
  with 1,600 hold buffers (1,744), and ``signoff run --only slack,clocks,electrical`` on it passed all
  three checks: setup +72.4 ps at SS, hold +6.5 ps at FF, no slew over its limit. No whole run has
  judged it yet.
* prach_top-940 failed on the same two items, on the slice-940's failed view (levels, and the slices'
  minimum period, -9.0 ps), and on port skew: 31 of 404 port registers up to 48.9 ps from the mean
  against 47 ps. The last is not yet understood, and is open.

Everything else passed at the top, drc, lvs, ir, gatesim, mutants and faults included. The busy power
goals failed as listed in signoff/pending: 148.48 mW at 980 ps against 144.0, 152.34 mW at 940 ps
against 147.9.

=========================== ======= ======= ======= =======
figure                      980 ps  940 ps  2.0 980 2.0 940
=========================== ======= ======= ======= =======
prach_slice power (mW)      30.43   31.25   32.10   32.99
prach_combiner power (mW)   19.18   19.46   22.89   23.32
prach_top whole power (mW)  148.48  152.34  159.96  164.30
slice setup at SS (ps)      +38.1   -1.9
slice hold at FF (ps)       +12.3   +12.3
combiner setup at SS (ps)   +24.3   +11.2
combiner hold at FF (ps)    +3.4    +4.2
top setup at SS (ps)        +72.1   +48.1
top hold at FF (ps)         -0.2    -0.2
=========================== ======= ======= ======= =======

The combiner's hold at FF (+3.4 ps at 980 ps) is now the thinnest margin that passed, against the slice's
+2.4 ps in release 2.0.

Release 2.0: make signoff from fresh clones
-------------------------------------------

Release 2.0 builds every level's base again with spare modules (runs/spare_base.rst) and carries release
1.2's fix onto the new top as a metal-only ECO (runs/metal_eco.rst). Each release run is a fresh clone into
a new folder, with build/ a link to an empty folder and the locked limits beside it, and one command,

::

    make signoff SIGNOFF_FLAGS=--record

which builds both revisions of every level to GDS, with the metal-only ECO and the 940 ps rounds, runs each
level's whole sign-off one at a time and then each revision's own checks.

First run, commit 4829b80. It started at 21:34:53 UTC on 2026-12-21 and ended at 23:53:51 UTC, after 2 hours
19 minutes; make exited 2. Verdicts, in the order in which the runs took the lock::

    SIGNOFF PASS prach_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS prach_combiner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prach_slice-940: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prach_combiner-940: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prach_top: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS prach_top-940: 30 passed; not applicable: antenna, rebuilt, faults, record

Every own check of the 980 ps base passed::

    TARGETS PASS prach_slice, prach_combiner, prach_top
    SPARES PASS prach_slice: 32 modules, 672 cells (0 used), a module within 15.39 um of every logic cell
    SPARES PASS prach_combiner: 37 modules, 777 cells (0 used), a module within 15.06 um of every logic cell
    SPARES PASS prach_top: 40 modules, 840 cells (0 used), a module within 126.23 um of every logic cell
    SPARES PASS prach_top: 40 modules, 840 cells (20 used), a module within 126.23 um of every logic cell
    SCAN FLUSH PASS prach_slice: 8 chains, 439 cycles
    SCAN FLUSH PASS prach_combiner: 8 chains, 877 cycles
    SCAN FLUSH PASS prach_top: 44 chains, 877 cycles
    RTL top: XCHECK PASS: no unknown output in 80000 clk and 31368 hclk cycles after reset (26848 beats, 18 reports)
    synthesized top: XCHECK PASS: no unknown output in 80000 clk and 31368 hclk cycles after reset (26848 beats, 18 reports)
    RESET BENCH PASS (patched RTL, 14 runs)
    RESET BENCH PASS (patched top's netlist with the partitions' netlists, 14 runs)
    FLAT TIMING PASS: 4 modes and corners (func SS setup +6.3 ps, func FF hold +8.1 ps)
    LEVELS PASS prach_top prach_slice prach_combiner (IR sums VDD 2.139%, VSS 1.744%)
    VIEW CHECK PASS (prach_slice), VIEW CHECK PASS (prach_combiner)
    OWN CHECKS PASS

Of the 940 ps revision's own checks, the SLVT shares (0.0% at every level), the IR sums (VDD 2.226%, VSS
1.816%), the level check and both view checks passed, and flat timing failed::

    mode   corner  setup ns   hold ns  top setup  top hold unannotated
    func   SS       -0.0091    0.0246     0.0036    0.0246        3843
    FLAT TIMING FAIL: negative slack in func SS; paths in build/checks/flat-940

The worst flat paths are the top's fft3 port paths into u_fft_stage3.beat_count (-9.1, -7.2 and -5.5 ps),
which the top's own sign-off with the partitions' views passed at +3.6 ps. The top's port budgets count from
the mean clock arrival over its registers (sign-off's helper); flat, that mean takes in every partition's
registers too and lies 8.2 ps later (a slice register at 526.3 ps against a top register at 518.1 ps at the
launch), and the flat data path read 4.5 ps slower. The top's 940 ps round had aimed 5 ps beyond the period
and left +3.6 ps. Commit fb8e6c8 makes that round aim 18 ps beyond it; nothing else changes. In the
development build, whose layouts equal this run's byte for byte, the round at 18 ps swapped 9 cells (6 Vt
swaps, none added or moved), sign-off's slack and electrical checks of the new 940 ps top passed (+17.4 ps
at func SS, +8.1 ps hold at func FF) and flat timing of the 940 ps revision passed at func SS with +0.4 ps,
now on a path inside the slices (tone_q[37] to g_lane[1].u_lane.imag_low[32], +3.2 ps in the slice's own
sign-off).

Second run, commit fb8e6c8, the release's: a fresh clone in the same way. It started at 00:07:12 UTC on
2026-12-22 and ended at 02:31:58 UTC, after 2 hours 25 minutes; make exited 0. The verdicts and the 980 ps
revision's own checks are the first run's, line for line (runs/signoff_release20b_NAME.txt)::

    SIGNOFF PASS prach_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS prach_combiner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prach_slice-940: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prach_combiner-940: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prach_top: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS prach_top-940: 30 passed; not applicable: antenna, rebuilt, faults, record
    OWN CHECKS PASS (980 ps revision)

Its top's 940 ps round swapped 9 cells (6 Vt swaps; none added or moved; ECO ROUND PASS), the same layout
as the development build's, byte for byte. The top's sign-off at 940 ps gave +17.4 ps of setup at func SS
and +8.1 ps of hold at func FF, and every own check of the 940 ps revision passed::

    PASS ir sum VDD: 2.226% = top 1.804% + prach_slice 0.422%, limit 3%
    PASS ir sum VSS: 1.816% = top 1.452% + prach_slice 0.364%, limit 3%
    LEVELS PASS prach_top prach_slice prach_combiner
    mode   corner  setup ns   hold ns  top setup  top hold unannotated
    func   SS        0.0004    0.0246     0.0174    0.0246        3843
    func   FF        0.2687    0.0081     0.2751    0.0081        3843
    FLAT TIMING PASS: 4 modes and corners
    VIEW CHECK PASS (prach_slice), VIEW CHECK PASS (prach_combiner)

The flat worst path at 940 ps is now inside the slices (+0.4 ps); the 3,843 unannotated drivers of flat
timing are the spares' open outputs (3,826), 12 unread AHB inputs and 5 tie cells.

``make handoff`` in the second run's clone wrote both revisions' views of every level from that run's
databases (02:32:21 to 02:36:15 UTC, exit 0, 1.5 GB), as it had in the first run's clone from that run's
databases, each level's spare inventory (LEVEL_spares.csv: 672, 777 and 840 spares, the top's 20 used
marked) among them (23:56:20 to 23:59:40 UTC, exit 0, 1.5 GB). The GDS comparison, the overflow measure of
both tops, the congestion map and the patch's picture (``make eco-fix-record``) and the timing of the spare
base's top before the ECO were made in the same clone after the run; doc/images holds the pictures that the
run wrote.

The figures of the two runs agree wherever their inputs do: the flows run at fixed thread counts, and the
development build's layouts of the partitions, both tops at 980 ps and the partitions' 940 ps rounds equal
the first run's byte for byte.

Release 1.2: one make signoff from a fresh clone
------------------------------------------------

The release run of 1.2: a fresh clone of commit d55c6df into a new folder, with build/ a link to an empty
folder and the locked limits beside it, and one command,

::

    make signoff SIGNOFF_FLAGS=--record

which built both revisions of every level to GDS, the top's functional ECO and the 940 ps rounds included,
ran each level's whole sign-off one at a time, and then each revision's own checks. It started at
17:01:51 UTC on 2026-12-21 and ended at 19:04:12 UTC, after 2 hours 2 minutes; make exited 0. The release bars
were not run, because signoff/pending still holds the project's own item on the top's global-route
overflow. --record wrote runs/signoff.csv, which the record commit carries.

Verdicts, in the order in which the runs took the lock (runs/signoff_release12_NAME.txt holds each run's
figures and checks)::

    SIGNOFF PASS prach_slice-940: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prach_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS prach_combiner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prach_combiner-940: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prach_top: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS prach_top-940: 30 passed; not applicable: antenna, rebuilt, faults, record

Both tops now pass frozen (6 of 6 items against release 1.1's routed top; cells_added 19, cells_resized 0,
cells_moved 0, cells_removed 0, nets_rerouted 38), equiv and rtl against the patched RTL, and the reset
bench's fault entry (faults, 6 of 6 items, at 980 ps). Against release 1.1 the partitions' figures are
unchanged, and the tops' setup slack at SS is 1.5 ps lower (the reason is in runs/functional_eco.rst).

Own checks of the 980 ps base::

    TARGETS PASS prach_slice, prach_combiner, prach_top
    SCAN FLUSH PASS prach_slice: 8 chains, 435 cycles
    SCAN FLUSH PASS prach_combiner: 8 chains, 873 cycles
    SCAN FLUSH PASS prach_top: 44 chains, 873 cycles
    RTL top: XCHECK PASS: no unknown output in 80000 clk and 31368 hclk cycles after reset (26848 beats, 18 reports)
    synthesized top: XCHECK PASS: no unknown output in 80000 clk and 31368 hclk cycles after reset (26848 beats, 18 reports)
    RESET BENCH PASS (patched RTL, 8 runs)
    RESET BENCH PASS (patched top's netlist with the partitions' netlists, 8 runs, 27 to 111 s each)
    FLAT TIMING PASS: 4 modes and corners (func SS setup +35.7 ps, func FF hold +7.8 ps)
    LEVELS PASS prach_top prach_slice prach_combiner (IR sums VDD 1.972%, VSS 1.622%)
    VIEW CHECK PASS (prach_slice), VIEW CHECK PASS (prach_combiner): as in release 1.1
    OWN CHECKS PASS

Own checks of the 940 ps revision::

    PASS slvt prach_slice: 0.0% (0 of 25782 cells), prach_combiner: 0.0% (0 of 35445 cells), prach_top: 0.0% (0 of 26395 cells), limit 28%
    PASS ir sum VDD: 2.051% = top 1.578% + prach_slice 0.473%, limit 3%
    PASS ir sum VSS: 1.686% = top 1.312% + prach_slice 0.374%, limit 3%
    LEVELS PASS prach_top prach_slice prach_combiner
    FLAT TIMING PASS: 4 modes and corners (func SS setup +5.5 ps, func FF hold +7.8 ps)
    VIEW CHECK PASS (prach_slice), VIEW CHECK PASS (prach_combiner): as in release 1.1

The top's 940 ps round ran on the patched top and changed nothing (0 cells, ECO ROUND PASS), as in 1.1.

An earlier start of the same run, at commit af22d5b (15:31 to 17:01 UTC), was stopped after its fifth
whole run. The partitions' four runs passed as above and prach_top's passed every check but faults: the
clean copy of two fault entries, top_drop_high and bump_grid_shifted, failed before any fault was planted,
because the level check read the top configuration's new include ``$fix/frozen.toml`` literally. The
check now puts in the configuration's [vars] entries as sign-off does (commit d55c6df), still fails on both
planted faults, and the whole run was started again from a fresh clone. In the stopped run every other own
check of the base had passed, the reset bench on the patched netlists among them.

Partitions against release 1.1. eco/compare_release.py compared this run's partition layouts and views
with release 1.1's fresh-clone build (commit dc9e667): RELEASE COMPARE PASS, 42 of 42 files. The DEF, database, netlist and
extraction files, and every view, are byte for byte those of release 1.1; the GDS files differ only in the
write dates of their library and structure headers, and the open extractor's SPEF in its *DATE line, as any
two builds of the same commit do. The top's base (the patch's start) is release 1.1's too: its DEF,
database and netlist equal 1.1's byte for byte.

``make handoff`` in the same clone then wrote both revisions' views of every level from that run's
databases (19:04:24 to 19:07:16 UTC, exit 0, 1.5 GB), the tops' from the patched top and its 940 ps round.
The GDS comparison, the overflow measure and the patch's picture (``make eco-fix-record``) were made in the
development build, whose patched top has the same DEF and netlist as this run's, byte for byte, and the
same GDS but for its dates.

Release 1.1: one make signoff from a fresh clone
------------------------------------------------

The release run of 1.1: a fresh clone of commit dc9e667 into a new folder, with build/ a link to an empty
folder and the locked limits beside it, and one command,

::

    make signoff SIGNOFF_FLAGS=--record

which built both revisions of every level to GDS, the 940 ps revision's ECO rounds included, ran each
level's whole sign-off one at a time, and then each revision's own checks. It started at 11:40:49 UTC on
2026-12-21 and ended at 13:32:10 UTC, after 1 hour 51 minutes; make exited 0 and its largest process held
9.5 GB. The release bars were not run, because signoff/pending holds one open item (the top's global-route
overflow). --record wrote runs/signoff.csv, which this commit carries: against release 1.0's record only
the 940 ps combiner's figures moved (setup 38.2 to 3.9 ps, hold 2.1 to 7.7 ps, power 23.08 to 23.00 mW)
and the tops' power by under 0.1 mW.

Verdicts, in the order in which the runs took the lock (runs/signoff_release11_NAME.txt holds each run's
figures and checks)::

    SIGNOFF PASS prach_slice-940: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prach_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS prach_combiner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prach_combiner-940: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prach_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS prach_top-940: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The 940 ps configurations now pass their goal of period_ns at most 0.94 (goals, 2 of 2 items). The top's
faults check caught all five planted faults, the new one on unannotated drivers among them.

Own checks of the 980 ps base::

    TARGETS PASS prach_slice, prach_combiner, prach_top
    SCAN FLUSH PASS prach_slice: 8 chains, 435 cycles
    SCAN FLUSH PASS prach_combiner: 8 chains, 873 cycles
    SCAN FLUSH PASS prach_top: 44 chains, 873 cycles
    RTL top: XCHECK PASS: no unknown output in 80000 clk and 31368 hclk cycles after reset (26848 beats, 18 reports)
    synthesized top: XCHECK PASS: no unknown output in 80000 clk and 31368 hclk cycles after reset (26848 beats, 18 reports)
    FLAT TIMING PASS: 4 modes and corners (func SS setup +35.7 ps, func FF hold +7.8 ps)
    LEVELS PASS prach_top prach_slice prach_combiner (IR sums VDD 1.972%, VSS 1.622%)
    VIEW CHECK PASS (prach_slice): no path optimistic at SS or FF; 1 paths more than 2.0 ps pessimistic, such as FF minimum period view 6.80 ps above the block's
    VIEW CHECK PASS (prach_combiner): no path optimistic at SS or FF; 6 paths more than 2.0 ps pessimistic, such as SS hold in gather1_rsp_valid view 5.63 ps pessimistic; ...
    OWN CHECKS PASS

Own checks of the 940 ps revision::

    PASS slvt prach_slice: 0.0% (0 of 25782 cells), prach_combiner: 0.0% (0 of 35445 cells), prach_top: 0.0% (0 of 26376 cells), limit 28%
    PASS ir sum VDD: 2.051% = top 1.578% + prach_slice 0.473%, limit 3%
    PASS ir sum VSS: 1.686% = top 1.312% + prach_slice 0.374%, limit 3%
    LEVELS PASS prach_top prach_slice prach_combiner
    FLAT TIMING PASS: 4 modes and corners (func SS setup +5.5 ps, func FF hold +7.8 ps)
    VIEW CHECK PASS (prach_slice): as at 980 ps
    VIEW CHECK PASS (prach_combiner): no path optimistic at SS or FF; 6 paths more than 2.0 ps pessimistic (the same six hold arcs)

The combiner's round-1 DEF of this run is byte for byte the one of the development build. ``make
handoff`` in the same clone then wrote both revisions' views of every level from that run's databases
(13:32:41 to 13:36:01 UTC, exit 0, 1.5 GB). The combiner's hand-off Liberty at SS asks for a minimum period
of 934.47 ps in the 940 ps revision and 944.51 ps in the base, as its timing views do, and its SPEF is the
open extractor's, as sign-off's.

Release 1.0: one make signoff from a fresh clone
------------------------------------------------

The release run: a fresh clone of commit dc67323 into a new folder, with build/ a link to an empty folder,
and one command,

::

    make signoff SIGNOFF_FLAGS=--release

which built both revisions of every level to GDS, the ECO's rounds included, ran each level's whole
sign-off with the release bars (every check, nothing open, every main figure compared with runs/signoff.csv),
and then each revision's own checks. It started at 04:20 UTC on 2026-12-21 and ended at 07:48 UTC, after 3 hours 28 minutes.
Every level's sign-off status was 0, and make reported no failed target (its exit status itself was not
kept by the wrapper that ran it).

Verdicts
~~~~~~~~

In the order in which the runs took the lock (runs/signoff_release_NAME.txt holds each run's checks):

::

    SIGNOFF PASS prach_slice-940: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS prach_combiner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_combiner-940: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS prach_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS prach_top-940: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks of the 980 ps base, from the same make (floorplan and scan targets on the placed layouts, scan
flush, four-state reset check, flat timing, level sums)::

    TARGETS PASS prach_combiner
    TARGETS PASS prach_slice
    TARGETS PASS prach_top
    SCAN FLUSH PASS prach_slice: 8 chains, 435 cycles
    SCAN FLUSH PASS prach_combiner: 8 chains, 873 cycles
    SCAN FLUSH PASS prach_top: 44 chains, 873 cycles
    RTL top: XCHECK PASS: no unknown output in 80000 clk and 31368 hclk cycles after reset (26848 beats, 18 reports)
    synthesized top: XCHECK PASS: no unknown output in 80000 clk and 31368 hclk cycles after reset (26848 beats, 18 reports)
    FLAT TIMING PASS: 4 modes and corners
    LEVELS PASS prach_top prach_slice prach_combiner
    OWN CHECKS PASS

Own checks of the 940 ps revision (flat timing at 940 ps in both modes, level sums on the ECO's layouts)::

    PASS slvt prach_slice: 0.0% (0 of 25782 cells), limit 28%
    PASS slvt prach_combiner: 2.5% (879 of 35447 cells), limit 28%
    PASS slvt prach_top: 0.0% (0 of 26376 cells), limit 28%
    PASS channels: 8 channels, widest 12 um, limit 12 um
    PASS ir sum VDD: 2.052% = top 1.579% + prach_slice 0.473%, limit 3%
    PASS ir sum VSS: 1.686% = top 1.312% + prach_slice 0.374%, limit 3%
    PASS B1 bumps: 39 VDD, 39 VSS bumps, each rail on its own 50 um grid, half a pitch apart, every sign-off source under its own rail's pad
    LEVELS PASS prach_top prach_slice prach_combiner
    mode   corner  setup ns   hold ns  top setup  top hold unannotated
    func   SS        0.0122    0.0121     0.0153    0.0381         205
    func   FF        0.2540    0.0021     0.2475    0.0110         205
    shift  SS        4.0250    0.0121     4.0257    0.0381         205
    shift  FF        4.4481    0.0021     4.4490    0.0110         205
    unannotated drivers by class: tie 5, unread_input 12, unused_output 188
    FLAT TIMING PASS: 4 modes and corners

signoff/pending was empty, as a release requires.

Checks that had nothing to judge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- lock, at the two slice runs: the clone's folder had no copy of the locked limits beside it, so the
  command compared nothing. A copy was put beside the clone before the other four runs began, and each of
  them passed lock. ``signoff lock`` in the clone at the same commit then printed ``LOCK PASS`` (0 of 3
  locked files missing or changed). The slices' configurations include the same locked limits file.
- frozen: the base's configurations freeze nothing; the slice takes no ECO round, so its 940 ps layout is
  its base's own DEF, and a frozen table whose start is the final layout itself is refused; the top's ECO
  round changed no cell, for the same reason. The combiner's 940 ps run judged its frozen table (passed).
- antenna: the kit has no antenna rules.
- rebuilt: no committed view is compared with a built one.
- levels, at the partitions: they hold no hardened block. Both tops passed it.
- faults, at the 940 ps configurations and the combiner: they plant no fault of their own; the slice's
  three and the base top's four faults were caught.

The 980 ps base's flat timing reads +35.7 ps setup at SS and +7.8 ps hold at FF in func mode, the 940 ps
revision's +12.2 ps and +2.1 ps. The level sums of the 940 ps revision (VDD 2.052%, VSS 1.686%) correct the
2.04% and 1.67% that runs/signoff_940.rst first gave (see its correction).

Record
~~~~~~

Every whole run passed its record check (17 of 17 main figures within 2% of runs/signoff.csv, which the
earlier recorded runs wrote). The figures are the same as those runs' to the last digit: setup and hold at
every level, cell area, placed cells and utilization. The combiner's base, first-round and second-round
DEFs are byte for byte those of the development build, and the top's global route ends with the same 16
tracks of overflow. The flow repeats exactly at its pinned eight threads.

Time
~~~~

With the flows of every level built side by side, all layouts of both revisions, the three ECO rounds and
the partitions' views of both revisions were ready 12.5 minutes after the start (04:32). The whole runs then
took the lock one at a time: prach_slice-940 30 minutes, prach_slice 20, prach_combiner 15, the combiner's
first ECO round (a run from another work tree, which waited for the same lock) 18, prach_combiner-940 19,
prach_top 53, prach_top-940 50. The top's run of parasitics, power and IR that its fault entries
read went on beside the slice's first run. The own checks ran beside the next whole run.

Two earlier starts of this run were stopped in their first minutes and do not count: with several jobs,
make found no rule for the combiner's first-round database, which the second round starts from (serially it
existed by then), and a sign-off process left over from that start wrote into the second start's folder of
prach_slice-940, which the command then refused. Commit dc67323 added the rule; the run above began from an
empty build folder with no process left over.

Hand-off
~~~~~~~~

``make -j2 handoff`` in the same clone, started at 06:15 while the base top's whole run went on, wrote both
revisions' views of every level into build/handoff/ in 2.6 minutes and exited 0. It rebuilt nothing of the
layouts.

CI
--

``.ci/run`` with an empty HOME on a clean clone of commit 0e7255c (the release commit's make files and the
intermediate rounds' sign-off target) passed in about 22 minutes, while the release run went on, and on a
clean clone of dc32d94, which adds this record, in 14.5 minutes.

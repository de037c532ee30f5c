Bench, mutants and coverage
===========================

The first sign-off runs of the bench with mutants (``signoff run --only lock,design,bench,mutants`` at each
level, commit 9272728) passed the bench at every level, but left 16 survivors and failed the combiner's
bar: 25 of 30 over all modules, against 26. Every survivor was answered with a better test, and none by a
change to the design. The reruns are at commit 25ea05b.

.. list-table::
   :header-rows: 1

   * - level
     - all modules, before
     - after
     - control logic, after
     - lines / branches, before
     - after
   * - prach_top
     - 27 of 30
     - 29 of 30
     - 19 of 20
     - 99.70% / 99.26%
     - 100% / 100%
   * - prach_slice
     - 27 of 30
     - 29 of 30
     - 18 of 20
     - 100% / 99.40%
     - 100% / 100%
   * - prach_combiner
     - 25 of 30 (fail)
     - 30 of 30
     - 19 of 20
     - 99.64% / 99.54%
     - 100% / 100%

Killed
------

* A slice that loses its skipped pass (zero-root occasion): the zero run holds back stream 3 and needs the
  end report within 400 cycles of the last beat (38 in the design, 915 with the mutant).
* An alignment state that never seeks its target: the skew_reset run now lets port 3 hold an earlier
  occasion at the first reset, so slice 3 has to drop one.
* A port that ignores its hold at a full bank: the order run runs ports 0 to 2 two streams ahead while
  port 3 is silent.
* A stream index bit stuck at 0: the ahb run runs port 1 two streams late over four occasions, and the
  mixed-occasion count differs (8 against a saturated 15).
* The least significant bit of a lane product, and a bit of the normalizer's length count: the dump case
  now has low-level spectra, where one unit of a lag sum shows in the dumped metrics.
* FRACTION and THRESHOLD bits: the last occasion of the zero case has FRACTION 8 and a THRESHOLD one step
  above one zone's best.
* A bit of the root's peak register: a new run, handoff, holds reports back until a detection root waits
  behind a power dump's pairing.
* A bit of the pairing's scan count: the order case has 40-delay zones.

Not observable at the ports
---------------------------

* The reset synchronizer's first stage without reset: in two-state simulation the core leaves reset one
  edge earlier, and no release latency is specified.
* A guard in the slice's take logic stuck at 1: the top's port stage pauses after each stream's last bin
  until the slice shows ready, so the guard is redundant.
* The store's done pulse one cycle early: gather reads wait on the store update itself, and the sequencer
  fixes the pass timing.
* Two lost resets (the store's energy flag and the power store's peak update): each changes data only in a
  cycle where its valid is low, and the value is cleared before use.
* The slice's alignment target loaded on every hold cycle: the sequencer keeps the target at 0 until its
  single go pulse.

Coverage exclusions
-------------------

Four, each with its reason in the level's configuration: a skipped pass that is not its stream's last,
the tone table's default arm, and the normalizer's and the pairing's saturation at an exponent above 31,
which no metric near 576 reaches.

The bench has 12 runs, 19.4 to 23.4 s together as sign-off measures them. A probe of the combiner's
capture of a root's configuration (a weakness that an earlier sequencer showed) found no failing case in
three runs that check every end report's root count. We list it as checked by these runs, not proved.

Release 3.0
-----------

RTL freeze 3 adds register clock gates, hold conditions on the channel stages and the idle hold. The
mutants check on it (``signoff run --only mutants`` at each level, at 4b5566d) fell below release 2.0's
figures at every level, so we read each survivor against the plan and the interface document.

.. list-table::
   :header-rows: 1

   * - level
     - release 2.0
     - freeze 3, before
     - after
   * - prach_slice
     - 96.7% / 90%
     - 96.7% / 85%
     - no run added
   * - prach_combiner
     - 100% / 95%
     - 96.7% / 90%
     - 100% / 90%
   * - prach_top
     - 96.7% / 95%
     - 93.3% / 95%
     - no run added

The first figure is over all modules, the second over control logic. The combiner's rerun is
``signoff run signoff/prach_combiner.toml --only design,bench,coverage,mutants``, which passed its bench
and kept lines and branches at 100%. Its design's own bench alone gives 96.7% / 90%.

Killed
~~~~~~

* Bit 11 of the power store's pair peak stuck at 0 (combiner). It is the low exponent bit, so a root
  whose largest metric has an odd exponent gets a peak up to a factor of two low, and the scaled peak
  that each zone's best must reach falls with it. The new case floor has such a root at -10 dB a bin with
  FRACTION 4. Zones 0 and 5 pass THRESHOLD and their edge tests but lie less than a factor of two below the
  scaled peak, so only the preamble's zone reports. With the mutant zones 0 and 5 report as well. The
  case is played by a new bench, prach_cases_tb (run floor, about 1 s), which checks every report
  bit-exactly and is an [[extra_bench]] of the combiner's configuration.

Not observable at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three survivors are new in freeze 3. Each sits on a load or hold condition that saves power, and each
changes a register only in cycles in which no output depends on it.

* Slice 1's response word taken when its valid is low (combiner). The top's response stage holds the
  word from one valid to the next, and a slice answers only a new request, which the gather issues after
  its add. The gather reads the word in its add state, at least three cycles after the valid, when the
  mutant's copy has caught up.
* Slice 0's response valid stuck at 1 behind the top's response stage (top). The four slices run in
  lockstep and answer each request in the same cycle, so slice 0 only looks arrived early. The gather
  still waits for the other three, and by then slice 0's word has arrived as well. The idle hold's busy
  term then never lets the block go idle, which costs power and moves no output.
* The lane input gate of the lag window with its condition inverted (slice). On every step of a pass the
  near and far bins load in both designs. Outside a pass the mutant misses some loads and adds others,
  but the lane datapath is then stopped, or drains products that arrive after the last bin's, and every
  sum restarts at the next pass's first bin.

An idle hold probe (tb/prach_idle_hold_probe.sv, in the top's overlap bench since e847e74)
now holds the second of these to the plan: it is bound into the sequencer and fails idle_after when
the idle hold is low in any cycle of the run's idle window. With slice 0's response valid held at 1 in a
copy of the RTL, idle_after failed at the window's first cycle ("idle hold 0 in cycle 57990 of the idle
window"); on rtl/ it passes, and the top's coverage run compiled it. Sign-off's mutants check still
counts survivor 22 (``signoff run signoff/prach_top.toml --only design,bench,coverage,mutants``, 93.3% /
95%, and the release run release30e), because its mutant runs simulate a flattened netlist of the design, where the bind finds no
sequencer: only the ports count there, and at the ports this mutant changes nothing. The same holds for
any checker bound inside the design, such as those of checks/gate_checks.sv, so no bound probe was added
for the slice's and the combiner's survivors.

The other five are those of release 2.0 (above): the reset synchronizer's first stage (top), the
store's done pulse one cycle early (slice), the store's energy flag and the power store's peak update
without reset (slice and combiner), and the slice's alignment target, which here loads on any go pulse.
The sequencer sends that pulse only while all four slices hold, so the target is the same.

The release 3.0 targets therefore stay missed for the slice's control logic (85% against 90%), the
combiner's control logic (90% against 95%) and the top over all modules (93.3% against 96.7%), and
each missing kill is one of the survivors above. Sign-off counts the cases bench for the check, but a
release counts the design's own bench alone, which already has its twelve runs.

Release 4.0 candidate
---------------------

The release run (release40c) left two gaps at the top: no bench delivered a stale stream 0, so the
sequencer's drop of one never ran (lines 99.51%, branches 99.80%), and mutant 24, the falling-edge stage
of the configuration crossing's own reset synchronizer stuck at 1, survived beside mutant 22. Two runs were
added, with no change to rtl/, and ``signoff run signoff/prach_top.toml --only
lock,design,bench,coverage,mutants`` was run again on the tree with them (folder build/so_tb).

.. list-table::
   :header-rows: 1

   * - figure
     - release40c
     - with the two runs
   * - lines, branches
     - 99.51% / 99.80%
     - 100% / 100%
   * - mutants, over all modules / control logic
     - 93.3% / 100%
     - 96.7% / 100%
   * - survivors
     - 22, 24
     - 22
   * - bench, coverage, mutants (seconds, on a shared machine)
     - 478, 487, 1800
     - 320, 424, 1908

In sign-off's own simulation the new runs take about 5 s (port2_excess1) and 1 s (status_close) each time
they run. Outside the mutants each runs three times, once in coverage and twice with no mutant on, and
the survivor runs both once more, so they add well under a minute to CI. ``make reset-bench`` (20 runs,
RESET BENCH PASS) and ``make gate-check`` on the two runs (GATE CHECK PASS) pass as well. On the layouts of
release run release40d (a6ac8fc), ``make reset-bench-netlist RESET_NETLIST_RUNS=status_close`` passed on
the top's netlist with the partitions' (25 s).

Stale stream 0
~~~~~~~~~~~~~~

Run port2_excess1 of the stream bench sends stream 1 of the set's second occasion twice on fft2 and every
other stream once. By the interface (Spectrum ports) the copy takes index 2, so fft2's stream 3 of that
occasion is a fifth stream of its number and counts as stream 0 of a new occasion. The occasion that the
error hit runs on fft2's shifted streams and must close with one end report of its own number and root
count. At the next start that stale stream 0 is one number behind the stream 0 of the other three ports and
must be dropped, so the next occasion is processed from its own sixteen streams, as is every later one.
The run checks every report of the other five occasions bit-exactly against the model, one end report for
each of the six occasions and none more, every beat taken, and CORE_STATUS 0x00110006 (6 occasions, MIXED_COUNT 1
for the drop, no short or long stream, aligned). The RTL agreed with the documents.

Shown once on a bad input: with the run's MIXED_COUNT set to 0 the run failed (``CORE_STATUS 00110006
(occasions 6 short 0 long 0 mixed 1 aligned 1), expected 00100006``), and on a copy of rtl/ whose sequencer
marks no stream stale it failed with 6 errors, occasions 2 to 5 differing in 280 of 281 reports and
MIXED_COUNT 15 (``occasion 2 (number 2): 280 of 281 reports differ from the model's``).

Mutant 24
~~~~~~~~~

The mutant takes the crossing's flags (the taken flag, the acknowledge and the status request) into reset
on the core's reset, one clk edge after the ports. Read against the interface (Resets) alone it changes
nothing that software may count on: CORE_RESET and CORE_STATUS still change within the four hclk cycles
that it allows, and a short pulse still resets the flags. The plan (Clocks and resets) is tighter: the
flags change at the same edge as the ports. Through the two-flop synchronizer a STATUS read whose address
phase ends at the third hclk edge after that edge must then find CORE_RESET set. Run status_close of the
reset bench checks exactly that. It falls rst_n, for 0 to 2 edges at ten phases of the clk period, inside
back-to-back reads of STATUS or CORE_STATUS, each more than 200 ns after the last transfer, and also holds
CORE_STATUS to 0 from the fifth hclk edge after the fall (the interface's bound). Where the interface lets
the ports close at either edge, the later edge counts, so only the falls at 0.05 and 0.55 to 0.95 of a
period can show the mutant. In 5 of the 10 STATUS series the closing edge came less than a clk period
before an hclk edge. A checker bound into the crossing would not do, because sign-off's mutant runs
simulate a flattened design where a bind finds nothing.

Shown once on a bad input: with fall_stage of u_config_cdc.u_reset_sync forced to 1 in a copy of the bench,
the run failed in both simulators with the same 5 errors, for example ``STATUS 00000004 at the hclk edge
5.310 ns after the ports close (rst_n fell at 17549.889 ns, the closing edge at 17551.310 ns)``. Sign-off
then caught mutant 24 with this run (``caught prach_reset_tb.test=status_close``).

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

Sign-off of the 940 ps revision
===============================

Each level's 940 ps layout was signed off whole with its ECO configuration (signoff/LEVEL-940.toml) and
--record: the slice's base layout, the combiner's second round, and the top's round with the partitions'
new views and layouts merged into its GDS (eco/eco.mk, commit db3a03a for the configurations read).

The runs overlapped: the slice's and the combiner's with the base top's second run, and the top's with the
combiner's. One run at a time would not have fitted the session.

Verdicts
--------

::

    SIGNOFF PASS prach_slice-940: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prach_combiner-940: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL prach_top-940 (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
            fail prach_combiner: no run of its own has judged this GDS; see 'signoff help levels'

The top's levels check looks for a partition's own run under build/signoff/NAME, which holds the base's
run of the base's GDS. The 940 ps configuration now names each partition's 940 ps report as make keeps it
([[macro]] report, commit 2318105), and ``signoff run --only levels`` then passes (2 of 2).
Every other check of the top passed at 940 ps in that first run. The whole second run, on the same layout
with that configuration, signed off:

::

    SIGNOFF PASS prach_top-940: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With it every level of the 940 ps revision gives SIGNOFF PASS, and its own checks pass (below).

The first runs of both partitions failed only their frozen check, and taught two rules of sign-off's
[frozen] table that eco/frozen.py now keeps:

- a frozen table whose start is the final layout itself is refused ("frozen.start is the final layout
  itself"). The slice takes no round, and the top's round changed no cell, so their layouts are the base's
  own DEF and they get no frozen table (frozen: not applicable),
- placement judges place and orientation alone, so the combiner's 1,338 cells swapped in place were
  exceptions that matched no change. Its rounds moved no cell, and its table now lists none.

Checks that had nothing to judge: antenna (no antenna rules in the kit), rebuilt (no committed view is
compared), levels at the partitions (no hardened block inside), faults (the 940 ps configurations plant no
fault; the own checks' faults are planted in the base's), record (written with --record).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - prach_slice
     - prach_combiner
     - prach_top
   * - setup SS (ps)
     - +12.4
     - +38.2
     - +15.3
   * - hold FF (ps)
     - +3.7
     - +2.1
     - +11.0
   * - SLVT share
     - 0%
     - 2.48%
     - 0%
   * - cells added, resized, moved (frozen check)
     - no round
     - 2, 1,338, 0 (1,744 nets rerouted)
     - no change
   * - static IR drop
     - 0.47%
     - 0.27%
     - 1.58%
   * - power (mW, FF, estimate)
     - 32.8
     - 23.1
     - 162.9 (whole block)
   * - clock slew, port skew of clk (ps)
     - 30.4, 10.2
     - 30.8, 18.8
     - 36.1, 21.4

Own checks at 940 ps (``make signoff-940``, on the kept results): flat timing setup +12.2 ps at SS and
hold +2.1 ps at FF in func mode, beside the top's +15.3 and +11.0 ps, with the same 205 unannotated drivers
as the base and none on a timed path; level sums VDD 2.05% and VSS 1.69% of 3%; SLVT 0%, 2.5% and 0%.

Correction (release run, runs/release.rst): this record first gave the top 1.57% of drop, 136.3 mW and
level sums of 2.04% and 1.67%. The level sums were computed at 02:31 UTC on sign-off results that a later
run rewrote (the kept IR files now date from 02:58 and 03:06), so they came from the top's earlier run and
not from the whole second run, which is the one signed off. That run's report and the release run's both
give 1.579% and 162.9 mW, and the level sums on its results are 2.052% (VDD) and 1.686% (VSS).

The combiner's hold at FF fell from +7.7 ps to +2.1 ps, because threshold swaps also speed the short paths
that share cells with the long ones. It passes, and the ECO kept hold at FF without a hold round.

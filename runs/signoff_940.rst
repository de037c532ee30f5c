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
   * - setup SS (ps)
     - +12.4
     - +38.2
   * - hold FF (ps)
     - +3.7
     - +2.1
   * - SLVT share
     - 0%
     - 2.48%
   * - cells added, resized, moved (frozen check)
     - no round
     - 2, 1,338, 0 (1,744 nets rerouted)
   * - static IR drop
     - 0.47%
     - 0.27%
   * - power (mW, FF, estimate)
     - 32.8
     - 23.1
   * - clock slew, port skew (ps)
     - 30.4, 10.2
     - 30.8, 18.8

The combiner's hold at FF fell from +7.7 ps to +2.1 ps, because threshold swaps also speed the short paths
that share cells with the long ones. It passes, and the ECO kept hold at FF without a hold round.

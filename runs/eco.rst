Timing ECO to 940 ps
====================

The next stepping runs the main clock at 940 ps. We timed the base's routed layouts at 940 ps with the
ECO's sign-off configurations (signoff/LEVEL-940.toml, the same locked limits, the SDC read with
CLK_PERIOD_PS = 940, so that the port budgets keep their share of the period), planned the rounds from
the failing paths, and ran them as scripted stages on the routed databases (eco/round.tcl, eco/eco.mk).

Starting point
--------------

``make eco-start-LEVEL`` runs sign-off's slack, clocks and electrical checks on the base layouts at 940 ps
(commit 4ae61a8). The top is timed with the partitions' views at 940 ps, the combiner's from its first
round.

.. list-table::
   :header-rows: 1

   * - level
     - setup SS (ps)
     - TNS (ps)
     - hold FF (ps)
     - failing endpoints
     - SLVT
     - placed instances
   * - prach_slice
     - +12.4
     - 0
     - +3.7
     - none
     - 0%
     - 25,788
   * - prach_combiner
     - -3.1
     - -3.2
     - +7.7
     - 2, in the normalizer (step to high_low)
     - 0%
     - 35,451
   * - prach_top
     - +15.3
     - 0
     - +11.0
     - the combiner view's minimum period, 943.96 ps after its first round
     - 0%
     - 26,381

``make path-classes-LEVEL`` (eco/path_classes.py) times every endpoint of the main clock at 940 ps, func
mode, SS, from the level's sign-off netlist and parasitics, and files each worst path under the first class
whose pattern its startpoint or endpoint matches. Slacks are in ps; the figures agree with sign-off's
within 1.2 ps. The script fails on a missing or empty input (seen with an empty results folder) and on a
line of the timer's report that it cannot read.

.. list-table::
   :header-rows: 1

   * - level
     - class
     - endpoints
     - WNS
     - TNS
     - failing
   * - prach_slice
     - lag lanes (multiply, derotate, accumulate)
     - 2,281
     - +12.2
     - 0
     - 0
   * -
     - energy
     - 540
     - +25.3
     - 0
     - 0
   * -
     - gather link
     - 170
     - +27.1
     - 0
     - 0
   * -
     - tone bus
     - 76
     - +51.9
     - 0
     - 0
   * -
     - port stages
     - 140
     - +69.5
     - 0
     - 0
   * -
     - SRAM reads
     - 448
     - +156.1
     - 0
     - 0
   * - prach_combiner
     - normalizer
     - 1,340
     - -4.3
     - -7.7
     - 2
   * -
     - rotators
     - 2,076
     - +1.9
     - 0
     - 0
   * -
     - gather link
     - 7,859
     - +3.8
     - 0
     - 0
   * -
     - port stages
     - 435
     - +13.2
     - 0
     - 0
   * -
     - peak-pairing loop
     - 1,203
     - +46.7
     - 0
     - 0
   * -
     - SRAM reads
     - 450
     - +174.3
     - 0
     - 0
   * - prach_top
     - port stages
     - 2,192
     - +15.3
     - 0
     - 0
   * -
     - tone bus
     - 926
     - +29.3
     - 0
     - 0
   * -
     - gather link
     - 870
     - +208.1
     - 0
     - 0

The combiner's view gives the top a minimum clock period from its internal register paths, which reads
about 12 ps more than the combiner's own sign-off: after a first round with +8.4 ps in sign-off, the view
still asked for 943.96 ps. Both figures are of the first version of the round script (described below),
whose first round sign-off's slack check alone measured (--only, record da7e3db); the table's +11.2 ps is
the whole sign-off of the first round that the present script makes (commit 0e7255c).

The plan: the slice meets 940 ps unchanged and takes no round. The combiner swaps thresholds on the
normalizer, rotator and gather paths under the margin, within each cell's footprint, so that no cell moves
and no wire changes, RVT to LVT in a first round and LVT to SLVT in a second. Both stay far inside 2% of its
35,451 instances and 28% SLVT. The top takes one
round on its own paths with its partitions' new views, and streams them into its GDS.

Rounds
------

A round swaps thresholds on the endpoints under a 40 ps margin in the layout tool's timing, with the slow
corner alone loaded, then legalizes with every unchanged cell locked, routes again only the nets of new,
moved or refootprinted cells, fills and is finished by the flow's last stage. The first version of the
script also sized and buffered, and loaded both corners. Its setup repair then mended hold misses that
only the multi-corner session reads (sign-off, one corner at a time, has none), and the hold buffers that it
put on the gather inputs cost 4 ps of setup (combiner +4.5 ps after two rounds against +8.4 ps after one, both from sign-off's slack check alone on that
version's rounds).
Swaps keep the footprint and pins, so their wires stay and the timing that the round aimed at holds.

.. list-table::
   :header-rows: 1

   * - level, round
     - moves
     - added
     - resized (Vt swaps)
     - moved
     - changed share
     - SLVT
     - setup SS (ps)
     - hold FF (ps)
   * - prach_combiner, 1
     - RVT to LVT
     - 0
     - 214 (194)
     - 0
     - 0.00%
     - 0%
     - +11.2
     - +7.7
   * - prach_combiner, 2
     - LVT to SLVT
     - 2
     - 1,214 (1,164)
     - 0
     - 0.01%
     - 2.48%
     - +38.2
     - +2.1
   * - prach_top, 1
     - none needed
     - 0
     - 0
     - 0
     - 0.00%
     - 0%
     - see the sign-off below
     - see the sign-off below

Each round's counts come from eco/check_round.py against the round's start (build/eco/LEVEL/roundN.txt).
A resized cell that keeps its drive strength is a Vt swap; the others (20 in the first round, 50 in the
second) took another drive strength of the same footprint, such as INVx1 for INVxp33, and changed their
threshold too. This table first gave the first round 214 swaps, which the round check's report does not
say. Each round's setup and hold are from its whole sign-off run (below). The combiner's second round
took its view's minimum period from 943.96 ps to 900.56 ps.

Weaknesses
----------

- The round times the design with the layout tool's estimates, not with its extraction: the tool keeps
  its estimates until the extraction is written and read back as SPEF (LPN-0014 in the round's log), which
  the round does not do. Its printed slacks therefore differ from sign-off's (the top's round printed
  -34.4 ps after filling a layout that sign-off times at +15.3 ps), and its 40 ps margin is set against
  those estimates. Sign-off measured every result above. A later round script should write and read the
  SPEF before it repairs.
- The view of the combiner asks the top for a minimum period about 12 ps above what the combiner's own
  sign-off reads, and we did not find which pessimism the view's writer adds.

Sign-off of the combiner's first round
--------------------------------------

At first the combiner's first round was judged by sign-off's slack check alone. Its layout was then
signed off whole with its own configuration (signoff/prach_combiner-940-round.toml, ``make
signoff-940-prach_combiner-round1``, commit 0e7255c), on the round's routed database in the development build folder, whose DEF
is byte for byte the one that the fresh-clone build of the release made (runs/release.rst), with a frozen
table against the base, and with --record under its own name
(runs/signoff_prach_combiner-940-round1.txt):

::

    SIGNOFF PASS prach_combiner-940-round1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +11.2 ps at SS, hold +7.7 ps at FF, 0 cells added, 214 resized, 0 moved (frozen), SLVT 0%. Every
round of every level is now signed off whole: the combiner's two, the top's one, and the slice, which takes
none, on its base layout.

Sign-off of the 940 ps revision
-------------------------------

The whole runs of the revision are recorded in runs/signoff_940.rst.

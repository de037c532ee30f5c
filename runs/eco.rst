Timing ECO to 940 ps
====================

The next stepping runs the main clock at 940 ps. We timed the base's routed layouts at 940 ps with the
ECO's sign-off configurations (signoff/LEVEL-940.toml, the same locked limits, the SDC read with
CLK_PERIOD_PS = 940, so that the port budgets keep their share of the period), planned the rounds from
the failing paths, and ran them as scripted stages on the routed databases (eco/round.tcl, eco/eco.mk).

Release 1.2
-----------

Allowed masters of a round
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's round read the Liberty of all three thresholds before the base's database and the SLVT
masters only after it, since the base holds RVT and LVT cells alone. The layout tool bars every Liberty
cell that has no master at the moment the design is read, so the combiner's and the top's rounds ran with
all 202 SLVT cells barred, which a warning in each round's log listed. The rules in eco/eco.mk open SLVT
to the rounds, one step of threshold a round. A first round therefore had the right thresholds by accident, and a later
round, whose database holds the SLVT masters, would have allowed all three.

The round now reads the design, then the SLVT masters, then the Liberty. It allows the masters of its
own step alone (RVT and LVT in a first round, LVT and SLVT in a later one, as ECO_THRESHOLDS from
eco/eco.mk), less the flow's don't-use list, and logs what it allows. The combiner's first round logs:

::

    [INFO FLW-0952] ECO round: RVT 119 of 202 masters allowed (AND2x2_ASAP7_75t_R, AND2x4_ASAP7_75t_R, AND2x6_ASAP7_75t_R, AND3x1_ASAP7_75t_R, ...)
    [INFO FLW-0952] ECO round: LVT 119 of 202 masters allowed (AND2x2_ASAP7_75t_L, AND2x4_ASAP7_75t_L, AND2x6_ASAP7_75t_L, AND3x1_ASAP7_75t_L, ...)
    [INFO FLW-0952] ECO round: SLVT 0 of 202 masters allowed

Since commit f9bba63 each of these lines names every master that the round allows, in place of the first
four.

The same script started by hand with a second round's step on the combiner's first-round database
allowed 0 RVT, 119 LVT and 119 SLVT masters, and found no setup violation.

We ran the combiner's first round, its views at 940 ps and the top's round again with commit 4da7ba6, from
release 1.1's base layouts (make with -o on the base databases and GDS, eight threads, one job), and
compared every result with release 1.1's fresh-clone build (commit dc9e667):

.. list-table::
   :header-rows: 1

   * - result
     - rerun against release 1.1
   * - combiner's round
     - the same 19 RVT-to-LVT swaps, setup SS +5.1 ps and hold FF +7.7 ps
   * - top's round
     - no change, setup SS +15.3 ps and hold FF +11.0 ps, as before
   * - 6_final.def and 6_final.odb of both rounds
     - byte for byte the same
   * - combiner's views at 940 ps (LEF and three Liberty files)
     - byte for byte the same
   * - rounds' timing reports and round checks
     - byte for byte the same
   * - 6_final.gds of both rounds
     - cmp fails at byte 18, in the date records (below)

Setup and hold are the rounds' own reports, whose agreement with sign-off the release 1.1 section gives.
Each GDS differs from release 1.1's in its date records alone (BGNLIB and BGNSTR, 179 in the combiner's
and 223 in the top's), which the stream writer sets to the time of writing. A byte comparison of the GDS
therefore fails, as it does between the development build's and the fresh clone's GDS of release 1.1.
With those records zeroed, the checksums of both files equal release 1.1's.

Not run: sign-off of the rerun layouts, whose DEFs are release 1.1's. The bar keeps a round to the two
thresholds of its step, but it does not stop a later round from taking an RVT cell straight to SLVT, and
the round check does not count threshold steps. No level takes a second round at present.

Release 1.1
-----------

Release 1.1 redoes the 940 ps revision from the same frozen base layouts with two fixes: the partitions'
timing views agree with their own sign-off (runs/views.rst), and the round times the layout as sign-off
does. The combiner now needs one round of 19 threshold swaps where release 1.0 took 1,428 resized cells in
two rounds.

Round timing
~~~~~~~~~~~~

The round (eco/round.tcl with eco/timing.tcl) now times the layout as sign-off does:

- It extracts with the open extractor from a DEF of the round's database, with the platform's rules and
  cut resistances, and reads the SPEF back, before it picks endpoints and again after routing. The layout
  tool's own extractor reads about 9% more capacitance from the same rules, which put the round up to
  12.6 ps below sign-off on the base combiner, and none of its settings closed the gap.
- It reads the constraints in functional mode (the flow's mode leaves scan_en and test_mode free), reads
  the SPEF before and after the SDC, since the port budgets take the mean clock arrival of the wires loaded
  when the SDC is read (5.4 ps on input paths otherwise), and times a gate's joined inputs one at a time,
  as sign-off's timer does.
- It applies the flow's don't-use list. Release 1.0's rounds did not: their layouts hold 20 and 66 cells of
  barred masters (INVxp33 and the like), which sign-off does not judge.
- After each round a reporting session of each corner (eco/report.tcl) writes every endpoint's slack, setup
  at SS and hold at FF, in build/eco/LEVEL/roundN/timing.

Agreement with sign-off, setup at SS and hold at FF, over sign-off's 50 worst endpoints of each
(eco/compare_slacks.py; ``make eco-agreement-prach_combiner`` for the base):

.. list-table::
   :header-rows: 1

   * - combiner at 940 ps
     - setup SS, max difference
     - worst setup, sign-off / round
     - hold FF, max difference
     - worst hold, sign-off / round
   * - base, the layout tool's own extraction read back
     - 12.6 ps
     - -3.1 / -12.6 ps
     - not timed
     -
   * - base
     - 0.2 ps
     - -3.1 / -3.1 ps
     - 0.0 ps
     - +7.7 / +7.7 ps
   * - after round 1
     - 1.2 ps (round higher, response_data inputs)
     - +3.9 / +5.1 ps
     - 0.0 ps
     - +7.7 / +7.7 ps

Sign-off's side is a slack-only run of the same layout. Over every endpoint the registers agree, while all
103 output ports read 16 to 21 ps lower in the round than in sign-off. They have 40 ps of slack or more and
the error is pessimistic. The cause is the port budgets' reference register: the SDC takes the register
nearest the mean clock arrival, and the layout tool's timer gives the clock port's driving cell 14.1 ps
where sign-off's gives 20.4 ps (rise, SS), so it picks another register. On rpt_data[60] the round
referred the output delay to u_report_queue.g_entry[2].entry[17] (225 ps plus 18 ps of reconvergence
credit) and sign-off to u_gather.g_bank[1].lags[1][12] (265 ps): 59.0 ps of slack against 81.0 ps. The same
choice moves the input ports' paths, by the 1.2 ps seen above, which the margin covers.

The margin follows from that agreement: the round read at most 1.2 ps above sign-off, rounded up to 2 ps,
with 3 ps more for the nets that a round of sizes or buffers reroutes after it has timed them (a round of
threshold swaps reroutes none). ECO_SETUP_MARGIN is therefore 5 ps, down from the 40 ps that was set
against the layout tool's estimates.

Rounds
~~~~~~

.. list-table::
   :header-rows: 1

   * - level, round
     - moves
     - added
     - resized (Vt swaps)
     - moved
     - changed share
     - SLVT
     - setup SS / TNS
     - hold FF
   * - prach_slice
     - none (+12.4 ps unchanged)
     - 0
     - 0
     - 0
     - 0.00%
     - 0%
     - +12.4 ps / 0
     - +3.7 ps
   * - prach_combiner, 1
     - RVT to LVT
     - 0
     - 19 (19)
     - 0
     - 0.00%
     - 0%
     - +3.9 ps / 0
     - +7.7 ps
   * - prach_top, 1
     - none needed; the partitions' new layouts streamed in
     - 0
     - 0
     - 0
     - 0.00%
     - 0%
     - +15.3 ps / 0
     - +11.0 ps

The counts are eco/check_round.py's (build/eco/LEVEL/round1.txt); setup and hold are from the whole sign-off
runs of the release run (runs/release.rst). The combiner's worst setup path went from the normalizer
(g_lane[1].u_normalizer.high_low[11], -3.1 ps, 2 failing endpoints) to a gather input
(gather1_rsp_data[47] to response_data[111], +3.9 ps); in the round's own timing the swaps took every
normalizer path above the margin. Its timing view asks the top for 934.47 ps, 1.30 ps above its own 933.17 ps. The top's round
printed +15.3 ps before and after, as sign-off reads it.

Each level's whole sign-off at 940 ps in the release run, functional mode, with TNS 0 at every corner:

.. list-table::
   :header-rows: 1

   * - level
     - setup SS / FF
     - hold SS / FF
     - worst setup path at SS
     - worst hold path at FF
     - verdict
   * - prach_slice-940
     - +12.4 / +151.2 ps
     - +12.3 / +3.7 ps
     - tone_q[2] to g_lane[0].u_lane.imag_low[36]
     - tone_data[13] to tone_q[13]
     - SIGNOFF PASS, 28 checks
   * - prach_combiner-940
     - +3.9 / +124.7 ps
     - +21.0 / +7.7 ps
     - gather1_rsp_data[47] to response_data[111]; before the round the normalizer's high_low[11] at -3.1 ps
     - u_report_queue.rpt_data[63] to u_gather.g_bank[0].lags[1][36]
     - SIGNOFF PASS, 29 checks
   * - prach_top-940
     - +15.3 / +247.5 ps
     - +38.1 / +11.0 ps
     - fft3_first to u_fft_stage3.beat_count[4]
     - u_config_cdc.shadow_set[126] to shadow_set[145]
     - SIGNOFF PASS, 29 checks

The slice's and the top's figures equal release 1.0's.

Release 1.0 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power is sign-off's power check at its corner (FF) with the workload's activity, the same for both;
leakage is the sum over the cells in its instance table (SRAMs' stated power left out). The combiner's
1.0 figures come from that check run alone on release 1.0's layout (kept from a build of dc67323), its 1.1
figures from the release run (runs/release.rst), which equal the same check run alone on 1.1's layout.
The slice's are the release run's. The flat hold is flat timing's at FF, across all levels.

.. list-table::
   :header-rows: 1

   * - level
     - release
     - cells changed
     - SLVT
     - hold FF
     - flat hold FF
     - power
     - leakage
   * - prach_combiner
     - 1.0
     - 2 added, 1,428 resized, 0 moved (two rounds)
     - 2.48%
     - +2.1 ps
     - +2.1 ps
     - 23.08 mW
     - 0.786 mW
   * - prach_combiner
     - 1.1
     - 19 resized (one round)
     - 0%
     - +7.7 ps
     - +7.8 ps
     - 23.00 mW
     - 0.780 mW
   * - prach_slice
     - 1.0 and 1.1
     - none
     - 0%
     - +3.7 ps
     - as the combiner's row
     - 32.77 mW (same layout)
     - 0.780 mW (same layout)
   * - prach_top
     - 1.0 and 1.1
     - none (its GDS takes the new combiner)
     - 0%
     - +11.0 ps
     - 1.0: +2.1 ps; 1.1: +7.8 ps
     - 162.91 mW (1.0), 162.82 mW (1.1)
     - not taken

Release 1.0 (commit dc67323)
----------------------------

Starting point
~~~~~~~~~~~~~~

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
~~~~~~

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
~~~~~~~~~~

Release 1.1 mends both (above, and runs/views.rst).

- The round times the design with the layout tool's estimates, not with its extraction: the tool keeps
  its estimates until the extraction is written and read back as SPEF (a message in the round's log), which
  the round does not do. Its printed slacks therefore differ from sign-off's (the top's round printed
  -34.4 ps after filling a layout that sign-off times at +15.3 ps), and its 40 ps margin is set against
  those estimates. Sign-off measured every result above. A later round script should write and read the
  SPEF before it repairs.
- The view of the combiner asks the top for a minimum period about 12 ps above what the combiner's own
  sign-off reads, and we did not find which pessimism the view's writer adds.

Sign-off of the combiner's first round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At first the combiner's first round was judged by sign-off's slack check alone. Its layout was then
signed off whole with its own configuration (signoff/prach_combiner-940-round.toml, ``make
signoff-940-prach_combiner-round1``, commit 0e7255c), on the round's routed database in the development build folder, whose DEF
is byte for byte the one that the fresh-clone build of the release made (runs/release.rst), with a frozen
table against the base, and with --record under its own name
(runs/signoff_prach_combiner-940-round1.txt):

::

    SIGNOFF PASS prach_combiner-940-round1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +11.2 ps at SS, hold +7.7 ps at FF, 0 cells added, 214 resized, 0 moved (frozen), SLVT 0%. In
release 1.0 every round of every level was signed off whole: the combiner's two, the top's one, and the
slice, which takes none, on its base layout. Release 1.2 removes that configuration, its make target and
its figures in runs/signoff.csv, because release 1.1's combiner takes one round, which prach_combiner-940
signs off.

Sign-off of the 940 ps revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole runs of the revision are recorded in runs/signoff_940.rst.

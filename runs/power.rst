Power breakdown of release 2.0
==============================

Release 2.0 (commit fb8e6c8) draws 160.0 mW at 980 ps and 164.3 mW at 940 ps under the bench's workload run,
as sign-off's power of the top gives it at FF. This note splits that figure, and the same figure on an idle
window, by level and by unit, so that release 3.0's recovery can be chosen from the largest rows and judged
by the same scripts afterwards. Nothing in the design was changed.

Method
------

The busy figures are sign-off's own runs of the release (its workload window, FF, with FF parasitics). The
idle figures come from sign-off's power check on an idle window of a new bench run (below). For each of
these runs, flow/power_split.tcl loads the same layout, FF Liberty, macro views, port constraints, SPEF and
per-pin activity as the check did, and computes each instance's power again. flow/power_split.py then sums
the instances into six parts for each unit:

- clock tree: the cells that sign-off groups as clock (tree buffers and inverters, the clock gates of the
  SRAM wrappers and of the lag window) with the wire they drive,
- register clock pins: the registers' internal power in a second pass in which every register pin but CLK
  has its toggle rate set to zero (its duty is kept, so that state-dependent tables take the same branch),
- register outputs and logic: the rest of the registers' power and every other cell,
- SRAM accesses: what each SRAM's Liberty charges for the cycles its gated clock runs,
- stated SRAM power: the constant that sign-off adds for each SRAM (2.0 mW for fakeram_256x64, 1.2 mW for
  fakeram7_128x64, 53.6 mW over the block),
- leakage: every cell's and SRAM's Liberty leakage.

A unit is the first component of the instance name. The tree's buffers, the synthesized cells that lost
their hierarchy in flattening, registers at a level's root and the spare cells each have a row of their
own. At the top the partitions are units, each with the split of its own run. The split of every level
must add up to sign-off's power_mw within 0.1%, and the script fails otherwise. Every level agreed to
better than 0.001 mW. A table cut to its first 60,000 instances (7.67 of 32.10 mW) was refused.

Idle window
-----------

Idle means that the clock runs, the configuration is committed and no occasion is in flight. The
testbench tb/prach_idle_tb.sv (one run, test=idle) resets the block, writes the workload case's
configuration (eight roots) over AHB, commits it and waits 2,000 cycles. It then prints FIGURE
idle_from_ns, holds the ports quiet for 20,000 cycles with rpt_ready high, and prints FIGURE idle_to_ns.
It fails on any report or unknown output inside the window.

Each level has an idle configuration (signoff/LEVEL-idle.toml and signoff/LEVEL-940-idle.toml). It is the
release configuration with a design description whose bench is the idle bench (written by
flow/idle_design.py from the level's own description; for release 2.0's top, from the patched RTL's),
and with a [power] table naming the run and the window:

::

    [power]
    workload = "test=idle"
    from_ns = "idle_from_ns"
    to_ns = "idle_to_ns"

Sign-off took the window as given ("activity is counted from 2193.73 to 21793.7 ns of the run's 21793.7"
at 980 ps, 2113.59 to 20913.6 ns at 940 ps), so the partitions' idle figures and the top's own idle figure
are sign-off's.

(1) The top's idle figure is composed by the breakdown, not by sign-off. Sign-off counts a partition at its
own run's power only when that run passed whole on the same GDS, and an idle run of the power check alone
(SIGNOFF PARTIAL) never does. A whole run with the idle bench cannot pass either, because coverage and
mutants need the full bench. With the idle runs named in [[macro]] report, the top's idle check therefore
counted its partitions at their Liberty's power, which is none (5.32 mW at 980 ps, 5.54 mW at 940 ps, own
cells only). The whole-top idle row adds each partition's own sign-off idle figure to that, as sign-off does
for the busy top. For the busy top the breakdown reproduces sign-off's 159.96 and 164.30 mW the same way.

Results by level
----------------

All figures are in mW at FF.

================ ==== ===== ======== ======== ======== ======== ======== ======== ======== ========
level            ps   state clock    reg.     reg. out SRAM     SRAM     leak.    total    sign-off
                            tree     clock    + logic  access   stated
================ ==== ===== ======== ======== ======== ======== ======== ======== ======== ========
slice            980  busy  2.09     4.30     13.20    1.34     10.40    0.78     32.10    32.10
slice            980  idle  1.61     3.48     0.00     0.00     10.40    0.78     16.27    16.27
slice            940  busy  2.18     4.48     13.76    1.39     10.40    0.78     32.99    32.99
slice            940  idle  1.67     3.62     0.00     0.00     10.40    0.78     16.48    16.48
combiner         980  busy  2.44     4.74     2.86     0.07     12.00    0.78     22.89    22.89
combiner         980  idle  2.18     4.36     0.02     0.00     12.00    0.78     19.34    19.34
combiner         940  busy  2.55     4.94     2.98     0.08     12.00    0.78     23.32    23.32
combiner         940  idle  2.27     4.54     0.02     0.00     12.00    0.78     19.62    19.62
top, own cells   980  busy  2.74     2.42     3.49     0.00     0.00     0.00     8.65     8.65
top, own cells   980  idle  2.74     2.57     0.01     0.00     0.00     0.00     5.32     5.32
top, own cells   940  busy  2.85     2.52     3.64     0.00     0.00     0.00     9.01     9.01
top, own cells   940  idle  2.85     2.68     0.01     0.00     0.00     0.00     5.54     5.54
top, whole       980  busy  13.54    24.35    59.14    5.42     53.60    3.90     159.96   159.96
top, whole       980  idle  11.34    20.83    0.02     0.00     53.60    3.92     89.72    (1)
top, whole       940  busy  14.11    25.39    61.65    5.65     53.60    3.90     164.30   164.30
top, whole       940  idle  11.82    21.72    0.02     0.00     53.60    3.92     91.08    (1)
================ ==== ===== ======== ======== ======== ======== ======== ======== ======== ========

Leakage is 3.90 mW over the block, not the 4.4 mW that the plan assumes, and 3.87 mW of it is the SRAMs'
Liberty leakage.

Idle against busy
-----------------

The idle target is stated on the power less the stated SRAM power (the design review, finding P5).

============== ==== ============================ ============================ =====
level          ps   busy less stated SRAM (mW)   idle less stated SRAM (mW)   share
============== ==== ============================ ============================ =====
slice          980  21.70                        5.87                         27.0%
slice          940  22.59                        6.08                         26.9%
combiner       980  10.89                        7.34                         67.4%
combiner       940  11.32                        7.62                         67.3%
top, whole     980  106.36                       36.12                        34.0%
top, whole     940  110.70                       37.48                        33.9%
============== ==== ============================ ============================ =====

Release 2.0 is at 34% against the 20% target. In idle almost nothing but the clock moves: the register
clock pins (20.8 mW at 980 ps) and the clock tree (11.3 mW) make up 89% of the idle figure less the stated
SRAM power. The top's tree is ungated and draws the same 2.74 mW in both states. The SRAMs draw no access
power in idle, because their wrappers gate the macro clock on the access enable.

Largest units
-------------

In the slice at 980 ps, busy (mW):

==================== ===== ===== ======== ====== ====== ===== =====
unit                 tree  reg.  reg. out SRAM   SRAM   leak. total
                           clock + logic  access stated
==================== ===== ===== ======== ====== ====== ===== =====
(unnamed logic)      0.00  0.00  10.39    0.00   0.00   0.01  10.40
u_bank               0.00  0.10  0.04     1.32   8.00   0.52  9.98
u_store              0.00  0.27  0.03     0.01   2.40   0.26  2.97
u_window             0.00  1.28  1.26     0.00   0.00   0.00  2.54
(clock tree)         2.08  0.00  0.00     0.00   0.00   0.00  2.08
g_lane[0]            0.00  0.78  0.72     0.00   0.00   0.00  1.50
g_lane[1]            0.00  0.77  0.70     0.00   0.00   0.00  1.47
u_input              0.00  0.74  0.01     0.00   0.00   0.00  0.74
==================== ===== ===== ======== ====== ====== ===== =====

The same slice in idle draws 0.85 mW in each lane, 0.77 mW in u_input and 0.23 mW in u_window, all of it
at register clock pins. The window's registers sit behind their own gate and fall from 1.28 to 0.23 mW.

In the combiner at 980 ps, busy (mW):

==================== ===== ===== ======== ====== ====== ===== =====
unit                 tree  reg.  reg. out SRAM   SRAM   leak. total
                           clock + logic  access stated
==================== ===== ===== ======== ====== ====== ===== =====
u_power_store        0.00  0.12  0.00     0.07   12.00  0.77  12.97
(clock tree)         2.43  0.00  0.00     0.00   0.00   0.00  2.43
(unnamed logic)      0.00  0.00  2.02     0.00   0.00   0.01  2.02
u_gather             0.00  0.90  0.47     0.00   0.00   0.00  1.37
g_lane[1]            0.00  1.19  0.18     0.00   0.00   0.00  1.37
g_lane[0]            0.00  1.19  0.18     0.00   0.00   0.00  1.37
u_peak_pair          0.00  0.67  0.00     0.00   0.00   0.00  0.67
(root registers)     0.00  0.51  0.00     0.00   0.00   0.00  0.51
==================== ===== ===== ======== ====== ====== ===== =====

In idle the combiner keeps 4.36 mW at register clock pins (1.23 mW in each lane, 0.69 mW in the pairing,
0.40 mW in the gather), which is why its idle share is 67%.

The top's own cells at 980 ps, busy: unnamed logic 3.12 mW, clock tree 2.74 mW, u_tone_generator 0.56 mW,
u_sequencer 0.24 mW, u_report_stage 0.20 mW and each u_command_stage about 0.15 mW. In idle the tone
generator, the sequencer, the report stage and the four FFT port stages draw 0.47, 0.24, 0.21 and 0.14 mW
each, again at register clock pins alone.

runs/power_20.csv holds every unit of every level, state and revision, and runs/power_20.txt the tables
that flow/power_split.py prints.

Service average
---------------

Over one millisecond at 980 ps (1,020,408 cycles) the block is busy for the workload window and idle for
the rest. The window is the workload run that sign-off measures (338,701.67 ns, 345,614 cycles, which
holds the occasion's 336,958 cycles with the run's reset, configuration and tail).

=================================== ============= ==============================
                                    sign-off (mW) less stated SRAM power (mW)
=================================== ============= ==============================
busy, 345,614 cycles                159.96        106.36
idle, 674,794 cycles                89.72         36.12
average over 1 ms                   113.51        59.91
=================================== ============= ==============================

Counting only the occasion's 336,958 cycles as busy gives 112.91 mW (59.31 mW less the stated power).

What was run
------------

The inputs are the release run of fb8e6c8, a clone in its own folder with its build. The sign-off runs were
read and never rewritten. The idle runs were made in a scratch checkout of fb8e6c8 with the locked limits
copied in, the new files above added, and the release build linked read-only. Each idle run has its own
output folder:

::

    signoff run signoff/prach_slice-idle.toml --only power --out IDLE/prach_slice-idle -j 2
    signoff run signoff/prach_slice-940-idle.toml --only power --out IDLE/prach_slice-940-idle -j 2
    signoff run signoff/prach_combiner-idle.toml --only power --out IDLE/prach_combiner-idle -j 2
    signoff run signoff/prach_combiner-940-idle.toml --only power --out IDLE/prach_combiner-940-idle -j 2
    signoff run signoff/prach_top-idle.toml --only power --out IDLE/prach_top-idle -j 1 -D idle=IDLE
    signoff run signoff/prach_top-940-idle.toml --only power --out IDLE/prach_top-940-idle -j 1 -D idle=IDLE
    make -f flow/power.mk power-split POWER_IDLE_RUNS=IDLE POWER_SPLIT=SPLIT

Each ended in SIGNOFF PARTIAL with its power check passed (100% of pins annotated). flow/power.mk also
holds the idle runs as targets (power-idle), so the same make target measures release 3.0 once its busy
runs are under POWER_BUSY_RUNS.

Not measured
------------

- Glitch power. Sign-off's activity comes from a run without cell delays, and so does this split.
- The SRAMs' real power. Their Liberty is typical only, and the stated power is a constant, so every SRAM
  figure is an estimate.
- Logic by unit. Synthesis flattened the design, and 10.4 mW of the slice's logic (2.0 mW in the combiner,
  3.1 mW in the top) carries no unit name, so it stands in the unnamed row. Its share of each unit would
  need a walk through the netlist, which was not done.
- The register clock-pin share is a second computation, not a sign-off figure. With the duty kept, an idle
  lane reads 0.85 mW at its clock pins against 0.78 mW under the workload, so the share depends a little
  on the state that the registers hold.
- The bench's own overlap run (test=idle_after of tb/prach_overlap_tb.sv) was not used. Its idle window
  can replace this one by a change of bench in the idle design descriptions.
- Hold, timing and every other check on the idle configurations. Only the power check was run.

Release 3.0 candidate figures
-----------------------------

Run release30c (a fresh clone of 4b5566d, runs/release.rst) measured freeze 3 by sign-off's own power
check, busy under the workload run and idle on the idle bench's window, at FF (mW):

================ ==== ====== ====== ====== ======
level            ps   2.0    3.0    2.0    3.0
                      busy   busy   idle   idle
================ ==== ====== ====== ====== ======
slice            980  32.10  30.43  16.27  12.41
slice            940  32.99  31.25  16.48  12.46
combiner         980  22.89  19.18  19.34  14.71
combiner         940  23.32  19.46  19.62  14.79
top, own cells   980  8.65   7.55   5.32   3.36
top, own cells   940  9.01   7.88   5.54   3.49
top, whole       980  159.96 148.48 89.72  67.70
top, whole       940  164.30 152.34 91.08  68.12
================ ==== ====== ====== ====== ======

The whole-top busy figures are sign-off's. The whole-top idle figures add each level's idle run as for
release 2.0 (note 1 above). Less the stated SRAM power, idle is 14.9% of busy at 980 ps and 14.7% at
940 ps, against 34.0% in 2.0 and the target of 20%. The service average over 1 ms at 980 ps, weighted as
above, is 95.06 mW (113.51 mW in 2.0).

The busy target of 144.0 mW is missed by 4.5 mW. The largest rows of the 2.0 table were the register
clock pins and the clock tree, which the gates and the idle hold address, and the slices' logic, which
stays busy through an occasion. The split of freeze 3 by unit (``make power-split POWER_RELEASE=30``)
was not run, so the gain of each change by row is not yet recorded, and the top's own 940 ps busy figure
(7.88 mW) is taken as the whole figure less its partitions' runs.

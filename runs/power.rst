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

Release 3.0: breakdown of freeze 3
==================================

Run release30e (a fresh clone of 07e8a38, the release run of 3.0, runs/release.rst) measured freeze 3 with
sign-off's own power check, busy under the workload run and idle on the idle bench's window, at FF.
``make -j4 power-split POWER_RELEASE=30`` in that run's clone, after the run, split every figure in the same
way as for 2.0 (above) and wrote runs/power_30.csv and runs/power_30.txt. Every level's split added up to
sign-off's power_mw within the script's 0.1%.

Results by level
----------------

All figures are in mW at FF.

================ ==== ===== ======== ======== ======== ======== ======== ======== ========
level            ps   state clock    reg.     reg. out SRAM     SRAM     leak.    total
                            tree     clock    + logic  access   stated
================ ==== ===== ======== ======== ======== ======== ======== ======== ========
slice            980  busy  1.96     3.40     12.55    1.34     10.40    0.78     30.43
slice            980  idle  0.57     0.65     0.00     0.00     10.40    0.78     12.41
slice            940  busy  2.05     3.55     13.14    1.39     10.40    0.78     31.30
slice            940  idle  0.60     0.68     0.00     0.00     10.40    0.78     12.46
combiner         980  busy  1.34     2.16     2.83     0.07     12.00    0.78     19.18
combiner         980  idle  0.80     1.11     0.02     0.00     12.00    0.78     14.71
combiner         940  busy  1.40     2.25     2.96     0.08     12.00    0.78     19.47
combiner         940  idle  0.84     1.15     0.02     0.00     12.00    0.78     14.79
top, own cells   980  busy  2.42     1.71     3.44     0.00     0.00     0.00     7.57
top, own cells   980  idle  2.00     1.36     0.00     0.00     0.00     0.00     3.37
top, own cells   940  busy  2.51     1.78     3.59     0.00     0.00     0.00     7.88
top, own cells   940  idle  2.08     1.41     0.01     0.00     0.00     0.00     3.50
top, whole       980  busy  11.61    17.48    56.49    5.42     53.60    3.89     148.49
top, whole       980  idle  5.10     5.07     0.02     0.00     53.60    3.91     67.70
top, whole       940  busy  12.10    18.22    59.10    5.65     53.60    3.90     152.56
top, whole       940  idle  5.31     5.28     0.02     0.00     53.60    3.92     68.14
================ ==== ===== ======== ======== ======== ======== ======== ======== ========

The top's own cells are the whole top less four slices and the combiner. The whole-top busy figures are
sign-off's; the whole-top idle figures add each level's idle run as for 2.0 (note 1 above), and equal the
idle check's (IDLE POWER PASS in the run).

Targets
-------

================ ==== ============== ============== ====================================
figure           ps   3.0            target         2.0
================ ==== ============== ============== ====================================
whole busy       980  148.49         144.0          159.96
whole busy       940  152.56         147.9          164.30
slice busy       980  30.43          32.10          32.10
slice busy       940  31.30          32.99          32.99
combiner busy    980  19.18          22.89          22.89
combiner busy    940  19.47          23.32          23.32
idle share       980  14.9%          20%            34.0%
idle share       940  14.7%          20%            33.9%
service average  980  95.06          (none)         113.51
================ ==== ============== ============== ====================================

The idle share is idle less the stated SRAM power over busy less the stated SRAM power (14.10 of 94.89 mW
at 980 ps, 14.54 of 98.96 mW at 940 ps). The service average over 1 ms at 980 ps, weighted as for 2.0
(busy 345,614 cycles, idle 674,794), is 95.06 mW. Every target is met but the whole block's busy power,
which misses by 4.49 mW at 980 ps and 4.66 mW at 940 ps and stays on signoff/pending.

Gains by row
------------

The three largest rows of release 2.0's busy table at 980 ps were the register outputs and logic
(59.14 mW), the stated SRAM power (53.60 mW, a constant that no change reaches) and the register clock pins
(24.36 mW); the clock tree (13.54 mW) came next. The changes were chosen from those rows, and each row moved
as follows (whole block, mW):

=========================== ==== ======= ======= ======= ======= ======= =======
row                         ps   2.0     3.0     gain    2.0     3.0     gain
                                 busy    busy            idle    idle
=========================== ==== ======= ======= ======= ======= ======= =======
register outputs and logic  980  59.14   56.49   2.65    0.02    0.02    0.00
register clock pins         980  24.36   17.48   6.88    20.83   5.07    15.76
clock tree                  980  13.54   11.61   1.93    11.34   5.10    6.24
SRAM accesses               980  5.42    5.42    0.00    0.00    0.00    0.00
leakage                     980  3.90    3.89    0.01    3.92    3.91    0.01
register outputs and logic  940  61.65   59.10   2.55    0.02    0.02    0.00
register clock pins         940  25.39   18.22   7.17    21.72   5.28    16.44
clock tree                  940  14.11   12.10   2.01    11.82   5.31    6.51
=========================== ==== ======= ======= ======= ======= ======= =======

- Register clock pins, by the register clock gates on the data groups (the plan, Power, Gated groups): busy
  6.88 mW at 980 ps, of which the four slices 3.58 mW (4.30 to 3.40 mW each), the combiner 2.58 mW (4.74 to
  2.16) and the top's own cells 0.71 mW (2.42 to 1.71). In idle the row falls by three quarters, since every
  data group's gate stays closed.
- Register outputs and logic, by the gates' held loads and the post-route recovery stage: busy 2.65 mW,
  almost all in the slices (13.20 to 12.55 mW each). The recovery stage resized 5,777 of the slice's cells
  on paths above 52 ps at SS (4,767 to a slower threshold, 837 to a smaller size, 173 both) and routed
  2,266 nets again, with its worst setup unchanged at +38.2 ps; in the combiner it resized 5,657 cells
  (4,517, 806 and 334). Its share of the 2.65 mW was not measured apart from the gates'.
- Clock tree, by the gates, below which the tree stands still while they are closed (the idle hold closes
  nothing on its own, as the plan says): busy 1.93 mW, most of it in the combiner (2.44 to 1.34 mW); in idle 6.24 mW.

The rest of the busy figure is the slices' FFT-side datapath (the unnamed logic, 9.75 mW a slice at
980 ps), which runs through an occasion, and the stated SRAM power. The top's own clock tree (2.42 mW busy,
2.00 mW idle) stays on the ungated clock of its port stages, crossing and spares.

The candidate run release30c (4b5566d) gave 148.48 mW at 980 ps, with the top's own cells at 7.55 mW
before 49260a4's stronger gates; at 940 ps release30e's second partition rounds and wider aims add 0.05 mW
a slice and 0.01 mW in the combiner against it.

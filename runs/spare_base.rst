Spare base (release 2.0)
========================

Release 2.0 builds every level's 980 ps base again from RTL freeze 1 (rtl/, commit a51cf33), with spare
modules in its base layers, so that a later fix changes only metal and via masks. The flow is release
1.2's, with floorplan, scan, tree, routing and fill unchanged; outlines, pins, macros and the power grid
are release 1.2's.

Modules
-------

A module is one row of 21 RVT cells: two INVx1, a BUFx4, two each of NAND2x1, NOR2x1, AND2x2 and OR2x2,
one each of NAND3x1, NOR3x1, OR3x1, AOI22x1, OAI22x1 and XOR2x1, an HB1xp67 (the hold cell that the flow
uses), an SDFHx1 and a TIELOx1 and TIEHIx1 that hold every other input. It is 8.42 um wide and 2.27 um2.
flow/spares.tcl places the modules after the taps and before the power grid, as fixed cells on free row
sites within 6 um of their sites, and marks the gates and ties do-not-touch so that repair leaves them
alone.

The spares are inserted by the flow, not instantiated in the RTL. A spare has no function, so the RTL
would have to hold it with keep attributes through synthesis, and rtl/ is RTL freeze 1, which built
release 1.0 to 1.2. Inserted at the floorplan, the spares are cells that sign-off's equivalence and RTL
checks compare in functional mode, where a spare flop loads its tied D and feeds only the scan path:
both checks passed at every level without any setting for them, and structure needed no [[allow]].

The flop is an SDFHx1 with D on the module's TIELO, SE on scan_en and CLK on its domain's clock port net,
so the scan stitcher puts it on a chain and the tree builder makes it a sink (design review S1). Module
names give the clock (``spare_m12_clk_*``, ``spare_m18_hclk_*``).

Placement
---------

The partitions take a module at each point of a 20 um grid that has room within 6 um; points under an
SRAM have none. The top takes its modules from flow/prach_top/spare_sites.tcl: one to about 500 logic
cells, as in the partitions, in the channels where release 1.2's placement put the top's logic, with dense
clusters at the sequencer, the port gate and the status stages, and hclk flops north-west of the combiner
beside the AHB registers and the configuration crossing (S2, S3, S5, S6).

Three top bases were built in the development build, each judged at global route and by the metal-only
ECO (runs/metal_eco.rst); the third is the release's. The run with release 1.2's views and the control ran
at 4 threads, the others at 8, as the release does:

.. list-table::
   :header-rows: 1

   * - top base
     - modules
     - global route, main / after repair (tracks over the adjusted capacity)
     - edges short of tracks
     - ECO mapping
   * - first, with release 1.2's partition views
     - 38
     - 5 / 13
     - 0
     - not run
   * - first, with the spare partitions' views
     - 38
     - not kept
     - not kept
     - failed: the placer put the sequencer's error counters in the channel west of slice 1, and
       mask_1_error_long found no OR within 30 um (33.1 um)
   * - second: four modules added in that channel
     - 42
     - 340 / 181
     - 94
     - mapped
   * - third: two north-channel modules beside slice 1 and slice 2 taken out
     - 40
     - 6 / 3
     - 0
     - mapped, 20 spares within 27.4 um
   * - control: no module in the top
     - 0
     - 665 / 331
     - 492
     - not run

The second base overflowed where the gather and response buses turn into the north channel at the
north-west corner of slice 2 (135 of its 166 tracks at x = 400 to 420 um, y = 144 to 156 um). With the
modules there taken out the route was clean but for 3 tracks. The control run, with the same partitions
and no module in the top, gave 665 tracks in the main route and 331 after repair: the top's route swings
widely between placements that differ only in a few small cells, and the spares did not raise it. The
third base is the release. Its congestion map, the edges left over the adjusted capacity after repair over
its placement, is doc/images/prach_top_congestion_spares.png.

Release 1.2's route of its base gave 16 tracks in the main route and 32 over the adjusted capacity after
repair, none over the physical tracks. The release run (release20, commit 4829b80) routed the third base
again with the same result: 6 tracks over the adjusted capacity in the main route (3 horizontal, 1
vertical at the worst edge), 4 after the design repair, 7 after the timing repair and 3 after the power
recovery, all with free physical tracks; detailed routing left no violation. The pending row on the top's
overflow stays, with the new figures.

Each level in the release run
-----------------------------

.. list-table::
   :header-rows: 1

   * - level
     - modules
     - spare cells
     - spare area
     - nearest module, farthest logic cell
     - nearest spare of each kind, worst kind
     - utilization, sign-off (limit)
   * - prach_slice (each of four)
     - 32 (clk)
     - 672
     - 72.8 um2, 2.0% of logic and spare area
     - 15.39 um
     - 18.62 um (OAI22)
     - 49.69% (50%)
   * - prach_combiner
     - 37 (clk)
     - 777
     - 84.2 um2, 1.6%
     - 15.06 um
     - 18.34 um (OAI22)
     - 51.76% (52%)
   * - prach_top
     - 40 (32 clk, 8 hclk)
     - 840
     - 91.0 um2, 3.8%
     - 126.23 um (64.6% of logic cells within 15 um, 91.6% within 30 um, 99.6% within 60 um)
     - 130.20 um (inverter)
     - 78.71% (no limit)

The top's farthest logic cells are the input buffers of the east edge's scan ports, which the top's modules
do not serve: its sites follow the logic of the channels, and a fix at a port buffer would use a module of
the nearest channel. Release 1.2's utilization was 49.08% and 51.21%.

Sign-off with the spares in
---------------------------

Every level's whole sign-off in the release run passed with the spares in place: equiv, rtl, structure,
gatesim, crossings, constrained, clocks and electrical among its checks, and the own scan flush of every
chain (8, 8 and 44 chains, the spare flops on them). No [[allow]] entry was needed for a spare cell, and
none names one. The equivalence checks compare in functional mode, where a spare flop loads its tied D and
feeds only the next flop's scan-in, so sign-off's equiv and rtl checks passed without any setting for the
spares. The project's own equivalence check of CI's placed slice needs one: with the spare flops in, the
checker found no register of the RTL to pair them with and gave no answer (exit 2), so that check now
takes the spare flops that feed only scan-in pins off its copy of the netlist (31 of the slice's 32; the
last ends a chain at its scan-out gate and stays), and proves the rest equal to the RTL. A spare flop that a
fix has taken reaches a data pin, stays in, and has to pair with a register of the new RTL.

Unloaded clock buffers
----------------------

Release 1.2's top kept six leaf-level buffers of its tree with nothing on their outputs. The top's
port-stage step takes each late leaf buffer's input from one level up, and a buffer whose every leaf was
taken that way is left with no load; all six were such buffers (clkbuf_10_0 to clkbuf_10_5, each between
a level-9 buffer and its leaves). The top's post-tree script now removes every tree buffer left without a
load, with its net; it removed 2 on the released base.

Spare check
-----------

checks/spares.py (``make spare-check``, one of the own checks) reads each level's routed DEF and lists its
spares (module, kind, clock, master, place and state) into the inventory that the hand-off carries. It fails
on a module that is not whole, a spare that is not fixed or not RVT, an input off its own module's ties, a
flop off its domain's clock or off a scan chain, a name that gives no module, clock or kind, and on
coverage: the largest distance from a logic cell to the nearest whole module, and to the nearest spare of
each kind, against each level's limit. tests/test_spares.py holds a small layout for each of these
faults, CI runs it, and each fails the check.

On a real layout: the slice base of release run release20 (commit 4829b80; the same DEF, byte for byte, as
that of a stopped earlier start at 39403c2, on which this was run) passes, and a copy of its DEF with module
m05 taken out (its 21 cells and their pins, written by a short script outside the repository) fails::

    SPARES PASS prach_slice: 32 modules, 672 cells (0 used), a module within 15.39 um of every logic cell
    SPARES FAIL prach_slice: module coverage (19.71 um at rebuffer716, limit 16 um)

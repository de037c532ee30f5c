Sarcolite-PRACH integration notes
=================================

Sarcolite-PRACH (prach_top) is a hard block of 658.752 x 156.0 um in ASAP7, a 4:1 strip that stands
between the front-end FFT to the south and the L1 control DSP to the north. Inside it, four slice
partitions and a combiner partition sit in a row (slice 0, slice 1, combiner, slice 2, slice 3 from west
to east) with 12 um channels of top-level logic round and between them. The block routes signals on M1 to
M7 and carries its supplies on an M8 and M9 mesh. What is seen at the ports is specified in the interface
document, and the processing in the design plan. These notes cover what the chip team needs to place,
supply and time the block.

Revisions
---------

We hand off two revisions of one design. They share RTL, outline, pins, macros, power grid and clock
tree, so the abstract, the bumps and every port below hold for both. From release 2.0 every level's base
carries spare cells, and the top of both revisions carries the reset status masks (design review R1) as a
metal-only ECO of the spare base: free spares wired by metal and vias, with no cell added or moved.

.. list-table::
   :header-rows: 1

   * - revision
     - clk period
     - database of each level
     - state
   * - 980
     - 980 ps
     - the flow's final layout, ``build/flow/LEVEL/results/asap7/LEVEL/base/6_final.odb`` and ``.gds``; for
       prach_top the metal-only ECO's, in the flow variant ``fix`` of the same folder
     - the base, signed off at every level
   * - 940
     - 940 ps
     - the timing ECO's layout, ``build/eco/LEVEL/final/6_final.odb`` and ``.gds``
     - after the timing ECO, which only resizes, swaps threshold and buffers, on the patched top; signed off
       at every level

``make signoff`` rebuilds every level to GDS and signs it off. ``make handoff`` then writes the views of
both revisions, and ``make handoff-980`` or ``make handoff-940`` one of them. Until the ECO has written its
databases, ``make handoff-940`` stops at the first one missing. The source of each revision and level is a
make variable (``HANDOFF_ODB_940_prach_top`` and ``HANDOFF_GDS_940_prach_top``, for example), so a run can be
pointed at another database.

Spare cells and metal-only fixes
--------------------------------

Every level carries spare modules in its base layers, so that a fix found after tapeout changes only the
metal and via masks (M1 and above, V1 and above). A module is one row of RVT cells: two INVx1, a BUFx4, two
each of NAND2x1, NOR2x1, AND2x2 and OR2x2, one each of NAND3x1, NOR3x1, OR3x1, AOI22x1, OAI22x1 and XOR2x1,
a hold buffer (HB1xp67, the flow's hold cell), a scan flop (SDFHx1) and a TIELOx1 and TIEHIx1 that hold the
other cells' inputs. Outputs are open. The flop is on its domain's clock tree as a sink and on a scan
chain, with only D tied, so a fix that takes it gets a scanned register whose clock is already balanced.
Instances are named ``spare_MODULE_CLOCK_KIND`` (``spare_m07_hclk_or2_1``, say), and the hand-off lists
every one with its place and state in ``LEVEL_spares.csv``.

The partitions hold a module at each point of a 20 um grid that has room, and the top holds modules beside
its own logic, channel by channel, with a dense cluster at the sequencer, port gate and status stages. The
top's modules north-west of the combiner, beside the AHB registers and the hclk side of the configuration
crossing, hold hclk flops; all others hold clk flops. A spare flop can therefore serve a fix in its own
domain only: an hclk flop for the AHB registers or the crossing's hclk side, a clk flop anywhere else.
Moving a flop to the other clock would change the frozen tree and add an unlisted crossing.

A metal-only fix is made as follows:

- The change is written as a list of gates and connections (``eco/reset_status.eco`` is release 1.2's
  fix). A ``gate`` line gives a function, its inputs as base pins or new nets, and its output net. An
  ``insert`` line cuts the one logic pin that a register output reaches and puts a gate in front of it.
- ``eco/metal_only.tcl`` reads the list on the routed base. Each gate takes the nearest free spare of a
  kind that can serve its function (an OR3 can serve an OR2, its third input then held low) within 30 um
  of the base cells that it joins. A gate beyond that distance stops the stage; the distance is never
  relaxed, and a fix that does not map needs another module mix or cluster and a new base.
- A gate whose output net would reach loads beyond the distance drives them through spare buffers: one
  beside the gate drives the long wire, and one within the distance of each group of far loads drives
  that group.
- The spare's inputs leave its ties, its pins are wired, and only the changed nets are routed again, with
  every cell, fill and decap cell left in place.
- The patched layout is timed again at SS and FF with parasitics from the new routes. A slew or hold fault
  is fixed with spare buffers and hold buffers only.
- Sign-off judges the patched top with frozen keep ``base_layers``, ``ports``, ``pins``, ``pin_order``,
  ``outline`` and ``clock_tree`` against the base, and with equivalence against the new RTL.
  ``eco/compare_gds.py --metal-only`` compares the GDS layer by layer with the base and fails on any change
  below M1 or V1, or on any cell placed anew.

Views
-----

Each revision's views land in ``build/handoff/REVISION/LEVEL/`` for prach_slice, prach_combiner and
prach_top. The routed database and the GDS are copies of the revision's own, and the layout tool writes
every other view from that copy. Each timing corner is written in a session of its own, because with
several corners loaded the fast view takes the slow corner's clock-to-output.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.odb``
     - routed database (the layout tool's format)
   * - ``LEVEL.gds``
     - layout; the top's already holds the partitions' layouts
   * - ``LEVEL.lef``
     - abstract with every layer in use blocked over the whole die
   * - ``LEVEL.v``
     - netlist without supply pins, fill, taps or decaps
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing model of the block, library ``LEVEL_CORNER``
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics of the netlist, extracted with the platform's rules
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, as the timer read them on the routed design

The corners are those of the ASAP7 libraries.

.. list-table::
   :header-rows: 1

   * - corner
     - voltage
     - temperature
     - used for
   * - SS
     - 0.63 V
     - 100 C
     - setup, with OCV
   * - TT
     - 0.70 V
     - 25 C
     - typical views, not a sign-off corner
   * - FF
     - 0.77 V
     - 0 C
     - hold, power and IR drop

Some properties of the views need care:

- ASAP7 has one set of extraction rules, so the three SPEF files differ only in the last digit of a few
  values. They are named by corner so that each timing session reads its own.
- The partitions' delay arcs (clock to output, input to output) carry no derate: the 5% early and late
  derates on cells and nets are in the SDC and must be applied by the chip's timing to every cell delay,
  the partitions' included. Their setup and hold arcs and their minimum period already hold the block's
  derates, the SRAMs' 10% among them, and take none at the chip (checks are not derated there). Writing
  the views without derates moved the combiner's input arcs by 18 ps and left its output arcs unchanged.
- The partitions' timing and hand-off views are written from the open extractor's SPEF, which equals
  sign-off's. Against the partition timed alone on its sign-off parasitics, no port path of a view is more
  than 0.5 ps optimistic, and the minimum period at SS is within 1.4 ps (``make view-check``,
  runs/views.rst). The combiner's hold arcs on the gather valid inputs are up to 5.6 ps pessimistic, and
  the slice's minimum period at FF 6.8 ps.
- The timing model of the top leaves out the exceptions that have ``-through`` or ``-to`` (the crossing
  bounds and the scan outputs' false paths), so it is tighter than the block on those paths.
- The partitions' models are written with the test controls free, so that one model serves both modes,
  and without the ports' driving cell, which the top times as its own cells.
- The SDC files are in ps and fF, the units of the ASAP7 libraries, and set no units of their own. Each
  port delay counts from the block's own register clock pin nearest the mean clock arrival at the slow and
  fast corners (``-reference_pin``). Sign-off picks that register at each corner alone, so port paths can
  read a picosecond or two apart between the two. The files source no other script. The driving cell is
  given without a library, so that a session of any one corner finds its own BUFx4.
- The SDC and SPEF are for timing the block on its own netlist. At the chip level the block enters by its
  LEF and Liberty. Flat timing of the hierarchy reads the top's netlist with each partition's netlist and
  SPEF under its instance, as ``make flat-timing`` does.

OpenSTA and the clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ASAP7 clock gate (ICGx*) has a falling arc with ``when : "(ENA) + (!ENA * SE)"``. OpenSTA reads that
condition as false once ENA or SE is held, so in shift mode (SE held at 1) no clock edge passes a clock
gate and every register behind one is left untimed, without a message. In the base layout the combiner's
shift SDC takes its port delays from such a register (``u_gather.g_bank[1].lags[23][23]$_DFF_P_/CLK``), so
in a stock OpenSTA session its port delays fall away too. Time shift mode with copies of the SEQ
libraries from which the condition is removed, as the project's own flat timing does
(``checks/checks.mk``), or with a timer that passes the clock through a held gate.

Pins
----

Every signal pin stands on the die edge, on M5 on the north and south edges and on M4 on the east and west
edges, each 0.024 um wide and 0.192 um deep, on the routing tracks. The spans below are those of the
base layout's abstract. The pins are frozen, so the ECO revision has the same ones.

.. list-table::
   :header-rows: 1

   * - ports
     - count
     - edge
     - layer
     - span (um)
   * - fft0_*
     - 37
     - south
     - M5
     - x 17.0 to 56.0, under slice 0
   * - fft1_*
     - 37
     - south
     - M5
     - x 140.5 to 179.5, under slice 1
   * - clk, rst_n
     - 2
     - south
     - M5
     - x 325.2 and 328.0, under the combiner
   * - fft2_*
     - 37
     - south
     - M5
     - x 416.8 to 455.9, under slice 2
   * - fft3_*
     - 37
     - south
     - M5
     - x 540.3 to 579.3, under slice 3
   * - rpt_valid, rpt_ready, rpt_data[63:0]
     - 66
     - north
     - M5
     - x 318.3 to 340.5, over the combiner
   * - ahb_*
     - 86
     - west
     - M4
     - y 16.0 to 71.4
   * - hclk, hresetn
     - 2
     - west
     - M4
     - y 76.4 and 79.6
   * - scan_en
     - 1
     - east
     - M4
     - y 8.6
   * - scan_in[43:0]
     - 44
     - east
     - M4
     - y 10.1 to 77.2
   * - scan_out[43:0]
     - 44
     - east
     - M4
     - y 78.8 to 145.8
   * - test_mode
     - 1
     - east
     - M4
     - y 147.4

The partitions stand at x = 12.0, 135.456, 258.912 (combiner), 411.84 and 535.296 um, all at y = 12 um.
Each spectrum port spans 4% to 40% of its slice's width, the clock and reset pins 46% to 50% of the
combiner's, and the report port its middle sixth (``flow/prach_top/pins.tcl``). The LEF blocks every
layer from M1 to M9 over the whole die, so the chip routes nothing across the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - notes
   * - clk
     - clk
     - 980 ps, or 940 ps in the ECO revision
     - every partition and the datapath of the top
   * - hclk
     - hclk
     - 2.5 ns
     - AHB-Lite registers and the hclk side of the configuration crossing, asynchronous to clk
   * - shift
     - clk and hclk
     - 10 ns
     - scan shift, in mode shift

Setup uncertainty is 25 ps and hold uncertainty 8 ps on both clocks, in both modes. There is no generated
or divided clock. The only paths between clk and hclk end at registers of the configuration crossing, each
bounded to one clk period without clock latency and with no hold check, as the Port budgets document
states under Exceptions. The chip may run clk and hclk from unrelated sources.

hclk may stop while the core runs. The core goes on with its shadow set, CORE_STATUS catches up once hclk
runs again, and after an rst_n the ports stay closed until then.

The tree of each partition is built inside it, and the top's tree reaches the partitions' clock pins
about 220 ps before its own registers, by the insertion delay in their views (run top_channels). The top's
whole sign-off of the base reports a clock latency of 551 ps at SS (run base_signoff, commit 2ff9ac5). The
top's Liberty model holds the clock tree delays in its arcs, so the chip's tree builder and timer see this
insertion at the clk pin.

Resets
------

rst_n is asserted asynchronously and released through the reset synchronizer in the top, so the chip may
drive it from any clock. Each port has a reset synchronizer of its own, whose fall passes a
falling-edge stage, so that the port's flops change together at one clk edge. That is the first clk edge
after rst_n falls when rst_n falls at least 0.9 of a period before it, the second when less than half a
period before it, and one of the two in between. A transfer can still complete at that edge but at none
after it, and the logic behind the port is reset at the same edge or later ones. After rst_n rises the ports stay closed until every partition has left reset and the first
configuration transfer has been taken, and then each spectrum port aligns to a whole occasion. In the SDC,
rst_n's paths are bounded to one clk period from the port, and to 0.35 of a period up to the
falling-edge stages through the synchronizers' asynchronous clear, and its hold is not checked.

hresetn is a synchronous reset of the hclk logic and must be released on hclk, as AHB-Lite requires. The
first access after it rises is taken. While hresetn is low the staging registers and the request clear,
the hold set keeps its value, and the core goes on with the configuration it has. The interface document,
section Resets, gives the outcome of each reset alone and of both together. In test_mode the reset
synchronizer follows rst_n.

Port budgets
------------

Every output is driven from a register, and each port path is split between the chip and the block. The
share below is the chip's side, counted from the mean clock arrival at the block's port registers, with a
minimum delay of 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - chip's share
     - at 980 ps
     - at 940 ps
   * - fft0_* to fft3_*
     - clk
     - 40%
     - 392 ps
     - 376 ps
   * - rpt_valid, rpt_ready, rpt_data
     - clk
     - 45%
     - 441 ps
     - 423 ps
   * - ahb_*, hresetn
     - hclk
     - 50% of 2.5 ns
     - 1250 ps
     - 1250 ps
   * - scan_in, scan_out, scan_en, test_mode
     - clk (chain 43 hclk)
     - 40%
     - 392 ps
     - 376 ps

In shift mode the same shares hold of the 10 ns period. The chip's clock must reach its own registers on
these paths in step with the block's port registers, that is, with the block's insertion delay at its clk
pin. Sign-off holds the block's port registers within 5% of the period of their mean arrival at every
corner (49 ps at 980 ps, 47 ps at 940 ps). The base's whole sign-off measured 21.4 ps at the top, 10.2 ps
in the slice and 18.8 ps in the combiner (run base_signoff). The 940 ps revision keeps the same clock tree,
and its sign-off measured the same 21.4 ps at the top (run signoff_940).

Inside the block, every partition port is registered on both sides, and the top's side of each partition
edge takes 70% of the period. The Port budgets document derives that split and states it for both
revisions. It matters to the chip only for flat timing or a re-implementation of the top.

Supplies and bumps
------------------

The block has one supply pair, VDD and VSS, at the library voltage of each corner. The top's mesh has M8
and M9 straps 1.6 um wide, with a VDD and a VSS strap every 8 um, and M7 straps that reach the channel
cells and each partition's M6 straps. The LEF gives VDD and VSS as pins with shapes from M1 to M9, the
M9 straps included.

The bumps stand on a grid of their own for each rail, 50 um apart, VDD from (15, 15) um and VSS from
(40, 40) um, so the two rails form a checkerboard. Each pad is 16 um and covers two M9 straps of its own
rail. That gives 39 VDD and 39 VSS bumps on the die. ``flow/bumps.py`` defines the grid once and writes
the feed points (three on each strap under a pad) into the top's sign-off configuration as its power
sources, so sign-off's IR drop sees the same bumps as the chip. A chip that places the block off this grid
must repeat the IR analysis.

IR drop
-------

The 3% static drop allowed on each rail is divided between the levels, because their drops add: 2.5% in
the top and 0.5% in each partition, judged at FF.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - static drop
     - run
   * - prach_top
     - 2.5%
     - 1.52% (VDD)
     - base_signoff, commit 2ff9ac5
   * - prach_slice
     - 0.5%
     - 0.45%
     - base_signoff
   * - prach_combiner
     - 0.5%
     - 0.26%
     - base_signoff
   * - top and worst partition
     - 3%
     - 1.97% (VDD), 1.62% (VSS)
     - level check on the runs above, commit 93f1e56

These drops rest on stated SRAM powers, which sign-off adds for each macro on top of what its Liberty
charges in the cycles that its clock runs: 2.0 mW for each fakeram_256x64 and 1.2 mW for each
fakeram7_128x64 (``power.macro_mw`` in the locked limits). The block holds 30 SRAMs, 4 x 256x64 and
2 x 128x64 in each slice and 6 x 256x64 in the combiner, so the stated power is 53.6 mW in all. The
Liberty already charges each clocked SRAM, so the drops are pessimistic by that share. Sign-off put the
block's power at FF at 158.5 mW, with 31.9 mW a slice and 22.6 mW for the combiner (run base_signoff).
Power and IR drop are therefore estimates. At 940 ps the block's power is 162.9 mW at FF, the top's
drop 1.58% and the summed drops VDD 2.05% and VSS 1.69% (run release, commit dc67323).

SRAM views
----------

The SRAMs (fakeram_256x64 and fakeram7_128x64) have a typical Liberty view only, which every corner
reads. Their cell delays are derated by 10% early and late (``set_timing_derate -cell_delay`` on their
library cells, in every SDC), and every timing figure through an SRAM is an estimate. The SRAMs sit inside
the partitions and no port path crosses one, so the block's Liberty models hold no SRAM arc.

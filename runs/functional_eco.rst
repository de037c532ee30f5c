Functional ECO of the top (release 1.2)
=======================================

Release 1.2 fixes fault R1 of the design review (Found after release 1.1): a pulse of rst_n that spans no
clk edge or one edge let the sequencer read the slices' status from before the pulse, which could stall
alignment for good or count a stale sequence error. The RTL change gates the status hold, pass-done and
error bits of every slice with the port gate's settled flag, which is the end of its existing settle
count, so it adds no register. It is eco/reset_status.patch, which make applies to a copy of the frozen
RTL (build/eco/fix/src), and it was frozen at commit 402883d (RTL freeze 2). The reset bench showed the
fault on the frozen RTL before the change (runs/reset_bench.rst).

Only the top changes. The patch is a scripted stage on release 1.1's routed top (eco/functional.tcl, run
by make as the flow variant ``fix`` of prach_top), and the 940 ps revision's round starts from its result.

Patch
-----

Synthesis of the patched RTL, with the top's own script and settings, keeps the frozen netlist's 2,863
registers and clock gates by name, but it maps the whole top again: 10,847 cells against 10,850, with
counts moved across some 70 masters (build/eco/fix/synth_compare.txt). That netlist is what sign-off's
equivalence compares the patched layout with; the layout itself takes the change as a patch. In the routed
top each of the 16 gated bits reaches exactly one logic pin of the sequencer, through the repair buffers
and inverters behind its status flop and beside the scan path. The script follows that path and puts one
gate in front of that pin: an AND with the settled flag where the pin sees the bit itself (the hold bits of
slices 2 and 3, at x = 401 um), and an OR with its complement where it sees the inverse (the other 14, at
x = 248 to 254 um). The flag and its complement are a NOR3 and an OR3 of the settle count's three QN
outputs beside the port gate, and a BUFx4 drives the flag the 140 um to the two ANDs, whose inputs a NOR3
alone left at 405 ps of slew at SS against the 320 ps limit (seen in a first trial).

.. list-table::
   :header-rows: 1

   * - change
     - count
   * - cells added
     - 19 (14 OR2x2, 2 AND2x2, NOR3x1, OR3x2, BUFx4, all RVT)
   * - cells removed or resized
     - 0
   * - pins moved to a new net
     - 16 (one input of each gated sequencer cell)
   * - nets added
     - 19
   * - nets routed again
     - 38: the 19 new nets, the 16 nets that lost a pin and the settle count's three QN nets
   * - registers added
     - 0, so no scan chain changes; the scan flush of the 44 top chains passes
   * - cells of the base moved
     - 0; every base cell was locked while the placer set the new ones down, at most 0.6 um from where
       the script put them

The new cells went into free sites beside the cells they join: the fill was removed, the base's cells
locked, the new ones legalized, and the fill put back once the 38 nets were routed again (incremental
global route, then detailed route, which ended with no violation). Pins, outline, macros,
grid and clock tree were not touched. The stage takes about half a minute.

Metal-only form. This change needs 19 new gates. A metal-only ECO would rewire spare cells, and neither
release's layouts hold spare cells, so the change takes new cells on the base layers, with their fill
around them, as the comparison below shows.

Proof and comparison with release 1.1
-------------------------------------

- Equivalence. Sign-off's equiv check proves the patched top's final netlist equal to the synthesis of the
  patched RTL, and its rtl check proves it equal to the patched RTL, register by register, in both
  revisions (runs/signoff_release12_prach_top.txt and _prach_top-940.txt).
- Netlist. eco/compare_netlist.py sets the patched top's netlist beside release 1.1's and allows the
  change list that the stage writes (build/eco/fix/changes.json): 19 instances added, 16 pins moved and 19
  nets added, and nothing else (NETLIST COMPARE PASS, at 980 ps and again at 940 ps).
- Frozen. Both revisions' configurations freeze ports, pins, pin order, outline, clock tree and placement
  against release 1.1's routed top (frozen, 6 of 6 items, in both).
- Partitions. eco/compare_release.py compares the partitions' databases, DEF, netlists, SPEF, GDS and
  views, of both revisions, with release 1.1's fresh-clone build: see runs/release.rst.

GDS, layer by layer
~~~~~~~~~~~~~~~~~~~

eco/compare_gds.py compares the patched top's GDS with release 1.1's (XOR of each layer over the whole
hierarchy). The partitions' cells are identical; prach_top differs on 22 layers, 58.9 um2 of XOR in all.

.. list-table::
   :header-rows: 1

   * - layers
     - XOR area
     - where
   * - GCut, Active, LIG, LISD, V0, M1, SDT (cells); the labels of the well, P_SUB and M1 pin layers
     - 18.8 um2 in all, and 686 labels
     - the new cells and the fill cells that moved around them, x 248 to 402 um, y 9 to 42 um
   * - M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
     - 40.0 um2 in all (M6 15.0, M4 13.7, M2 5.4, M5 2.5, M3 1.7, M7 1.5 um2, the vias 0.3 um2)
     - the rerouted nets, x 181 to 511 um, y 4 to 42 um
   * - Gate, fin, well, Nselect, Pselect, LVT, V7, M8, V8, M9, the boundary and every pin and label
       layer above M1
     - 0
     - unchanged: the power grid's straps and the partitions' pins are untouched

A rerouted net loses all its wires, not only its changed branch, so the wiring change spans the whole
length of the status nets of slices 1 to 3, up to x = 511 um.

Global-route overflow
~~~~~~~~~~~~~~~~~~~~~

The stage's incremental global route stored no congestion of its own. To compare like with like, both
tops' placements were routed globally afresh with the flow's layers and adjustments, all wires dropped
(eco/congestion.tcl): release 1.1's top ends 30 tracks over on 27 gcell edges, the patched top 22 tracks
over on 21 edges, with no edge short of physical tracks in either, and 2.1 mm more wire (361.9 mm against
359.8 mm). The patch adds no overflow. The release-1.1 figure of the pending item (32 tracks over the
router's adjusted capacity after repair) comes from the flow's own route of the base, which the patch does
not redo, and it stands.

Timing before and after
-----------------------

Sign-off's whole runs (release 1.1: commit dc9e667; release 1.2: the release run of commit d55c6df in
runs/release.rst).

.. list-table::
   :header-rows: 1

   * - top
     - setup SS, 1.1 / 1.2
     - hold FF, 1.1 / 1.2
     - worst paths
   * - 980 ps
     - +39.3 / +37.8 ps
     - +11.0 / +11.0 ps
     - setup: fft3_first to u_fft_stage3.beat_count[4] in both; hold: u_config_cdc.hold_set[173] to
       u_ahb_regs.g_root[4].root_a[1] (scan input) in both
   * - 940 ps
     - +15.3 / +13.8 ps
     - +11.0 / +11.0 ps
     - as at 980 ps

The worst setup path is the same input port path in both releases. Its input delay refers to the register
nearest the mean clock arrival, which moved from u_sequencer.prepare_c[7] to
u_sequencer.occasion_zones[0][6] because the rerouted neighbours changed the clock wires' capacitance by
up to 0.07 fF: the budget now ends 1.4 ps later, and the path is otherwise unchanged. The gated paths
themselves keep a wide margin; the sequencer endpoints that the 16 bits reach, worst setup at SS and 980
ps:

.. list-table::
   :header-rows: 1

   * - endpoint
     - 1.1
     - 1.2
   * - u_sequencer.mixed_count[3]
     - +119.8 ps
     - +116.0 ps
   * - u_sequencer.short_count[0]
     - +181.3 ps
     - +167.7 ps
   * - u_sequencer.done_count[2][1]
     - +244.0 ps
     - +207.5 ps
   * - u_sequencer.aligned
     - +252.8 ps
     - +196.1 ps
   * - u_sequencer.long_count[1]
     - +311.5 ps
     - +277.2 ps

The 940 ps round of the top ran again on the patched top and found nothing to do (0 cells), as in 1.1.
Sign-off's other figures of the tops moved by the patch's size alone: cell area 2,474.9 to 2,476.6 um2,
routed wire 312,395 to 312,613 um, power at FF 158.531 to 158.532 mW (980 ps) and 162.823 to 162.824 mW
(940 ps); clock latency, skew, slew and port skew, hold and the static drop are unchanged.

Not checked
-----------

- A pass-done bit from before a short pulse was never seen to change anything at the ports (the reset
  bench passes with that bit alone left ungated), so its gate rests on the reasoning of the design plan's
  reset release table rather than on a failing test.
- The GDS comparison counts XOR area and polygons; it reads no connectivity, which LVS covers.

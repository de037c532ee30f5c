Trial netlist and placement
===========================

We synthesized every level at full size with LANES = 2 and placed it at 980 ps, at commit 05e65b7.
Figures are at placement with ideal clocks and estimated parasitics at the slow corner (SS, 5% OCV, 25 ps
setup uncertainty). The top was placed on abstracts of the placed, unrouted partitions, so its figures are
estimates. SRAM timing rests on typical-only views derated by 10%, so every figure that crosses an SRAM is
an estimate too.

Size
----

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized cells
     - flops
     - placed instances
     - utilization
   * - prach_slice (each of four)
     - 24,000
     - 21,433
     - 2,965
     - 24,765
     - 49.3%
   * - prach_combiner
     - 18,000
     - 27,767
     - 6,467
     - 31,895
     - 53.8%
   * - prach_top (own)
     - 10,000
     - 10,850
     - 2,842
     - 23,173
     - (partitions as macros)

All levels together hold 124,349 synthesized cells against the 124,000 planned. LANES stays at 2. A lane
costs about 7,500 cells, so one lane would give a 14,000-cell slice and three a 29,000-cell slice, and
two lanes come nearest the 24,000 estimate. The combiner is 54% over its estimate. Its two gather banks
hold 3,300 flops, every flop costs about two cells because the kit's flops have only an inverted output,
and each of its four tone tables (two here, two in the top) costs about 1,480 cells.

Timing
------

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - prach_slice
     - +42.1
     - 0
     - u_input.energy_bin[26] to u_input.cross_q[14], 20 levels
   * - prach_combiner
     - +39.2
     - 0
     - g_lane[1].u_rotator.re_minus_low[27] to term_im[34], 20 levels
   * - prach_top
     - +33.2
     - 0
     - u_tone_generator.wrap_limit[0][5] to phase[0][8], 17 levels

Every level is within 5% of the period at placement, so no RTL was pipelined further. The worst paths hold
17 to 20 logic levels, and these are where the 940 ps ECO will have to work. The top first placed at
-465 ps on long channel wires, until the flow ran one setup repair after placement. Holding the sequencer
to the channel west of the combiner cost 125 ps, so the sequencer is free to place.

Findings
--------

* The combiner placed at 53.8% against its 52% target, because its cells average 0.176 um2 against the
  0.165 that sized it. The outline is widened before clock tree synthesis.
* The placement gate (checks/place_gate.tcl) failed on the trial slice: the lag-sum SRAMs stood 12 nm
  above the core, because placement rounds the location up to the grid, and the eight scan-output gates
  had no supply connections, because they are created after the global connections. Both are fixed in the
  floorplan and stitching scripts.
* signoff --early passes (PARTIAL, nothing failing) at every level. The combiner's early run needs its
  placed DEF, since its scan exceptions match paths only once the chains are stitched.

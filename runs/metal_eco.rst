Metal-only ECO of the top (release 2.0)
=======================================

Release 1.2's fix of fault R1 (RTL freeze 2, eco/reset_status.patch) is carried onto the spare base's
routed top (runs/spare_base.rst) as a metal-only ECO: free spares are wired by metal and vias, and no cell,
fill or decap cell is added, moved, resized or removed. The 940 ps revision's rounds start from the
patched top, as in release 1.2. Figures are from the release run (runs/release.rst) unless a line says
otherwise.

Change list and mapping
-----------------------

eco/reset_status.eco gives the fix as data: a NOR3 and an OR3 of the port gate's settle count (the
settled flag and its complement), a BUFx4 for the true flag, and an insert in front of the one logic pin
that each of the 16 status bits (hold, pass done, short and long error of four slices) reaches. The
script, eco/metal_only.tcl, finds the polarity at each pin in the layout. On the spare base all 16 pins see
the complement, so every mask is an OR with the complement; the NOR3 and the buffer drive nothing there,
and the script leaves them unwired.

Each gate takes the nearest free spare of a usable kind within 30 um of the base cells that it joins (an
OR3 serves an OR2 with its third input held low). The complement's loads lie in both channels of slice 1,
up to 125 um from its driver, so the script splits them onto spare buffers: a trunk buffer beside the OR3
and one buffer within 30 um of each group of far loads. A first try without the trunk left the OR3 driving
the wire to the far buffers itself: 339 ps of slew at SS against the 320 ps limit and 50.6 fF against 46.1
fF, so sign-off's electrical check failed (development build); with the trunk it passes.

.. list-table:: Spares used
   :header-rows: 1

   * - gate
     - function
     - spare
     - x, y (um)
     - distance (um)
   * - mask_0_error_long
     - OR2
     - spare_m12_clk_or2_1
     - 132.08, 6.08
     - 4.70
   * - mask_0_error_short
     - OR2
     - spare_m12_clk_or2_0
     - 131.76, 6.08
     - 5.16
   * - mask_0_hold
     - OR2
     - spare_m00_clk_or2_0
     - 255.15, 6.08
     - 2.99
   * - mask_0_pass_done
     - OR2
     - spare_m13_clk_or2_0
     - 131.76, 17.95
     - 5.43
   * - mask_1_error_long
     - OR2
     - spare_m13_clk_or3
     - 133.00, 17.95
     - 7.54
   * - mask_1_error_short
     - OR2
     - spare_m12_clk_or3
     - 133.00, 6.08
     - 5.45
   * - mask_1_hold
     - OR2
     - spare_m01_clk_or2_0
     - 255.15, 12.02
     - 2.99
   * - mask_1_pass_done
     - OR2
     - spare_m13_clk_or2_1
     - 132.08, 17.95
     - 4.88
   * - mask_2_error_long
     - OR2
     - spare_m14_clk_or3
     - 133.00, 30.11
     - 19.54
   * - mask_2_error_short
     - OR2
     - spare_m14_clk_or2_0
     - 131.76, 30.11
     - 18.91
   * - mask_2_hold
     - OR2
     - spare_m00_clk_or2_1
     - 255.47, 6.08
     - 3.05
   * - mask_2_pass_done
     - OR2
     - spare_m14_clk_or2_1
     - 132.08, 30.11
     - 17.55
   * - mask_3_error_long
     - OR2
     - spare_m15_clk_or2_1
     - 132.08, 44.95
     - 7.22
   * - mask_3_error_short
     - OR2
     - spare_m15_clk_or2_0
     - 131.76, 44.95
     - 9.74
   * - mask_3_hold
     - OR2
     - spare_m01_clk_or2_1
     - 255.47, 12.02
     - 3.05
   * - mask_3_pass_done
     - OR2
     - spare_m26_clk_or2_0
     - 157.25, 6.08
     - 27.39
   * - ports_settled_n_repeater_1
     - BUF
     - spare_m14_clk_buf
     - 125.79, 30.11
     - 16.13
   * - ports_settled_n_repeater_2
     - BUF
     - spare_m26_clk_buf
     - 151.28, 6.08
     - 19.52
   * - ports_settled_n_trunk
     - BUF
     - spare_m07_clk_buf
     - 261.28, 6.08
     - 4.89
   * - settled_n
     - OR3
     - spare_m00_clk_or3
     - 256.39, 6.08
     - 3.87

Every spare lies within 27.4 um of the cells that it joins, against the 30 um limit. The change took 20
spares, moved 16 logic pins of the sequencer onto new nets (77 pin changes in all, spares' pins included),
added 20 nets and routed 49 nets again (the new nets, the nets that lost or gained a pin, and the tie nets
of the spares taken). Sign-off counts 51 nets rerouted, with the neighbours that the router moved.

Sign-off of the patched top
---------------------------

The release run's whole sign-off of the patched top (prach_top at 980 ps; runs/release.rst) passed 31 of
its checks, antenna, rebuilt and record not applying. Its frozen check, against the spare base's routed
top, kept all six items: base_layers, ports, pins, pin_order, outline and clock_tree, each with 0 changes;
its figures are cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 51. equiv
proved the layout equal to the patched RTL's synthesis and rtl proved it equal to the patched RTL (RTL
freeze 2): 103 of 103 outputs, 2,876 of 2,876 registers' next states, 2,842 registers' clocks, edges,
resets and sets, and 823 of 823 macro inputs, with scan_en and test_mode held low and the 44 scan outputs
left out, as at every level. The reset bench passed on the patched RTL in sign-off's bench, coverage and
mutants checks, and on the patched top's netlist with the partitions' netlists in the own checks (14 runs
each). The patched top's netlist differs from the spare base's only by the declared change list
(NETLIST COMPARE PASS: 77 pins rewired, 20 nets added, nothing else), and the spare check of the patched
top finds its 40 modules whole but for the 20 spares taken (SPARES PASS, 20 used).

Layers
------

eco/compare_gds.py compared the patched top's GDS with the spare base's, layer by layer over the flat top
cell with its partitions' cells, in 724 s (``make build/eco/fix/gds_compare.txt``). Of the 227 cells
under the top, 226 are identical, the partitions among them; only the top cell differs, in its shapes on M2
to M7 and in its via placements (656 added, 367 removed, each a via cell that draws only on V1 and above and
the metals beside it). By layer, as XOR area::

    M1, M8, M9 and V7, V8      0 um2
    M2      4.58 um2   584 polygons     V1   0.065 um2   199 polygons
    M3      2.61 um2   558 polygons     V2   0.069 um2   213 polygons
    M4     23.63 um2   560 polygons     V3   0.067 um2   155 polygons
    M5      5.43 um2   799 polygons     V4   0.129 um2   224 polygons
    M6     33.97 um2   341 polygons     V5   0.117 um2   152 polygons
    M7      6.24 um2   120 polygons     V6   0.082 um2    80 polygons
    total  76.99 um2, 3,985 polygons, inside x = 89.1 to 402.0 um, y = 3.5 to 54.4 um

Well, fin, Gate, GCut, Active, Nselect, Pselect, LIG, LISD, V0, SDT, LVT and BOUNDARY did not change, nor
did any pin or label: METAL ONLY PASS. Release 1.2's fix changed GCut, Active, LIG, LISD, V0 and SDT too.

The comparison was seen to fail on a layout with a base layer changed: the patched top's GDS with one
Active rectangle added (0.5 x 0.3 um at x = 250 um, y = 8 um, written by a short klayout script outside the
repository) gave::

    base layer 11/0 Active drawing: 0.1093 um2, 1 polygons, 0 labels
    METAL ONLY FAIL: 1 changes outside M1 and above and V1 and above

and exited 1. tests/test_compare_gds.py holds the same fault and others on small layouts, and CI runs it.

Timing before and after
-----------------------

The spare base's routed top before the ECO was timed by sign-off's slack and electrical checks alone
(``signoff run signoff/prach_top.toml -D layout=build/flow/prach_top/results/asap7/prach_top/base --only
slack,electrical``, in the release run's clone after the run), and the patched top by the release run's
whole sign-off, both with sign-off's own extraction of the routed wires and the partitions' 980 ps views:

.. list-table::
   :header-rows: 1

   * - top at 980 ps
     - setup, func SS
     - worst setup path
     - hold, func FF
     - worst hold path
     - electrical
   * - spare base, before
     - +14.7 ps
     - fft3_first to u_fft_stage3.pause
     - +8.1 ps
     - u_ahb_regs.g_root[1].root_a[12] to u_ahb_regs.detect_cfg[16]
     - PASS, 13 of 13
   * - patched top, after
     - +14.5 ps
     - fft3_first to u_fft_stage3.pause
     - +8.1 ps
     - the same
     - PASS, 13 of 13

The worst paths are the same before and after; the 0.2 ps at SS comes from the neighbours' wires that the
router moved. No path of the fix is among the 15 worst setup paths or the 10 worst hold paths that sign-off
reports. The fix's nets met the slew and capacitance limits at both corners with the trunk buffer, so no
hold buffer was needed (S4). Flat timing of the whole 980 ps revision, with every level's sign-off
parasitics, gave +6.3 ps of setup at func SS and +8.1 ps of hold at func FF (FLAT TIMING PASS).

The 940 ps revision starts from the patched top. Its round, at most 2% added or moved and SLVT at most 28%,
is recorded in runs/release.rst with the figures of both release runs.

Global route
------------

eco/congestion.tcl routed both finished tops again globally in the same way, their detailed wires dropped
first, so that the difference is the patch's: 18 tracks over the adjusted capacity after repair on 17 edges
for the spare base, 12 on 12 edges for the patched top, none short of physical tracks in either (``make
eco-fix-record``, in the first release run's clone). The patch adds no overflow.

Not done
--------

- No hold fault came up, so no hold buffer of a module was used; FF hold is unchanged (+8.1 ps).
- The spare flops were not used; the fix needs no register.

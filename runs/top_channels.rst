Top level in 12 um channels
===========================

The top places its 10,850 synthesized cells (2,842 flops) in the 12 um channels round the five routed
partitions, which it reads as abstracts and timing views. Over the partitions only M7 is free, and it runs
north to south, so every east-west wire of the top runs in the north or south channel. Each run below
changed one cause that the congestion report and the placement showed.

Global routing
--------------

With the AHB registers and the configuration crossing held to the west channel, the first global route
overflowed by 80,000 tracks. The crossing's 299-bit staging, hold and shadow sets feed the sequencer near
the combiner, and the congestion report put nearly all of the overflow in the west channel and the north
channel over slice 0. Holding the group to the channel west of the combiner moved the overflow there
(60,000 tracks, 900 flops in a 12 um column). Left free, the group spread along the north channel and the
overflow fell to 3,800 tracks, now at the junctions of the south channel.

::

    [INFO GRT-9011] Tightest area (120.8, 10.3) (123.1, 12.5) um: 138% of what detailed routing can fill
    CROSS 44 u_fft_stage0 u_fft_stage1 ~INVx1
    CROSS 34 u_command_stage0 u_fft_stage1 ~INVx1

Counting the nets that cross the junction between slices 0 and 1 showed scan links between units under
different slices. The stitching snake sorted a chain's flops by y within a strip half as wide as the chain:
in a partition that is 7 um, at the top 110 um of channel, so consecutive flops in the south channel lay
anywhere along it. The chains now run as a serpentine in bands as tall as the strip is wide, at most one
channel, which takes a channel end to end. The partitions were rebuilt with it too.

The layout tool's repair then put 10,900 buffers on long wires over the partitions against coupling noise, which
no limit asks for, and the overflow grew again. That cure is now off at the top (tools/layout_top.tcl).
Holding the configuration group to the north-west corner instead overflowed by 310,000 tracks, since the
sequencer's loads lie along the whole strip, so the group stays free.

Detailed routing first stopped on 412 partition pins off the top's tracks:

::

    [ERROR DRT-0073] No access point for u_slice2/fft_ready (prach_slice). 412 pins have none

The combiner's width (140.94 um) is no multiple of the 48 nm M5 pitch, so the slices east of it sat off
track. Their places are now rounded down to the pitch, which narrows two channels by 12 nm, and the die is
658.752 um wide. With the pins on track the overflow fell to 1,600 tracks and detailed routing closed with
no violation.

Clock tree and constraints
--------------------------

The top's tree has to reach the partitions' clock pins about 220 ps before its own flops, by the insertion
delay in their views. At a 40 ps bound the top's flops spread from 477 to 589 ps; at 20 ps from 565 to 675
ps, with most within 15 ps of 600, against partition registers at 610 to 690 ps.

Two constraint faults showed at the top. In the flow's single mode, rst_n's paths through the reset
synchronizer were timed from the mean clock arrival (586 ps) against a bound of 980 ps that ignores the
tree, which left under 400 ps to cross the strip. The bound was meant to hold from the port, so rst_n's
delay now counts from the clock's edge. Sign-off timing of the routed top had shown the same fault in
functional mode: -301 ps on 500 endpoints behind the synchronizer's asynchronous clear.

The report stage then sat at the combiner's north-east corner, where the gather buses of slices 2 and 3
turn into the combiner's pins, and detailed routing went round 15 to 50 violations for ten minutes before
we stopped it. Held to the middle third over the combiner, between its report pins and the die's, it left
584 tracks of overflow and the route closed clean in two minutes.

Sign-off of the routed top
--------------------------

The first whole run passed timing (setup +62 ps, hold +10 ps), IR drop (1.5% on VDD, 1.1% on VSS against
2.5%), LVS and the levels check, and failed these:

::

    fail port_skew/func/SS/clk: 0.074009 ns (at most 0.049), u_fft_stage2.u_skid.skid_data[6]$_DFFE_PP_/CLK
      at 0.6287, mean 0.5547; 26 of 404 port registers over
    fail rule/V6.S.1-2-3: 24090 of 'Min. spacing between V6 : 45nm' at (359.14, 153.90) in prach_top
    fail unread_input: 12 unread inputs not listed under [[allow]]
    fail unlisted/func: 1235 crossings with no [[crossing]] entry

The tree reached the port stages under the far slices through one more BUFx12 than the rest. The layout tool's
tree repair changed nothing there (skew 140 ps before and after), so a step after the tree now moves the
input of each leaf buffer that clocks a port register over 25 ps late one level up the tree, in up to
three timed passes (flow/prach_top/port_tree.tcl): 51 leaves moved, and the port registers came within
-42 and +24 ps of the mean. The V6 markers lay in the channels' via stacks from M2 to M7, which had no
cut pitch; they now take the 78 nm that the partitions' M6 to M7 vias already had. The unread AHB bits
(word accesses only) and the configuration crossing's synchronizers, qualified data, reset and scan
inputs are now listed in the top's configuration with their reasons.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - overflow (tracks)
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - router violations
   * - configuration in the west channel
     - global route
     - 68,329
     - failed
     -
     -
     -
   * - configuration free
     - global route
     - 3,826
     - failed
     -
     -
     -
   * - serpentine chains, noise cure off
     - global route
     - 3,417
     - -119.7
     - -32,777
     - +8.7
     -
   * - rst_n in the flow, tree bound 20 ps
     - global route
     - 3,904
     - -73.4
     - -967
     - +13.4
     -
   * - partition pins on track
     - final
     - 1,614
     - +0.8
     - 0
     - +2.1
     - 0
   * - rst_n from the port, report stage centred
     - final
     - 584
     - +30.6
     - 0
     - +13.7
     - 0
   * - port stage clocks lifted, V6 cut pitch
     - final
     - 970
     - +22.0
     - 0
     - +11.8
     - 0
   * - the same layout, second whole sign-off
     - sign-off
     - 970
     - +54.1
     - 0
     - +12.4
     - 0

The second whole run passed every check of the design: setup +54.1 ps and hold +12.4 ps at every
corner, port skew 39 ps against 49, clock slew 57 ps against 60, IR drop 1.53% on VDD against the top's
2.5%, no router, DRC or LVS marker, and the levels check on both partitions' passing runs. Only the faults
of the project's own checks failed, as below.

What failed or went unchecked
-----------------------------

The fault runs of the project's own flat-timing and level checks fail in their clean copy, before any
fault is planted: they read the top's own sign-off results (its final netlist and IR drop), which the run
has emptied and not yet written when the faults run, and a project over 3 GB is copied without its
larger built files. The top's clock slew (57 ps) is within 3 ps of its limit.

The top's figures rest on the partitions' Liberty views and are not flat timing; the project's own flat
timing check reads both levels together. Sign-off figures of the last top run are in signoff_prach_top.txt.

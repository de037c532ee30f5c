Top congestion
==============

The top's global route overflowed and left detailed routing to close the channels. We rebuilt every level
from an empty build folder at commit 72dd6aa and read the top's congestion report, its placement and the
pictures below (flow/congestion_map.py, placed cells in green, overfull gcell edges in yellow to red). Each
run changed the causes that the previous map showed, and we judged each at global route. The runs between
commit 72dd6aa and the final one at 2ff9ac5 were made on uncommitted changes of the top's floorplan, grid
and clock-tree scripts, which that commit holds in their final form.

.. image:: ../doc/images/prach_top_congestion_before.png

Causes
------

- The spectrum stage of each slice could stand anywhere under its slice. In slices 2 and 3 it packed at the
  slice's west corner, 5 to 40 um west of the spectrum pins that the die and the slice share, with its input
  buffers in the channel beyond. Every spectrum bit ran west and back east, across the command bus that
  reaches these slices from the combiner's side. The overflow sat in columns at x = 412 and 535 um.
- Every M7 strap pair is joined to the channels' M2 followpins by a via stack at every row. The stacks' pads
  on M4 and M6 cut the east-west capacity of a 0.57 um gcell edge from about 39 tracks to 14 to 19, so a
  busy stretch of channel overflowed at every strap. With the stages under their pins, the overflow moved to
  the north channel over slice 1, where the configuration crossing, the AHB registers and the sequencer
  stand, and lay in columns exactly at the straps (958 tracks).
- A region keeps every other cell out. The report stage's flops drive the report pins through inverters
  that were not members of its region, so they piled at its edges, as did the tone generator's cells.
- Left free, the report stage went to the combiner's north-east corner among the gather buses of slices 2
  and 3 (2,233 tracks).

Fixes
-----

- The spectrum stage keeps to its pins' span (0.03 to 0.41 of the slice's width), the command and status
  stages to theirs (0.49 to 0.89), and the report stage to the report pins' span (0.41 to 0.59 of the
  combiner's width). The inverters on a region's flop outputs join the region.
- Over the channels the M7 straps stand 21.6 um apart, and their stacks keep minimum metal on M4 and M6.
  Each partition gets M7 straps of its own every 10.8 um, so its M6 straps are picked up as before. In a
  trial on the same placement, stacks without any connection to M2 gave 77 tracks of overflow, the old
  stacks 269 and the new ones none. Stacks aligned to the tracks on M3 to M6 also gave none, but left 158
  minimum-rectangle markers on M5 after detailed routing, so only M4 and M6 keep to minimum width.
- The tree builder had moved the sequencer's clock gate 60 um from its registers into the north channel,
  where it drove a 130 um net of leaf buffers and clocked them 900 ps late (setup -247 ps at global route).
  The clock gates now keep their placed sites while the tree is built (flow/prach_top/pre_cts.tcl).
- Splitting each VDD and VSS strap pair half a pitch apart did not help (958 tracks), since each strap's
  stack alone takes the tracks. A placement density of 0.35 in place of 0.40 gave 74 tracks where 0.40 gave
  16, and was dropped.

.. image:: ../doc/images/prach_top_congestion_after.png

Results
-------

Overflow is the global router's final congestion report, in tracks over the capacity that its layer
adjustment leaves, at the end of the main route. WNS and hold are the flow's figures at global route,
except where the final report is named.

.. list-table::
   :header-rows: 1

   * - run
     - overflow (tracks)
     - edges over the physical tracks at the end
     - WNS (ps)
     - hold (ps)
   * - unchanged flow
     - 388
     - 1
     - 26.5
     - 11.8
   * - stages under their pins
     - 918
     - 1
     - 62.7
     - 12.8
   * - and straps split
     - 958
     - 1
     - 44.4
     - 11.9
   * - new stacks, report stage free
     - 2,233
     - 0
     - -3.1
     - 12.8
   * - new stacks, report region with its inverters
     - 0
     - 0
     - -247.5
     - 13.0
   * - and clock gates held, stacks aligned to the tracks on M3 to M6
     - 1
     - 0
     - 45.5
     - 10.9
   * - stacks at minimum width on M4 and M6 only (final)
     - 16
     - 0
     - 24.3 (final report)
     - 9.9 (final report)

The final run leaves 16 tracks in the main route and 32 after the repairs, one track each on scattered
edges over slice 1's north channel and in the channel west of the combiner, and the router reports that
all of them have free tracks. Detailed routing ended with no violation, and the flow's final report gives
setup +24.3 ps and hold +9.9 ps. The 32 tracks over the adjusted capacity stand, so the top does not yet
reach detailed routing with no overflow by that measure.

A seventh run, after the release, tried to lower the pin density in the channels by padding every top cell
one site on each side in global and detailed placement (CELL_PAD_IN_SITES_GLOBAL_PLACEMENT and
CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1, on a copy of the release build, commit 9bf58fe): 301 tracks of
overflow in the main route against 16, mostly on M4 (116) and M6 (75), the tightest gcells at
x = 455 um, y = 143 um in the north channel. The channels have no room to spread into, so the padding only
packed their cells tighter. It was not adopted.

This miss stands in signoff/pending as the project's own row top_global_route_overflow, with this figure
and cause; no check of the sign-off command measures it. Every run above attacked a different cause that
the previous map showed, the last one pin density. A further attempt changes the top's layout, so it
needs new whole runs of both tops; release 1.0 keeps the layouts of the final run in the table.

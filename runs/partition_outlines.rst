Partition outlines, clock trees and hold
========================================

The trial placement left the combiner at 53.8% against the specification's 52%, and the slice at 49.3%
against 50%, before any clock tree or hold cell. We took both partitions from the trial placement through
the clock tree and global routing first, to measure what those steps add, and sized the outlines from that.

First pass, trial outlines
--------------------------

The tree was built with BUFx12 alone, skew bounded at 40 ps and clock wires estimated on M5. Hold was
repaired at both corners with a 20 ps margin, and the platform's delay cells (HB*) were freed for it.

::

    [INFO RSZ-0046] Found 2943 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3163 hold buffers.
    [INFO GRT-9011] Tightest area (101.5, 17.1) (103.7, 19.4) um: 101% of what detailed routing can fill

Of the combiner's hold cells, 2,441 stood in front of scan inputs and only 75 in front of SRAM inputs: a
delay cell gives the 50 ps that an SRAM input needs, while the 20 ps margin made two scan links in five
miss. The tree has 31 ps of skew and about 14 ps more from the 5% derates between branches, which leaves
a direct QN to SI link about 20 ps less the margin. We cut the margin to 10 ps, which still covers the 4
to 6 ps by which flat timing reads a partition's hold worse than the partition alone.

Both outlines were then derived from the measured growth (placed cells, plus the tree, hold cells and
repair by global routing): the combiner to 2,590 sites (139.86 um core), the slice to 2,044 sites
(110.376 um core), both 484 rows tall. The derivation stands in each level's config.mk and in the plan's
floorplan section.

.. list-table::
   :header-rows: 1

   * - level, stage
     - WNS (ps)
     - hold (ps)
     - cell area (um2)
     - hold cells
     - utilization
   * - prach_combiner, global route, trial outline, 20 ps
     - +22.7
     - +13.1
     - 5,179
     - 3,288
     - 55.5%
   * - prach_combiner, global route, widened, 10 ps
     - +27.1
     - +10.2
     - 5,128
     - 2,133
     - 51.1%
   * - prach_slice, global route, trial outline, 20 ps
     - +27.4
     - +20.0
     - 3,549
     - 898
     - 50.1%
   * - prach_slice, global route, widened, 10 ps
     - +27.0
     - +11.4
     - 3,520
     - 546
     - 48.9%

Global routing ended without overflow on both partitions, with 17% to 19% of the tracks used. Detailed
routing then closed with no violation in about ten seconds, and the final report read +37.1 ps and
+21.5 ps of setup slack at the slow corner.

What failed
-----------

The soft placement blockages that keep room for hold cells beside the SRAM pins were still in the final
database, and DEF can't hold a soft partial blockage: OpenROAD refused the final DEF (DEFPARS-6543), which
is also what sign-off reads. The blockages are now removed once hold is repaired after the tree.

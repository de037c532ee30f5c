Partition sign-off
==================

We signed off both partitions whole, one run at a time, on the routed layouts with the serpentine scan
chains. The first slice run, on the layout before the chains were reordered, failed one check:

::

    FAIL  structure    5 of 6 items passed, 54 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode

Neither partition has a reset synchronizer, so test_mode has nothing to bypass inside it, and the port
stays for a common scan interface. Both configurations list it under [[allow]] with that reason. Every
other check passed on that run, and the figures below are from the final runs, which also wrote
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - level
     - setup (ps)
     - hold (ps)
     - utilization
     - power (mW)
     - IR drop
     - verdict
   * - prach_slice, first run
     - +42.6
     - +9.6
     - 48.9%
     - 31.9
     - 0.36%
     - FAIL (structure, record)
   * - prach_slice
     - +27.2
     - +2.3
     - 49.1%
     - 31.9
     - 0.45%
     - PASS
   * - prach_combiner
     - +15.8
     - +7.7
     - 51.2%
     - 22.6
     - 0.26%
     - PASS

The slice's hold slack fell from +9.6 to +2.3 ps with the new chain order, on a scan link; it still
passes at every corner, and flat timing at the top may read it a few picoseconds worse. The IR drop of
both partitions stays under their 0.5% share. Power and IR rest on the SRAMs' stated powers and on
typical-only SRAM views, so both are estimates; the SRAM timing is one too.

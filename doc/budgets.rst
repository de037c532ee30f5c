Port budgets
============

Every partition port is a flop at the boundary, and the top registers each partition signal again in a
channel stage: the spectrum skid stages and the command repeaters in the south channel, the request,
response and status stages in the north channel. A path across a partition edge therefore runs from a
flop on one side to a flop on the other, within one clock period, and we split that period between the
two sides.

Partition ports
---------------

The partition side holds little: a boundary flop, the port buffer and the wire between them. Its worst
case at the slow corner (SS, 0.63 V, 100 C, 5% late derate) is a clock-to-output of about 60 ps, a port
buffer of about 25 ps and a buffered wire of up to 60 um, or a setup time of about 30 ps on the input
side. The top side carries the long wires: from a channel stage to a partition pin, up to about 150 um
between a slice's gather pins and the north-channel stage that serves it, and as far again from that
stage to the combiner.

We give the top side 70% of the 980 ps period and the partition side 30%.

.. list-table::
   :header-rows: 1

   * - side
     - share
     - time
     - what it must hold
   * - partition
     - 30%
     - 294 ps
     - boundary flop, port buffer, wire to the pin; 25 ps of setup uncertainty inside it
   * - top
     - 70%
     - 686 ps
     - channel flop, buffered wire to or from the partition pin, clock skew between the levels
   * - sum
     - 100%
     - 980 ps
     -

Each partition's constraints state this as an input and output delay of 0.70 of the period on every
port, counted from the mean clock arrival at its registers, with a minimum delay of 0. The same share
holds in shift mode, where the period is 10 ns. After the ECO to 940 ps the shares stay, so the times
become 282 ps and 658 ps.

Top ports
---------

The top's own ports take the shares that the requirements state, counted from the mean clock arrival
at the top's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside
     - at 980 ps and 2.5 ns
   * - fft0 to fft3
     - clk
     - 40%
     - 392 ps
   * - rpt_valid, rpt_ready, rpt_data
     - clk
     - 45%
     - 441 ps
   * - ahb_*, hresetn
     - hclk
     - 50%
     - 1250 ps
   * - scan_in, scan_out, scan_en, test_mode
     - clk (the last chain hclk)
     - 40%
     - 392 ps

Exceptions
----------

- rst_n is asserted asynchronously and released through the reset synchronizer. Its path is bounded to
  one clk period from the port, and its hold is not checked.
- Paths between hclk and clk end only at registers of the configuration crossing: synchronizer first
  stages, and the shadow set and status word, which are copied only once a synchronized handshake shows
  them stable. Each is bounded to one clk period without clock latency, and hold is not checked.
- In functional mode no scan input is captured, since scan_en is low, so the scan inputs have no setup
  check outside shift mode.

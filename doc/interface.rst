Sarcolite-PRACH interface
=========================

Sarcolite-PRACH takes the 839-bin PRACH spectra of 16 receive streams on four spectrum ports, detects
restricted-set preambles and reports each detection on a 64-bit valid/ready link. Software configures it
through AHB-Lite registers on the fabric clock. This document states what is seen at the ports and in the
registers. The processing behind it, with every width and rounding, is in the design plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - clk
     - in
     - 1
     -
     - main clock, 980 ps
   * - rst_n
     - in
     - 1
     - async
     - main reset, active low, asserted asynchronously
   * - hclk
     - in
     - 1
     -
     - fabric clock, 2.5 ns, asynchronous to clk
   * - hresetn
     - in
     - 1
     - hclk
     - AHB-Lite reset, active low, released on hclk by the system
   * - fftN_valid (N = 0..3)
     - in
     - 1
     - clk
     - a spectrum beat is offered
   * - fftN_ready
     - out
     - 1
     - clk
     - the beat is taken in this cycle when valid is also high
   * - fftN_first
     - in
     - 1
     - clk
     - the beat is bin 0 of a stream
   * - fftN_occasion
     - in
     - 2
     - clk
     - occasion number modulo 4, constant over the occasion's four streams
   * - fftN_data
     - in
     - 32
     - clk
     - bin value, I in [15:0] and Q in [31:16], both two's complement
   * - rpt_valid
     - out
     - 1
     - clk
     - a report is offered
   * - rpt_ready
     - in
     - 1
     - clk
     - the report is taken in this cycle when valid is also high
   * - rpt_data
     - out
     - 64
     - clk
     - report word
   * - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready
     - in
     -
     - hclk
     - AHB-Lite subordinate inputs
   * - ahb_hreadyout, ahb_hrdata[31:0], ahb_hresp
     - out
     -
     - hclk
     - AHB-Lite subordinate outputs
   * - scan_en, test_mode
     - in
     - 1
     -
     - both low in functional mode, both high in scan shift
   * - scan_in, scan_out
     - in, out
     - 44
     - clk, hclk
     - scan chains, see Scan below

Port N carries the four streams of slice N, that is streams 4*N to 4*N+3 of an occasion, in order.
Every output is driven from a register and is defined in every cycle after reset. rpt_data holds its
value while rpt_valid is low, except that a reset of rst_n clears it to 0.

Spectrum ports
--------------

A stream is 839 beats, bins 0 to 838 in order. The first beat has fftN_first high and the others have it
low. fftN_occasion is sampled with every beat and must not change within a stream. Beats may be offered
with gaps. A beat is transferred in a cycle in which fftN_valid and fftN_ready are both high.

An occasion is four streams on each port with the same occasion number. A stream whose occasion number
differs from that of the stream before it on the same port starts a new occasion, and its stream index
is 0. Each later stream with the same number has the next index. A fifth stream with the same number is
taken as stream 0 of a new occasion. A stream counts only once it is complete, so a dropped short stream
takes no index.

The block expects the aligned number after reset, and after each occasion start the number after the started
one. Before an occasion starts, the target is the expected number when a port has a stream 0 of it loaded,
else the number after it when a port has a stream 0 of that. Otherwise it is the number of a loaded stream 0
that every other loaded stream 0 equals or is one after, and the expected number when no such stream is
loaded. Every port whose loaded stream is not a stream 0, or is a stream 0 two or three numbers after the
target (one or two behind it, modulo 4), drops it unprocessed, while the other ports keep theirs. A drop takes
one stream from each such port at once, and drops repeat until no port holds such a stream. The block starts
an occasion when every port has a stream loaded and each is a stream 0 of the target or of the number after
it, and the occasion takes the target's number. It then takes the next stream on every port for each of the
occasion's streams 1, 2 and 3. A port whose loaded stream is a stream 0 of the number after or before the
occasion's when one of the occasion's streams starts, stream 0 included, sits out that stream and keeps its
own stream for the next start. Any other disorder runs as loaded, a stream 0 two numbers from the occasion's
among it.

The occasion that an error hits runs to its end and reports what its passes give from the streams taken,
so its detections and its energy field can be wrong, and only MIXED_COUNT tells of it. Once every port
delivers whole occasions in order again, the block is back in step at the latest at the second of them,
which is processed from its own sixteen streams, and so is every later one. Every occasion that starts
closes with exactly one end report. The bound holds for errors that leave no port more than one whole
occasion ahead of another: a port two or more occasions ahead cannot be told from one that is behind by
the two-bit number, and can stay out of step until rst_n.

Stream order rule
~~~~~~~~~~~~~~~~~

The four slices work in lockstep on the same stream index. Each slice holds at most two streams (a loaded
one and one loading), so the source must deliver stream s of an occasion on every port before it
delivers stream s+2 on any port. A source that breaks the rule, for example by sending all four streams
on fft0 before any on fft1, is stalled. fft0_ready stays low once port 0 holds two unprocessed streams,
and the stall ends as soon as the other ports deliver the streams that the next pass needs. Nothing is
lost or reordered.

Stream marker errors
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - error
     - seen as
     - outcome
   * - short stream
     - fftN_first high before 839 beats of the stream were taken
     - the partial stream is dropped; the new beat starts a stream in the same bank; SHORT_COUNT increments
   * - long stream
     - a beat with fftN_first low after the stream's 839th beat
     - the beat and all beats up to the next fftN_first are dropped, once a bank is free to take the next
       stream; LONG_COUNT increments once per stream
   * - mixed occasion
     - a loaded stream's occasion number or stream index differs from the occasion's when a stream's
       first pass starts, or a stream is stale before an occasion start
     - the pass runs on the data as loaded, with the configuration of the occasion, except that a port that
       holds a stream 0 of the next or the previous number sits out the stream and a stale stream is dropped,
       as described under Spectrum ports; MIXED_COUNT increments for each such first pass and each drop (once
       for a drop, however many ports it takes a stream from)

Back-pressure
~~~~~~~~~~~~~

fftN_ready is low while port N has no free bank, while the core is in reset, until the first
configuration transfer after a reset has completed, and while the port holds an occasion start during
alignment. When rpt_ready is held low, the report queue fills, then the pairing stalls, then the next
transform that needs the paired bank, then gathering, then the slices, and last fftN_ready. No beat or
report is dropped.

Alignment after reset
~~~~~~~~~~~~~~~~~~~~~

After rst_n rises, each port takes and drops beats until it sees the start of a whole occasion. That is a
beat with fftN_first high whose occasion number differs from that of the first stream start (the first
beat with fftN_first high) seen since the reset. The port then holds that beat (fftN_ready low) and waits
for the other ports. It can still take up to three beats after the held one, which are kept and follow
it. Stream marker errors in the beats that a port drops while it aligns are not counted.

When all four hold, the latest of their occasion numbers is chosen. It is the number v for which
(v - w) mod 4 is 0 or 1 for every held number w. If no such v exists, v is port 0's number and
MIXED_COUNT increments. A port that holds v goes on with the held beat as bin 0 of stream 0. A port that
holds another number takes and drops beats again until a stream with number v starts, and goes on from
there.

So the first occasion seen after a reset is always dropped. A source that restarts every port together
loses exactly one occasion, and a source whose ports are skewed by up to one occasion loses at most two
occasions on every port.

Report link
-----------

A report is transferred in a cycle in which rpt_valid and rpt_ready are both high. A report that is offered
stays offered, with rpt_data unchanged, until it is taken. Reports of one
occasion come in order of root, and within a root in order of zone. The end-of-occasion report follows
the last report of its occasion, so every occasion closes with exactly one end report, including an
occasion with no roots.

.. list-table:: Detection report (type 1)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:62
     - type
     - 1
   * - 61:60
     - occasion
     - the occasion's number (the target number at its start, Spectrum ports)
   * - 59:57
     - root
     - root index 0..7
   * - 56:51
     - preamble
     - FIRST of the root plus the zone index, modulo 64
   * - 50
     - doppler
     - 1 when the paired alias lies at d - du (a positive frequency offset), 0 when at d + du
   * - 49:40
     - timing
     - delay of the best candidate minus the zone's first delay
   * - 39:32
     - reserved
     - 0
   * - 31:16
     - metric
     - paired metric of the best candidate
   * - 15:0
     - second
     - paired metric of the runner-up in the zone

.. list-table:: End-of-occasion report (type 2)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:62
     - type
     - 2
   * - 61:60
     - occasion
     - occasion number
   * - 59:56
     - roots
     - roots processed, 0..8
   * - 55:48
     - detections
     - detection reports of this occasion, saturating at 255
   * - 47:45
     - reserved
     - 0
   * - 44:0
     - energy
     - E, the occasion's energy over all 16 streams

.. list-table:: Power-dump report (type 3, only with DUMP set)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:62
     - type
     - 3
   * - 61:59
     - root
     - root index
   * - 58:49
     - delay
     - d, the first delay of the three
   * - 48
     - reserved
     - 0
   * - 47:0
     - powers
     - N(d+2) in [47:32], N(d+1) in [31:16], N(d) in [15:0]; a delay beyond 838 reads 0

With DUMP set, each root sends 280 dump reports, for d = 0, 3, ..., 837, in place of its detection
reports. Type 0 is never sent. Metrics use the 16-bit floating format of the design plan, whose unsigned
order is its numeric order.

AHB-Lite registers
------------------

The subordinate has zero wait states. Only 32-bit accesses are supported, and ahb_hsize is ignored, so a
narrower access acts on the whole word. Unmapped addresses read 0 and ignore writes. Every response is
OKAY except a COMMIT write while BUSY is set, which gets the two-cycle ERROR response (ahb_hreadyout low
and ahb_hresp high, then both high) and has no other effect. A read in the cycle after a write to the same
register returns the written value.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5052_4101
     - identification
   * - 0x008
     - COMMIT
     - WO
     - 0
     - [0] GO: writing 1 copies the staging registers into the hold set and sends them to the core
   * - 0x00C
     - STATUS
     - RO
     - 0x2
     - [0] BUSY: a transfer to the core is in flight; [1] CORE_RESET: the core is in reset or has not
       taken its first transfer since; [2] HELD: the hold set holds a committed configuration
   * - 0x010
     - OCCASION
     - RW
     - 0
     - [3:0] ROOTS, roots an occasion, 0..8 (larger values act as 8); [8] DUMP; [25:16] NCS, zone length
       in delays
   * - 0x014
     - DETECT
     - RW
     - 0
     - [15:0] THRESHOLD, a metric; [19:16] FRACTION, a shift 0..15
   * - 0x018
     - CORE_STATUS
     - RO
     - 0
     - [7:0] OCCASIONS, end reports transferred, modulo 256; [11:8] SHORT_COUNT; [15:12] LONG_COUNT;
       [19:16] MIXED_COUNT (each saturating at 15); [20] ALIGNED
   * - 0x100 + 8r
     - ROOT_A[r]
     - RW
     - 0
     - [9:0] U, the root's frequency-domain index, 1..838; [25:16] C, its linear offset, 0..838
   * - 0x104 + 8r
     - ROOT_B[r]
     - RW
     - 0
     - [6:0] ZONES, 1..64; [13:8] FIRST, the preamble number of zone 0

OCCASION, DETECT, ROOT_A and ROOT_B are staging registers. They read back as written, masked to their
fields. COMMIT and every bit outside the listed fields read 0. CORE_STATUS shows a change of its fields
within 100 ns while hclk runs, and its counters clear with rst_n. Software must keep U in 1..838, C in
0..838, ZONES in 1..64 and ZONES * NCS at most 839. Other values give meaningless detections, but the block
keeps running and closes every occasion.

Commit and the hold set
~~~~~~~~~~~~~~~~~~~~~~~

A commit copies every staging register into the hold set in one hclk cycle and starts a transfer to the
core. The core copies the hold set into its shadow set and acknowledges, and BUSY falls when the
four-phase handshake has completed. The core applies the shadow set at the start of each occasion, so a
running occasion never changes. Staging registers may be written at any time, also while BUSY is set,
because the hold set does not change until the next commit. A commit while BUSY is set is refused with an
ERROR response, so two configurations can never mix.

Software should derive THRESHOLD from the noise, and must keep it above 0, because with THRESHOLD 0 every
zone of a flat root passes (NCS of 2 or more). With noise alone the metric of one delay averages 24/(16 * 839), about 1.8e-3,
so a threshold near ten times that is a practical start. FRACTION suppresses sidelobes of a strong
preamble in the root's other zones. A FRACTION of 3 (an eighth of the root's strongest metric) rejects the
first sidelobe also when a frequency offset pairs it with an alias sidelobe, which reaches 0.06 to 0.09 of
the peak. 4 is enough only without a frequency offset.

The alias windows at d + U and d - U must stay clear of the zones. Software keeps min(U, 839 - U) and
|839 - 2U| at least ZONES * NCS + 40. Closer roots give ghost reports with the true metric in other zones,
and near U = 419 the two windows overlap and the Doppler sign is lost.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - AHB side
     - core side
   * - rst_n low
     - answers every access; STATUS.CORE_RESET is set; a commit starts a transfer that stays pending (BUSY)
     - each port's flops (fftN_ready, or rpt_valid and rpt_data) change together at one clk edge: the
       first after rst_n falls when rst_n falls at least 0.9 of a clk period before it, the second when
       less than half a period before it, and one of the two in between; a transfer can still complete at
       that edge but at none after it; the logic behind a port is reset at the same edge or a later one;
       the shadow set and the counters clear
   * - rst_n rises
     - after the core has left reset, a transfer of the hold set is sent unless one is pending; with HELD
       clear it sends an empty configuration (zero roots)
     - the ports stay closed until every partition has left reset and the first transfer has been taken;
       each port then aligns as described above
   * - hresetn low
     - staging registers, HELD and the request clear; the hold set keeps its value
     - the core finishes its work with the shadow set it has
   * - hresetn rises
     - the first access after the rise is taken
     - no effect

A pulse of rst_n of any width, down to one that spans no clk edge, resets the core as a long one does. The
ports close at the first or second clk edge after rst_n falls, as in the table, the counters clear, a
transfer of the hold set follows, and the ports align again as after any reset. CORE_STATUS can read the
old counts, and STATUS.CORE_RESET can read 0, for at most four hclk cycles after rst_n falls. hresetn is
sampled at hclk edges, so a pulse of it acts at each edge that it spans and has no effect when it spans
none.

An occasion with zero roots, as after a reset before any commit, closes with its end report and sends no
detection.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a staging write while BUSY
     - taken; it joins the next commit
   * - a COMMIT write while BUSY
     - ERROR response, no effect
   * - a read in the cycle after a write to the same register
     - returns the written value
   * - a STATUS read in the cycle after an accepted COMMIT write
     - BUSY and HELD read 1
   * - a commit during an occasion
     - the occasion finishes with its own configuration; the next occasion start takes the new one
   * - two commits before an occasion start
     - the later one applies
   * - a gather read against a store update in a slice
     - the update goes first; the read waits; both results are as if in sequence
   * - a stream load against a bank in use
     - a bank is loaded only when free; the port stalls instead
   * - a report against a full queue
     - the pairing stalls; nothing is dropped
   * - rst_n and hresetn low together
     - each side acts as in its own row; the first transfer after both rise carries the empty
       configuration

Scan
----

In shift mode (scan_en and test_mode high) every flip-flop but the asynchronous and falling-edge stages of
the reset synchronizers is on a chain. scan_in[8s+7:8s] and scan_out[8s+7:8s] serve slice s (s = 0..3), scan_in[39:32] and
scan_out[39:32] the combiner, and scan_in[43:40] and scan_out[43:40] the top's own flops. Chain 43 holds
the hclk flops, and every other chain holds clk flops. A chain shifts on the rising edge of its clock,
and the chain's output is inverted with respect to its input for an odd number of inverting scan cells.
With test_mode high every reset synchronizer follows rst_n. scan_out is 0 in functional mode.

Reference model and test cases
==============================

The reference model in model/prach_model.py computes every value that the block stores, with the widths
and roundings of the design plan, and the report words that leave it. It is written in Python with numpy
for the lag lanes and the rotators (every intermediate fits in 64 bits) and Python integers for the
normalizer and the paired metrics. The RTL is compared with it at the report link, and its functions give
the intermediate values for debugging a unit.

.. list-table::
   :header-rows: 1

   * - function
     - value
     - width
   * - ``lane_sums(stream, u, c)``
     - lane sum of one stream for lags 1 to 24
     - 38 + 38
   * - ``stored_sums(streams, u, c)``
     - store contents of one slice after its four streams
     - 32 + 32
   * - ``gathered_sums(occasion, u, c)``
     - R(l), the sum over the four slices
     - 34 + 34
   * - ``stream_energy``, ``slice_energy``, ``occasion_energy``
     - energy of a stream, a slice and the occasion (E)
     - 41, 43, 45
   * - ``rotator_terms(R)``, ``transform(R)``
     - term(l, d) and S(d) for d = 0 to 838
     - 35 + 35, 40 + 40
   * - ``metric(s_re, s_im, E)``, ``metrics(S, E)``
     - N(d) as a 16-bit floating metric
     - 16
   * - ``metric_sum``, ``fraction_scale``, ``pair_root``
     - paired metric, FRACTION scaling, best and runner-up of every zone with the three report tests
     -
   * - ``process_occasion``
     - report words of one occasion, end report included
     -

``python3 model/prach_model.py tests/cases/NAME --intermediates DIR`` reads a case folder as the
testbench delivers it, prints the decoded reports, and writes the lane sums, stored sums, R, S, N and the
energies of every occasion and root into DIR.

Root parameters
---------------

The front end delivers the spectrum of the time-domain root x(n) = exp(-j*pi*r*n*(n+1)/839). With s the
inverse of r modulo 839, its DFT is X[k] = X[0] * conj(x(s*k)), and expanding the exponent gives the
frequency-domain root of the design plan with

    u = -s mod 839,    c = (s - 1)/2 = -(u + 1)/2 = (u + 1) * 419 mod 839.

The factor 419 is -1/2 modulo 839, since 2 * 419 = 838. The generator checks for every root it uses that
R(l) of a noise-free preamble at delay 0 is real and positive for all 24 lags, and the tests repeat the
check for r = 1, 3, 25, 129, 400, 814 and 838. Root 838 is the one with u = 1.

A frequency offset of e bins spreads a preamble at delay t over the delays t - m*u (m integer) with weights
sinc^2(e - m). At e = 0.35 that is 0.66 at t, 0.19 at t - u, 0.044 at t + u and 0.03 at t - 2u. The
alias at t - u is what the pairing finds at d - u, so a positive offset gives doppler = 1. Root 839 - r
has U = 839 - u, and its alias at t + u - 839 is again at d - U, so both roots of such a pair report the
same sign. The roots_u case checks this for two pairs.

The 24 lags limit the delay resolution. The mainlobe of N reaches its first zero 839/24, about 35 delays,
from the peak, and the first sidelobe is 0.048 of the peak.

Building the cases
------------------

model/preamble.py builds a preamble from x(n), multiplies it by exp(j*2*pi*e*n/839) for the frequency
offset, takes the DFT, scales it to unit power a bin and applies the cyclic delay t as exp(-j*2*pi*k*t/839).
Every preamble gets its own channel on every stream, a uniform phase and a gain between 0.5 and 1.5.
Complex Gaussian noise of unit power a bin is added, so a preamble's SNR a bin is its power. The sum is
scaled so that I and Q have an RMS of 1500, rounded and saturated at +-32767. The strong case has no noise
and is scaled near full scale (bins up to about 31,800) to exercise the top bits of every accumulator.

model/gen_cases.py holds the cases, each with a fixed seed, and writes them in the format of
tests/cases/README.rst. Each case starts with a dummy occasion of noise, numbered 3, which the alignment
after reset drops. The cases follow three rules so that a true preamble meets nothing but noise in its
root's zones:

* every root keeps u, 839 - u and the magnitude of 839 - 2u at least 40 delays above ZONES * NCS, so that neither alias
  window of the first or second order, nor its mainlobe, falls into a zone of the same root,
* THRESHOLD is 0x575C (0.030, about 16 times the mean metric of noise alone),
* FRACTION is 3. A preamble with Doppler pairs its first sidelobe with the first sidelobe of its alias,
  which reaches 0.06 to 0.09 of the peak, above the sixteenth that a FRACTION of 4 lets through. Over 97
  occasions at 0 dB a bin, FRACTION 4 gave 13 false reports and FRACTION 3 none. The strong and handoff
  cases have no noise and use FRACTION 1, and the last occasion of the zero case uses FRACTION 8, so that
  a wrong FRACTION shows in the reports.

A true preamble counts as found when a detection report carries its root, preamble number and doppler sign
and its timing within one delay (exactly, without noise). At 0 dB a bin the timing is exact with one
preamble an occasion and within one delay with several, whose cross terms add to the noise. At -20 dB a
bin the 16 streams are below reach: over 12 seeds, with the normalizer offset of 40 proposed below, the timing was off by up to 12 delays and the sign was
right in half of them, so the levels case reports that occasion without checking it.

Results
-------

The table gives each true preamble as root/preamble/timing/doppler and the detections of the model, from
`python3 model/gen_cases.py` at the commit that last changed the cases.

.. list-table::
   :header-rows: 1

   * - case, occasion
     - SNR a bin
     - true preambles
     - model detections
   * - workload 0
     - 0 dB
     - 0/1/9/1, 1/12/12/0, 2/22/5/1, 3/26/15/0, 5/47/8/0, 6/51/14/1
     - 0/1/9/1, 1/12/11/0, 2/22/6/1, 3/26/15/0, 5/47/8/0, 6/51/14/1
   * - levels 0
     - -20 dB
     - 0/5/12/1
     - 0/5/10/0 (below reach, not checked)
   * - levels 1
     - -10 dB
     - 0/2/14/0
     - 0/2/13/0
   * - levels 2
     - 0 dB
     - 0/6/7/1
     - 0/6/7/1
   * - levels 3
     - noise
     - none
     - none
   * - roots_u 0
     - 0 dB
     - 0/3/10/1, 1/9/15/1
     - 0/3/9/1, 1/9/16/1
   * - roots_u 1
     - 0 dB
     - 0/6/4/0, 1/13/12/0
     - 0/6/4/0, 1/13/11/0
   * - zero 0, 1
     - zero, zero roots
     - none
     - none
   * - zero 2
     - 0 dB
     - 0/3/11/0
     - 0/1/0/1, 0/3/11/0, 0/6/2/0 (FRACTION 8 lets two sidelobe zones through)
   * - strong 0
     - no noise
     - 0/0/5/any
     - 0/0/5/0
   * - rootcount 0
     - zero
     - none
     - 512 reports (THRESHOLD 0, 64 zones)
   * - rootcount 1
     - 0 dB
     - 0/2/9/0, 1/13/13/1
     - 0/2/9/0, 1/13/13/1
   * - rootcount 2, 3
     - 0 dB
     - 0/6/4/1 and 0/1/16/0
     - 0/6/4/1 and 0/1/16/0
   * - order 0
     - 0 dB
     - 0/2/13/1
     - 0/2/13/1
   * - handoff 0, 1
     - no noise
     - 0/0/5/any in both
     - dump, then 0/0/5/0
   * - edge_tie 0
     - no noise
     - 0/0/12/0, 1/12/6/1, 2/23/9/0
     - 0/1/0/0, 1/12/6/1, 2/23/9/0 (a tie of delays 12 and 13 across the edge goes to the later zone)
   * - last_zone_tie 0
     - no noise
     - 0/11/12/any, 1/16/5/1, 2/21/5/0
     - 0/11/12/0, 1/16/5/1, 2/21/5/0 (a tie of delays 155 and 156, and 156 lies in no zone)

The dump case has a low-level preamble (0/2/10/1) and no detection reports by design. A timing one delay
off is noise and interference between roots, since the mainlobe is about 70 delays wide.

Findings
--------

Two faults of the first specification showed in the model before any RTL was written, and both fixes are
now in the specification. The lanes, the store and the rotators scale S by 2047^2/2^34, about 2^-12, so
with an exponent offset of 16 a noise-free peak read 3.4e-5 and every preamble at 0 dB a bin or weaker
gave 0. The offset is now 40 (METRIC_BIAS in the model), which makes the metric 2^24 P/E^2. The local-peak
test looked at N while the best is chosen by the paired metric M, and the sidelobes of the main component
move the alias by a few delays, so M could peak one delay away from N and the zone went unreported. Over
200 single-preamble occasions the true zone was lost in 21 of 103 at -10 dB and 4 of 97 at 0 dB. The test
on M at the zone's edges found 101 of 103 and 97 of 97, with no false report.

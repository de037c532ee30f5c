# Sarcolite-PRACH

Sarcolite-PRACH is the high-speed-train PRACH detector of a base-station baseband chip. It takes the
839-bin spectra of 16 receive streams from the front-end FFT, forms lag products against each root's
reference tone, transforms the lag sums over the 839-delay grid, normalizes by the occasion's energy and
pairs peaks across the main and two alias windows. It reports preamble, timing and Doppler sign on a 64-bit
valid/ready link and is configured over AHB-Lite. It is built in ASAP7 as four slice partitions, a combiner
partition and a thin top, with 30 SRAMs, for a 980 ps clock and then 940 ps by timing ECO.

![routed top](doc/images/prach_top.png)

**Status.** Release 1.1 is commit dc9e667. One `make signoff` from a fresh clone of that commit, with
build/ empty, built every level of both revisions to GDS in 1 hour 51 minutes and gave SIGNOFF PASS at
prach_slice, prach_combiner and prach_top (980 ps) and at prach_slice-940, prach_combiner-940 and
prach_top-940, and every own check of both revisions passed (runs/release.rst). The release bars were not
run, since signoff/pending holds one open item of the project's own: the top still ends global routing with
32 tracks over the router's adjusted capacity (none over the physical tracks, and detailed routing is
clean), which misses the aim of no overflow after seven runs on its causes (runs/top_congestion.rst).
`make handoff` in the same clone wrote both revisions' views.

What changed from release 1.0 (commit dc67323, which still builds as released): the base's RTL, outline,
pins, macros, grid, clock tree and routed layouts are unchanged. The partitions' timing views are written
from sign-off's extraction and agree with each partition's own sign-off within 1.4 ps in minimum period at
SS (10 ps before; runs/views.rst), and `make view-check` holds them to it. The ECO round times the layout
as sign-off does, with a 5 ps margin in place of 40 ps (runs/eco.rst). The 940 ps revision was redone from
the same base layouts: the combiner takes one round of 19 RVT-to-LVT swaps in place of 1,428 resized cells
in two rounds, no level uses SLVT, and the combiner's hold at FF is +7.7 ps in place of +2.1 ps. Each
940 ps configuration holds the revision to period_ns of at most 0.94 ns.
The RTL is frozen at commit a51cf33.

## Targets and measured results

Figures come from the runs named in the last column; runs/runs.csv holds them all, and runs/*.rst the
records. Release 1.1's run (dc9e667) repeated every 980 ps sign-off figure of release 1.0 to the last digit
but the top's power (158.54 to 158.53 mW). Every figure that crosses an SRAM rests on its typical-only view
and is an estimate, as are power and IR drop, which rest on the SRAMs' stated power.

| target | specification | 980 ps base | 940 ps ECO | run (commit) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | PASS at every level | PASS at every level, goal period_ns at most 0.94 | release11 (dc9e667); 1.0 under the release bars: release (dc67323) |
| main clock, setup SS | 980 ps, then 940 ps, with OCV | +38.8 / +15.8 / +39.3 ps (slice / combiner / top on the partitions' views); flat +35.7 ps | +12.4 / +3.9 / +15.3 ps; flat +5.5 ps | release11 (dc9e667) |
| main clock, hold FF | met | +3.7 / +7.7 / +11.0 ps; flat +7.8 ps | +3.7 / +7.7 / +11.0 ps; flat +7.8 ps (1.0: combiner and flat +2.1 ps) | release11 (dc9e667) |
| ECO rounds | at most 4 a level, 2% changed, 28% SLVT | | slice none; combiner 1 (19 RVT-to-LVT swaps, none added or moved, 0.05% resized); top 1 (no change); each signed off whole in the release run. 1.0: combiner 2 rounds, 1,428 resized, 2 added | eco, release11 (dc9e667) |
| fabric clock | 400 MHz | met at SS and FF | met | base_signoff |
| scan shift | 100 MHz | shift setup +2.74 / +2.72 / +4.03 ns | as base | base_signoff |
| occasion time | at most 1,020,408 cycles (1 ms at 980 ps) | 336,958 cycles, pass overhead 8 | same RTL | base_signoff |
| cells | 24,000 a slice, 18,000 combiner (planned 28,000 since the trial), 10,000 top | 21,427, 27,761, 10,845 synthesized; 24,002, 32,697, 18,986 placed (sign-off count) | no cell added (1.0: +2 in the combiner) | base_signoff, release11 |
| utilization | 50% slice, 52% combiner | 49.08%, 51.21% | same | base_signoff |
| top channels | at most 12 um | 12 um | same | base_signoff |
| top global route | no overflow | missed: 32 tracks over the adjusted capacity, none over the tracks (from 970); detailed route clean; on signoff/pending after seven runs | same layout | top_congestion (2ff9ac5, 9bf58fe), release (dc67323) |
| static IR drop | 3% a rail (0.5% each partition, 2.5% top) | top 1.52%, slice 0.45%, combiner 0.26%; summed VDD 1.97%, VSS 1.62% | top 1.58%, slice 0.47%, combiner 0.27%; summed VDD 2.05%, VSS 1.69% | release11 (dc9e667) |
| clock slew, port skew of clk (top) | 60 ps, 49 ps (47 ps at 940) | 36.1 ps, 21.4 ps | 36.1 ps, 21.4 ps | release11 (dc9e667) |
| SLVT share | at most 28%, 15% planned | 0% at every level | 0% at every level (1.0: combiner 2.48%) | release11 (dc9e667) |
| partition views | within 2 ps of the partition's own sign-off at SS and FF, never optimistic (release 1.1's aim) | minimum period gap at SS: combiner +1.40 ps, slice +0.57 ps (1.0: +10.0, +7.1); none optimistic; misses, both pessimistic: the combiner's hold arcs on the gather valid inputs up to 5.6 ps, the slice's minimum period at FF 6.8 ps | combiner +1.30 ps, slice +0.57 ps (1.0: +10.2, +7.1); same misses | views, release11 (dc9e667) |
| bench, mutants, coverage | sign-off bars | bench passes; mutants 96.7% / 100% / 96.7%; lines and branches 100% | same RTL | base_signoff |

## Hand-off

`make handoff` writes each revision's views into `build/handoff/REVISION/LEVEL/` (980 and 940; prach_slice,
prach_combiner, prach_top): the routed database and GDS (the top's merged with its partitions'), the LEF
abstract, Liberty and SPEF at SS, TT and FF, the netlist, and the SDC of each mode as the timer writes it.
doc/integration.rst holds the integration notes.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | the design plan (specification), the interface, port budgets, the model note and the design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact Python model and the generator of the bench's cases |
| tb/ | the self-checking top-level testbench and SRAM models |
| tests/ | model tests and the generated cases (tests/cases/) |
| constraints/ | SDC per level, both modes; the ECO's period through CLK_PERIOD_PS |
| flow/ | floorplan, pins, power grid, scan and placement scripts and settings per level |
| eco/ | the timing ECO's rounds and their timing, the round check, frozen table, path classes and the comparison with sign-off |
| checks/ | the project's own checks (scan flush, four-state reset, flat timing, level sums, targets, partition views) |
| signoff/ | sign-off configurations of both revisions, the locked limits and the pending list |
| runs/ | the run table and the records of runs that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools; see tools/README.rst |

## Tools

The project needs the installed `signoff` command, which is its sign-off, OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Verilator and Python 3 with NumPy and pytest. The synthesis, place-and-route,
simulation and equivalence tools, their versions and which of them runs each step are listed in
tools/README.rst.

## Test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants` at every level, synthesis and the
flow through placement of prach_slice with its checks, the equivalence of that netlist with the RTL,
`signoff run --early` at every level and the floorplan and scan target check.

`make signoff` builds every level of both revisions to GDS, the ECO's rounds included, signs each level off
and runs the own checks; `make signoff-980` and `make signoff-940` take one revision. It builds the layouts
side by side (SIGNOFF_JOBS, 6 by default, each flow at eight threads) while whole sign-off runs go one at a
time under a lock, a partition's before its top. `SIGNOFF_FLAGS=--release` applies the release bars and
`--record` writes runs/signoff.csv.

`build/` is a link to a folder under /var/cache on the development machine and an empty folder in CI.

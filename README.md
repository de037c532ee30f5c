# Sarcolite-PRACH

Sarcolite-PRACH is the high-speed-train PRACH detector of a base-station baseband chip. It takes the
839-bin spectra of 16 receive streams from the front-end FFT, forms lag products against each root's
reference tone, transforms the lag sums over the 839-delay grid, normalizes by the occasion's energy and
pairs peaks across the main and two alias windows. It reports preamble, timing and Doppler sign on a 64-bit
valid/ready link and is configured over AHB-Lite. It is built in ASAP7 as four slice partitions, a combiner
partition and a thin top, with 30 SRAMs, for a 980 ps clock and then 940 ps by timing ECO.

![placed slice](doc/images/prach_slice.png)

**Status: not signed off.** Both partitions give SIGNOFF PASS at 980 ps. The top's second whole sign-off
passes 29 checks and fails only the fault test of two own checks, and the own level check fails on the
bump offset (signoff/pending). The 940 ps ECO has not started. The RTL is frozen
at commit a51cf33 (tag rtl-freeze-1): from there on an RTL change needs a reason from a report, a review or
a failing test.

## Targets and measured results

Figures come from the runs named in the last column; runs/runs.csv holds them all, and runs/*.rst the
records. Placed figures are at placement with ideal clocks and estimated parasitics, and every figure
that crosses an SRAM rests on its typical-only view and is an estimate.

| target | specification | measured | run (commit) |
|---|---|---|---|
| sign-off, partitions | SIGNOFF PASS | prach_slice PASS (28 checks), prach_combiner PASS (27 checks) | partition_signoff (7e03043) |
| sign-off, top | SIGNOFF PASS | FAIL: 29 checks pass, faults fails (two own checks' fault tests); the first run's structure, crossings, port skew and V6 spacing misses are mended | top_channels (7e03043) |
| main clock, base | 980 ps at SS with OCV, and at FF | setup +27.2 / +15.8 / +54.1 ps and hold +2.3 / +7.7 / +12.4 ps (slice / combiner / top on the partitions' views); flat +35.7 ps setup, +7.9 ps hold | partition_signoff, top_channels, flat_timing (7e03043) |
| main clock, ECO | 940 ps in at most four rounds | not started | |
| fabric clock | 400 MHz | met in the top's sign-off timing (hclk paths pass at SS and FF) | top_channels (7e03043) |
| scan shift | 100 MHz | shift-mode setup slack +2.72 ns (slice) and +2.72 ns (combiner) at SS; hold as in func | partition_signoff (7e03043) |
| occasion time | at most 1,020,408 cycles (1 ms) | 336,958 cycles, pass overhead 8 cycles | bench test=workload (25ea05b) |
| cells | 24,000 a slice, 18,000 combiner, 10,000 top | 21,427, 27,761, 10,845 synthesized; 23,921, 32,697 placed in the partitions | partition_signoff (7e03043) |
| utilization | 50% slice, 52% combiner | 49.06%, 51.21% at the final layout | partition_signoff (7e03043) |
| top channels | at most 12 um | 12 um | top_channels (7e03043) |
| static IR drop | 3% a rail (0.5% each partition, 2.5% top) | top 1.53%, slice 0.45%, combiner 0.26%; summed VDD 1.99%, VSS 1.44% (estimates on the SRAMs' stated power); bump offset 23.7 um against 25 um | top_channels, check-levels (7e03043) |
| SLVT share | at most 28%, 15% planned in the base | 0% at every level | partition_signoff (7e03043) |
| bench, mutants, coverage | sign-off bars | bench passes; mutants 29/30, 29/30, 30/30; lines and branches 100% at every level | bench (25ea05b) |

Figures that cross an SRAM rest on its typical-only view derated by 10%, and power and IR on the stated
macro powers, so they are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | the design plan (specification), the interface, port budgets, the model note and the design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact Python model and the generator of the bench's cases |
| tb/ | the self-checking top-level testbench and SRAM models |
| tests/ | model tests and the generated cases (tests/cases/) |
| constraints/ | SDC per level, both modes |
| flow/ | floorplan, pins, power grid, scan and placement scripts and settings per level |
| signoff/ | sign-off configurations, the locked limits and the pending list |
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

`build/` is a link to a folder under /var/cache on the development machine and an empty folder in CI.

# Sarcolite-PRACH

Sarcolite-PRACH is the high-speed-train PRACH detector of a base-station baseband chip. It takes the
839-bin spectra of 16 receive streams from the front-end FFT, forms lag products against each root's
reference tone, transforms the lag sums over the 839-delay grid, normalizes by the occasion's energy and
pairs peaks across the main and two alias windows. It reports preamble, timing and Doppler sign on a 64-bit
valid/ready link and is configured over AHB-Lite. It is built in ASAP7 as four slice partitions, a combiner
partition and a thin top, with 30 SRAMs, for a 980 ps clock and then 940 ps by timing ECO.

![placed slice](doc/images/prach_slice.png)

**Status: not signed off.** The design is at the trial-netlist stage: RTL, model and bench are complete
at full size, and every level is synthesized and placed. Routing, the whole sign-off and the ECO are open.
The table below says what is measured and where.

## Targets and measured results

Figures come from the runs named in the last column; runs/runs.csv holds them all, and runs/*.rst the
records. Placed figures are at placement with ideal clocks and estimated parasitics, and every figure
that crosses an SRAM rests on its typical-only view and is an estimate.

| target | specification | measured | run (commit) |
|---|---|---|---|
| main clock, base | 980 ps at SS with OCV, and at FF | placed WNS +42.1 ps slice, +39.2 ps combiner, +33.2 ps top (slow corner only) | trial (05e65b7) |
| main clock, ECO | 940 ps in at most four rounds | not started | |
| fabric clock | 400 MHz | constrained; not yet timed in a whole sign-off | |
| scan shift | 100 MHz | constrained; not yet timed in a whole sign-off | |
| occasion time | at most 1,020,408 cycles (1 ms) | 336,960 cycles, pass overhead 8 cycles | bench test=workload (9272728) |
| cells | 24,000 a slice, 18,000 combiner, 10,000 top | 21,433, 27,767, 10,850 synthesized | trial (05e65b7) |
| utilization | 50% slice, 52% combiner | 49.3%, 53.8% at placement (combiner over; being widened) | trial (05e65b7) |
| top channels | at most 12 um | 12 um | trial (05e65b7) |
| static IR drop | 3% a rail (0.5% each partition, 2.5% top) | not yet measured | |
| SLVT share | at most 28%, 15% planned in the base | 0% (synthesis uses RVT and LVT) | trial (05e65b7) |
| bench and mutants | sign-off bars | bench passes at every level; mutants pass the bars at top and slice | signoff --only bench,mutants (9272728) |
| sign-off | SIGNOFF PASS at every level | not run whole yet | |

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

It runs the model tests, `signoff run --only lock,design,bench,mutants` at every level, synthesis and the
flow through placement of prach_slice with its checks, the equivalence of that netlist with the RTL,
`signoff run --early` at every level and the floorplan and scan target check.

`build/` is a link to a folder under /var/cache on the development machine and an empty folder in CI.

# Bryozoan-IMR: intra mode-list reorder unit

The unit scores the 22 candidate intra modes of each CU (8x8 to 32x32) of a
video decoder. For every candidate it predicts the CU's template from the
reference line beyond it, scores the prediction by 4x4 Hadamard SATD against
the reconstructed template, and returns the modes stably sorted by cost. It
is one flat block, `imr` (top module `imr_top`), in ASAP7 at 1.0 GHz, with 22
SRAM macros: a 15-macro line buffer for the CTU row above, a 6-macro store for
the current CTU, and a template RAM.

![placed layout](runs/place_be6369f_small.png)

The picture is the placed design of commit be6369f: the logic region to the
west, the store's two macro columns and the line buffer's three columns in
the east band.

## Targets and results

Placement, bench and CI figures come from commit be6369f (run
place_be6369f, a clean clone through `bash .ci/run`). Routed figures come
from run layout_first_route, on the RTL before that commit's flat-predictor
change. The design is not signed off: no whole sign-off run has been made,
and the routed layout still misses timing.

| target | specification | measured | from |
|---|---|---|---|
| core_clk at SS, placed, func | 1.0 GHz; placed bound -50 ps | -30.1 ps worst setup slack, TNS -0.19 ns (ideal clocks) | runs/place_be6369f.rst |
| core_clk at SS, routed, func | 0 ps | -49.0 ps, 187 ends (extracted) | runs/layout_first_route.rst |
| mbist mode at SS, routed | 0 ps | -693 ps, March write data to the macros | runs/layout_first_route.rst |
| hold, routed | 0 ps | +9.6 ps func; -94.6 ps in shift between the two clock trees | runs/layout_first_route.rst |
| standard cells | about 50,000 (at most 100,000) | 87,193 with LANES = 4 | runs/place_be6369f.rst |
| LANES | 4 to 6, nearest 50,000 cells | 4 (a fifth lane adds about 7,200 cells) | runs/synth_lanes4.rst |
| outline | 1.5 : 1, 56% at RTL freeze | 194.4 x 291.6 um, 55.6% before scan (not frozen) | doc/specification.rst |
| M6 use over the macro band | under 70% of free tracks | 51% store, 31% line buffer | runs/place_be6369f.rst |
| latency, 16x16 CU | at most 240 cycles | 229 | bench latency16 |
| interval, independent 16x16 CUs | at most 192 cycles | 192 | bench stream16 |
| MBIST, all 22 macros | under 6,000 cycles | 2,565 (RTL and synthesized netlist) | bench mbist, tests/checks.mk |
| SLVT share | at most 25% | 0% | tests/vt_mix.tcl |
| scan | 16 chains within 5% | 16 chains of 968 to 969 flops, 1 lockup latch | make check-floorplan |
| coverage | 90% lines and branches | 99.4% lines, 98.8% branches | sign-off coverage |
| mutants | 85% of 30, 70% of 20 control | 86.7% (26) and 90% (18) | runs/place_be6369f.rst |
| routing | no router marker | 0 markers, GDS written | runs/layout_first_route.rst |
| static IR drop | 3% per rail | not run in sign-off | |
| DRC, LVS | clean | not run | |

## Closed and open

Closed: the specification (doc/), the reference model and the self-checking
bench (12 runs, all pass on the RTL), the full RTL at LANES = 4, constraints
for func, mbist and shift, synthesis, the flow through a timing-repaired
placement with scan swapped and stitched, and CI: the bench, mutants and lock
through sign-off, the flow checks through global placement, the early
sign-off of the placed design and the equivalence proof of the placed netlist
against the RTL all pass.

Open: a whole sign-off run; timing of the routed layout (functional setup by
49 ps, the memory test mode by 693 ps because the flow times only the
functional mode, scan shift hold between the core_clk and cfg_clk trees);
clock slew at the macros' collars; IR drop, DRC and LVS; the project's own
checks on the routed design; and the RTL freeze with its outline. The cell
count is 87,193 against the estimate of 50,000, with LANES at its lowest
value. signoff/pending is empty because no whole run has been made.

## Using it

The project needs the machine's `signoff` command (the sign-off), the
synthesis, place-and-route, simulation and equivalence tools that tools/
names (tools/README.rst gives their versions and steps), OpenROAD,
OpenROAD-flow-scripts with its ASAP7 platform, Verilator, Yosys and, for the
small picture, ImageMagick.

| command | what it does |
|---|---|
| `make ci` | the test command: the bench, mutants and lock through sign-off, the flow through placement with its checks, the early sign-off of the placed design and the equivalence of its netlist |
| `make synth` | synthesis into build/imr/synth.v |
| `make place` | floorplan, scan, placement and timing repair |
| `make placed-report picture` | placed timing, M6 use, congestion and pictures |
| `make checks` | the project's own checks of targets that sign-off does not measure |

build/ may be a link to a folder outside the checkout. doc/index.rst lists
the documents; runs/table.rst lists the runs.

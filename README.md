# Bryozoan-IMR: intra mode-list reorder unit

The unit scores the 22 candidate intra modes of each CU (8x8 to 32x32) of a
video decoder. For every candidate it predicts the CU's template from the
reference line beyond it, scores the prediction by 4x4 Hadamard SATD against
the reconstructed template, and returns the modes stably sorted by cost. It
is one flat block, `imr` (top module `imr_top`), in ASAP7 at 1.0 GHz, with 22
SRAM macros: a 15-macro line buffer for the CTU row above, a 6-macro store for
the current CTU, and a template RAM.

![placed layout](runs/release_placed_small.png)

The picture is the placed design of the release run: the logic region to the
west, the template RAM at its east side, the store's two macro columns and
the line buffer's three columns in the east band. runs/release_routed_small.png
shows the same layout routed.

## Targets and results

The design is signed off: `make signoff` on commit 4c68815 gave
`SIGNOFF PASS imr: 28 passed` (runs/signoff_release.rst), and the project's
own checks on the same layout all passed (runs/checks_routed.rst). Every
figure below comes from that run unless the last column names another. The
macros have typical-only views and no layout, so macro paths, power and IR
drop are estimates.

| target | specification | measured | from |
|---|---|---|---|
| core_clk at SS, routed | 1.0 GHz, setup slack at least 0 | +28.0 ps in func and mbist, +208.8 ps in shift | sign-off slack |
| hold, SS and FF, routed | at least 0 | +13.1 ps (func, FF) | sign-off slack |
| setup slack on macro paths, func SS | at least 30 ps | 139.7 ps | make check-macro-margin |
| standard cells | about 50,000 (at most 150,000 in sign-off's count) | 87,164 after synthesis; 105,651 placed with the tree and repair buffers | sign-off size |
| LANES | 4 to 6, nearest 50,000 cells | 4 (a fifth lane adds about 7,200 cells) | runs/synth_lanes4.rst |
| outline | 1.5 : 1 portrait, 56% at RTL freeze | 193.32 x 289.98 um (56,059 um2) from the frozen synthesis | doc/specification.rst |
| utilization, routed | at most 70% | 62.5% of the core in cells and macros | make check-floorplan |
| static IR drop | at most 3% per rail | VDD 1.70%, VSS 2.12% | sign-off ir |
| power, workload at TT | recorded | 151.7 mW, 117.3 mW of it in the macros (estimate) | sign-off power |
| clock tree, core_clk | reported | insertion 359 to 433 ps at SS, register skew 39.9 ps | make check-clock-tree |
| latency, 16x16 CU | at most 240 cycles | 229, also at a CTU's top-left corner | bench latency16 |
| interval, independent 16x16 CUs | at most 192 cycles | 192 | bench stream16 |
| MBIST, all 22 macros | under 6,000 cycles | 2,565 in RTL and on the routed netlist | bench mbist, make check-mbist-netlist |
| SLVT share | at most 25% | 0% | make check-vt |
| scan | 16 chains within 5% | 16 chains of 983 to 984 flops, 1 lockup latch; shift simulated through all | make check-scan |
| capture hold between the trees | reported | +47.8 ps at FF | make check-capture-hold |
| coverage | 90% lines and branches | 99.50% lines, 99.07% branches | sign-off coverage |
| mutants | 85% of 30, 70% of 20 control | 86.7% (26) and 90% (18) | sign-off mutants, runs/mutants.rst |
| routing | M1 to M7, no violation | M2 to M7, 0 router violations, DRC pass | sign-off routing, drc |
| LVS | clean | pass (wires traced to pins; the kit has no LVS deck) | sign-off lvs |

## Closed and open

Closed: the specification (doc/) with the design review R1 to R20, the
reference model and the self-checking bench (12 runs), the RTL, frozen at
4bdc5c1 with one later change for the latency case R20, constraints for func,
mbist and shift and a mode of their own for the layout flow, synthesis, the
layout to GDS with scan, clock tree and the supply grid, the hand-off views
(`make handoff`), the whole sign-off and the project's own checks.

Open and known weak:

- The cell count is 87,164 against the estimate of 50,000, with LANES at its
  lowest value. Nothing was cut to reach the estimate.
- Six mutants survive. Five are equivalent, and one (a copy that takes ten
  cycles longer) changes only a timing that the interface sets no bound on
  (runs/mutants.rst).
- Synthesis warns that seven array reads in the writer and the loader can
  pass the end of their arrays. The bench does not check whether such a read
  happens, and no proof that the indices stay in range exists.
- A cfg reset that falls within about one cfg_clk cycle of a configuration
  copy can hand the core the registers' reset values, which then refuses
  traffic until software writes CONTROL again. This was found by reading and
  has not been simulated.
- Sign-off's DRC samples 116 of the die's 580 windows, and the macros are
  black boxes in DRC and LVS.
- The M9 straps are 4 um wide. The deck passes them, but the design rule
  manual allows 2 um of M9. Pairs of 2 um straps routed and passed DRC (run
  r13), and need feed points on both straps before IR can be judged
  (runs/ir_grid.rst).
- signoff/pending is empty.

## Using it

The project needs the machine's `signoff` command (the sign-off), the
synthesis, place-and-route, simulation and equivalence tools that tools/
names (tools/README.rst gives their versions and steps), OpenROAD,
OpenROAD-flow-scripts with its ASAP7 platform, KLayout, Verilator, Yosys and,
for the small pictures, ImageMagick.

| command | what it does |
|---|---|
| `make ci` | the test command: the bench, mutants and lock through sign-off, the flow through placement with its checks, the early sign-off of the placed design and the equivalence of its netlist |
| `make signoff` | from a clean checkout: synthesis, the layout to GDS in build/imr, the whole sign-off with `--record`, the own checks, the floorplan check and the hand-off views |
| `make synth`, `make place`, `make gds` | one stage and those before it, in build/imr or the BUILD given |
| `make routed-report` | the flow's own setup, hold and electrical figures of the routed layout in each mode |
| `make handoff` | GDS, LEF, SS and FF Liberty, netlist, SPEF and each mode's SDC in build/imr/handoff |
| `make checks` | the project's own checks of targets that sign-off does not measure |
| `make placed-report picture routed-picture` | placed timing, M6 use, congestion and pictures |

build/ may be a link to a folder outside the checkout. doc/index.rst lists
the documents; runs/table.rst lists the runs.

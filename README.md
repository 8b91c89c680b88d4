# Bryozoan-IMR: intra mode-list reorder unit

The unit scores the 22 candidate intra modes of each CU (8x8 to 32x32) of a
video decoder. For every candidate it predicts the CU's template from the
reference line beyond it, scores the prediction by 4x4 Hadamard SATD against
the reconstructed template, and returns the modes stably sorted by cost. It
is one flat block, `imr` (top module `imr_top`), in ASAP7 at 1.0 GHz, with 22
SRAM macros: a 15-macro line buffer for the CTU row above, a 6-macro store for
the current CTU, and a template RAM.

![placed layout](runs/release_placed_small.png)

The picture is the placed closure layout: the logic region to the west, the
template RAM at its east side, the store's two macro columns and the line
buffer's three columns in the east band. runs/release_routed_small.png shows
the same layout routed.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. It is signed off: `make signoff` on
a clean checkout of commit 3835221, whose RTL, constraints, flow and sign-off
configuration are those of the release, gave `SIGNOFF PASS imr: 27 passed`,
and every own check and the check of the hand-off views passed on the same
layout (runs/signoff_closure.rst). The lock check had no locked files beside
that checkout. The release run, `make signoff SIGNOFF_MODE=--release` on a
clean checkout of the tagged commit 4bb91b0, gave `SIGNOFF PASS imr: 29
passed` with the lock and record checks, the same routed DEF byte for byte
and the same figures, and every own check passed again
(runs/release_1.0.rst).

The hand-off (`make handoff`, described in doc/integration.rst) holds the
GDS, the LEF abstract with the M8 and M9 supply straps as pins, Liberty at SS
and FF, the routed netlist, SPEF of each corner and the SDC of each mode. The
register map with the memory test's results on the RTL and the routed
netlist is in doc/interface.rst.

## Targets and results

Every figure comes from the closure run of commit 3835221 unless the last
column names another. The macros have typical-only views and no layout, so
macro paths, power and IR drop are estimates, and power and IR drop are
conservative because the macros' power is counted about twice
(runs/power.rst).

| target | specification | measured | from |
|---|---|---|---|
| core_clk at SS, routed | 1.0 GHz, setup slack at least 0 | +9.7 ps in func and mbist, +162.4 ps in shift | sign-off slack |
| hold, SS, TT and FF, routed | at least 0 | +9.0 ps (FF, a scan shift link) | sign-off slack |
| setup slack on macro paths, func SS | at least 30 ps | 223.3 ps | make check-macro-margin |
| standard cells | about 50,000 (at most 150,000 in sign-off's count) | 87,073 after synthesis (86,753 without buffers and ties); 102,914 placed with the tree and repair buffers | sign-off size, runs/cells.rst |
| LANES | 4 to 6, nearest 50,000 cells | 4 (a fifth lane adds about 7,250 cells) | runs/synth_lanes4.rst |
| outline | frozen at RTL freeze, 56,000 to 56,120 um2 | 193.32 x 289.98 um (56,059 um2) | sign-off goals |
| utilization, routed | at most 70% | 62.2% of the core in cells and macros | make check-floorplan |
| static IR drop | at most 3% per rail | VDD 1.72%, VSS 2.11% (estimate) | sign-off ir |
| M9 straps | within the design rule manual (2 um) | two 2 um straps under each bump column | runs/ir_grid.rst |
| power, workload at TT | recorded | 152.3 mW, 117.3 mW of it in the macros (conservative estimate) | sign-off power, runs/power.rst |
| clock tree, core_clk | reported | insertion 358 to 411 ps at SS, register skew 35.9 ps | make check-clock-tree |
| latency, 16x16 CU | at most 240 cycles | 229, also at a CTU's top-left corner | bench latency16 |
| interval, independent 16x16 CUs | at most 192 cycles | 192 | bench stream16 |
| rec_ready low at a CTU's end | 84 to 98 cycles by the CTU's place, with no list in progress | at most 93 | every bench run |
| MBIST, all 22 macros | under 6,000 cycles | 2,565 in RTL and on the routed netlist, each macro's stuck bit on its own FAIL bit | bench mbist, make check-mbist-rows |
| SLVT share | at most 25% | 0% | make check-vt |
| scan | 16 chains within 5% | 16 chains of 983 to 984 flops, 1 lockup latch; shift simulated through all | make check-scan |
| capture hold between the trees | reported | +57.2 ps at FF | make check-capture-hold |
| coverage | 90% lines and branches | 99.50% lines, 99.07% branches | sign-off coverage |
| mutants | 85% of 30, 70% of 20 control | 86.7% (26) and 95% (19) | sign-off mutants, runs/mutants.rst |
| routing | M1 to M7, no violation | M2 to M7, 0 router violations, DRC pass | sign-off routing, drc |
| LVS | clean | pass (wires traced to pins; the kit has no LVS deck) | sign-off lvs |

## Closed and open

Closed: the specification (doc/) with the design review R1 to R31, the
reference model and the self-checking bench (twelve runs, with index checks
of the seven reads that synthesis flags in `make check-index`), the RTL,
frozen at 4bdc5c1 with three later changes, each named in its commit (R20,
R23, R24), constraints for func, mbist and shift and a mode of their own for
the layout flow, synthesis, the layout to GDS with scan, clock tree and the
supply grid, the hand-off views, the whole sign-off and the project's own
checks.

Open and known weak:

- The cell count is 87,073 against the estimate of 50,000, with LANES at its
  lowest value. Nothing was cut to reach the estimate.
- Setup (+9.7 ps) and hold (+9.0 ps) slack are positive but thin. The worst
  setup path, in u_flatpred, has a capture clock 49 ps earlier than its
  launch clock.
- Four mutants of all logic and one of control survive, and each was shown
  equivalent by reasoning and runs (runs/mutants.rst). The writer's copy-end
  phase protects samples that no CU reads (mutant 21), and stays.
- A stop of the memory test (mbist_en low) in the cycle of an element's first
  read sets FAIL bits of good macros. The interface chapter states that the
  FAIL bits are a result only while mbist_done is 1 (R31).
- The index checks act only on the RTL, not in gate-level or mutant runs, and
  no run reaches edge banks 3 and 4 or entry 36 of top_even
  (runs/array_bounds.rst).
- The cfg reset test runs one phase between the clocks and one pulse width
  (runs/cfg_copy_reset.rst).
- The bound on rec_ready at a CTU's end adds 60 cycles for each list in
  progress, from a derived worst case, not a proof. Pictures of five CTUs or
  more in a row were not run.
- signoff/pending is empty.

Not run or not judged:

- Crosstalk. No limit of the specification covers noise and sign-off has no
  noise check, so the router's crosstalk repair stays off and nothing
  measured coupling (R29).
- Sign-off's DRC samples 116 of the die's 580 windows, and the macros are
  black boxes in DRC and LVS. The kit has no LVS deck, so LVS traces wires to
  pins without extracting devices.
- Sign-off's RTL-to-netlist comparison of the routed netlist rests for 749
  of 49,504 compare points on 20,000 random cycles. CI proves the placed
  netlist, with its scan chains, equal to the RTL.
- Glitch power, and power in the mbist and shift modes.
- Timing of the block inside a chip, flat with the chip's own paths.
- Abutment at the east edge, which the core and the line-buffer column reach
  (doc/integration.rst).
- Antenna rules: the kit has none.

## Using it

The project needs the machine's `signoff` command (the sign-off), the
synthesis, place-and-route, simulation and equivalence tools that tools/
names (tools/README.rst gives their versions and steps), OpenROAD,
OpenROAD-flow-scripts with its ASAP7 platform, KLayout, Verilator, Yosys and,
for the small pictures, ImageMagick.

| command | what it does |
|---|---|
| `make ci` | the test command: the bench, mutants and lock through sign-off, the index checks, the flow through placement with its checks, the early sign-off of the placed design and the equivalence of its netlist |
| `make signoff` | from a clean checkout: synthesis, the layout to GDS in build/imr, the whole sign-off with `--record` (`SIGNOFF_MODE=--release` for a release), the own checks, the floorplan check and the hand-off views |
| `make synth`, `make place`, `make gds` | one stage and those before it, in build/imr or the BUILD given |
| `make routed-report` | the flow's own setup, hold and electrical figures of the routed layout in each mode |
| `make handoff`, `make check-handoff` | GDS, LEF, SS and FF Liberty, netlist, SPEF and each mode's SDC in build/imr/handoff, and their check against the routed DEF |
| `make checks` | the project's own checks of targets that sign-off does not measure |
| `make check-index` | every bench run again with the index checks bound into the writer and the loader |
| `make doc-tables DOC_RUN=...` | the generated tables of the integration notes, from a routed build |
| `make placed-report picture routed-picture` | placed timing, M6 use, congestion and pictures |

build/ may be a link to a folder outside the checkout. doc/index.rst lists
the documents; runs/table.rst lists the runs.

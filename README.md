# Bryozoan-IMR: intra mode-list reorder unit

The unit scores the 22 candidate intra modes of each CU (8x8 to 32x32) of a
video decoder. For every candidate it predicts the CU's template from the
reference line beyond it, scores the prediction by 4x4 Hadamard SATD against
the reconstructed template, and returns the modes stably sorted by cost. It
is one flat block, `imr` (top module `imr_top`), in ASAP7 at 1.0 GHz, with 22
SRAM macros: a 15-macro line buffer for the CTU row above, a 6-macro store for
the current CTU, and a template RAM. Release 2.0 is a 1.1 GHz speed grade of
the same function in the same outline and pins, release 2.1 is release 2.0's
routed layout with 152 groups of spare cells for metal-only fixes, and
release 3.0 is the grade with five functional bugs fixed and mbist_en timed,
laid out anew.

![routed layout of release 3.0](runs/release_3.0_small.png)

The picture is the routed layout of release 3.0 (`make fix-routed-picture`):
the logic region to the west, the template RAM at its east side, the
store's two macro columns and the line buffer's three columns in the east
band. runs/spare_2.1_small.png shows release 2.1 with its spare groups,
runs/grade_routed_small.png release 2.0 routed, and
runs/release_placed_small.png the placed layout of release 1.0.

## Releases

**Release 3.0** is release 1.1's RTL and bench with the patches of fix/,
laid out anew by the grade's flow at 0.909 ns in release 2.0's outline,
pins, pin order and M8 and M9 grid, so that it replaces releases 2.0 and
2.1 in place. It fixes five functional bugs (design review F1 to F5): the
configuration copy after a core reset, lists of a finished picture that
never returned, the first CU of a CTU row waiting for the whole row above,
and the ORDER and LOST bits of GEOM lists. It also flops mbist_en at the pin
(F6), so that its constraints (constraints/imr_fix_*.sdc) time it in func
and mbist; the memory test's pins act one edge later than in release 2.x
(doc/interface.rst, BIST register map). Each fix has a test that fails on
release 2.1's RTL (`make fix-bench-before`). Release 3.0 carries no spare
cells (below). `make signoff` builds and signs it off: on the layout of
`make fix-gds`, `signoff run signoff/imr_1g1_fix.toml --record` gave
`SIGNOFF PASS imr_1g1_fix: 29 passed` with the frozen check against release
2.0's outline, pins and grid (runs/release_3.0.rst), and the project's own
checks are listed there. **Release 3.0 is commit 3e5b6b1**: on a clean
checkout of it, with an empty HOME, `make signoff SIGNOFF_MODE=--release`
found release 2.0's layout equal to its digests, rebuilt release 3.0's
layout equal to fix/release_3.0.digest, and gave `SIGNOFF PASS imr_1g1_fix:
29 passed` with frozen, goals and record (23 of 23); every own check, the
twelve memory test rows, the proof of the routed netlist, the floorplan and
hand-off checks and `make fix-bench-before` passed, in 73 minutes
(runs/release_3.0.rst, Release run). The records of that run were added
after it and change nothing that the run reads. A clean checkout of commit
2828c55, which adds the row start cases to `make fix-bench-before` and
states design review F7 at every width, repeated the whole release run on
another machine in 75 minutes with the same results and the same layout.

**Release 2.1** is release 2.0's routed layout with 2,144 spare cells in 152
groups, added as an ECO (eco/spares.tcl) so that a later fix of the function
can be made in the metal and via layers alone: two INVx1, two NAND2x1, two
NOR2x1, an AOI22x1, an OAI22x1, an XNOR2x1, a BUFx2 and two SDFHx1 a group
with its own tie cells, and a DFFASRHQNx1 in the groups of the register
port and the reset synchronizers. The groups stand by region (logic region,
channels, the rows south of the macro columns, and closer around the memory
test controller, the register port and the synchronizers), every standard
cell lies within 19.3 um of a whole group, and no cell of release 2.0 moved
or changed (doc/specification.rst, Spare cells; doc/integration.rst,
Release 2.1; runs/spare_2.1.rst). Its sign-off is `make signoff-2.1`, which
rebuilds release 1.0's and 2.0's layouts with their digest checks and
applies the ECO. **Release 2.1 is commit 2ddb211**: on a clean checkout of
it, with an empty HOME, `make signoff SIGNOFF_MODE=--release` (the command that is now `make signoff-2.1`) found release
1.0's and 2.0's layouts equal to their digests, gave `SIGNOFF PASS
imr_1g1_spare: 29 passed` with the frozen check against release 2.0's
routed layout, the goals, power and IR drop, the bench, coverage, gate
simulation, mutants and record in the one run, and every own check, the
twelve memory test rows on the routed netlist, the proof of the routed
netlist, the spare check and its failing cases, the S4 scan case, the
floorplan check and the hand-off check passed, in 70 minutes
(runs/release_2.1.rst). The records of that run were added after it and
change nothing that the run reads. Release 2.0 stays buildable byte for
byte (`make check-2.0-layout`, also from a clean clone of its commit
5ea4d5c) and is signed off by `make signoff-2.0`.

**Release 2.0**, the 1.1 GHz grade, is commit 5ea4d5c, on a clean checkout
of which its release run ran; the records of that run were added after it,
and change nothing that the run reads. It is release 1.1's RTL and bench
laid out anew with core_clk at 0.909 ns in func and mbist, in release 1.0's
outline, with release 1.0's pins in their places and order and its M8 and
M9 grid, so that it replaces the 1.0 GHz block in place (runs/grade_1g1.rst,
doc/integration.rst, Release 2.0). `make signoff SIGNOFF_MODE=--release`
(the command that is now `make signoff-2.0`)
rebuilt release 1.0's layout and found it equal to the release's digests,
built the grade's layout (its routed DEF byte for byte that of commit
f21b1e2's run), and gave `SIGNOFF PASS imr_1g1: 29 passed` with the frozen
check against release 1.0's routed layout, power and IR drop, the bench,
coverage, gate simulation, mutants and record; every own check, the twelve
memory test rows on the routed netlist, the proof of the routed netlist, the
floorplan check and the hand-off check passed (runs/release_2.0.rst). The
lock check is not applicable in a clean checkout; `signoff lock` passed in
the working tree at the same commit. Before the release, the bench patch's
release_list counted mbist_en's fall from the wrong edge at any period but
1.0 ns (design review G5); it now counts from the edge at which its drive
lands, with its check unchanged, and `make check-release-list` shows it at
eight periods, on a design that takes the list one edge late, and on
release 1.0's stopped reads (runs/grade_1g1.rst, The bench at the grade's
period). runs/signoff.csv holds the grade's figures from the recorded runs
of the content of commit f21b1e2 (layout and timing), of its configuration
with the workload named as in e0eb1c8 (power and IR) and of commit 5ea4d5c
(bench, coverage, gate simulation and mutants), which the release run
matched.

**Release 1.1** is commit 5f17cb8. It is release 1.0's routed layout with
one functional ECO: the memory test no longer compares a read that the macros
did not receive when mbist_en falls in mid-run (design review R31 and R32;
doc/interface.rst, Stopped runs). Two AND2 gates were placed in free sites
beside the controller's read pipeline registers and five nets were routed
again on M1 to M6; no cell moved and nothing else of the layout changed
(runs/eco_1.1.rst, doc/integration.rst, Release 1.1). `make signoff
SIGNOFF_MODE=--release` on a clean checkout of commit 5f17cb8 rebuilt the
1.0 layout, found its routed DEF byte for byte and its GDS but for time
stamps equal to release 1.0's, applied the ECO and gave `SIGNOFF PASS
imr_eco: 30 passed` with the lock, frozen, goals and record checks; every
own check, the ECO's change and equivalence checks, the floorplan check and
the hand-off check passed (runs/release_1.1.rst). runs/signoff.csv holds the
figures of the recorded sign-off run of commit bc22e54, whose RTL, patches,
ECO scripts and sign-off configuration are those of the release and whose
figures the release run matched. The bench patch has changed since, in release_list
alone (design review G5). On a clean clone of commit 5ea4d5c with that
patch, `make signoff-1.1 SIGNOFF_MODE=--release` gave `SIGNOFF PASS imr_eco:
30 passed` with the lock, frozen, record and every other check and the same
figures, and every own check, the ECO's checks, the memory test rows of 1.0
and 1.1, the floorplan check and the hand-off check passed, in 124 minutes
(runs/release_1.1.rst, Release run with the fixed bench patch).

**Release 1.0** is commit 4bb91b0. `make signoff-1.0` signs it off with its
own configuration, signoff/imr.toml: on the 1.0 layout that the release run
of 1.1 rebuilt, `make signoff-1.0 SIGNOFF_MODE=--release` gave `SIGNOFF PASS
imr: 29 passed` with every own check and the hand-off check
(runs/release_1.1.rst). A clean checkout of commit 3835221,
whose RTL, constraints, flow and sign-off configuration are those of the
release, gave `SIGNOFF PASS imr: 27 passed`, with every own check and the
hand-off check (runs/signoff_closure.rst); the release run on a clean
checkout of commit 4bb91b0 gave `SIGNOFF PASS imr: 29 passed` with the lock
and record checks and the same routed DEF byte for byte (runs/release_1.0.rst).
Release 1.0's bench has no patch, so the fix of G5 leaves it as it was. On a
clean clone of commit 7d8a6ea, alone, `make signoff-1.0
SIGNOFF_MODE=--release` ran whole again in 98 minutes: `SIGNOFF PASS imr: 29
passed` with lock 3 of 3 and record 22 of 22, every own check, the six memory
test rows on the routed netlist, the floorplan check and the hand-off check,
and its layout equal to the release's digests (runs/release_1.0.rst, Release
run on commit 7d8a6ea).
rtl/, tb/ and signoff/imr.toml are still release 1.0's, and constraints/
and flow/ build release 1.0's layout byte for byte (make check-1.0-layout):
the grade's constraints and flow settings are their own files, and the
shared constraint source takes the core period as its input. Release 1.1's
RTL and bench are the patches in eco/, applied to a copy in the build
folder, and the grade builds from a copy of its own (grade/design.json).

The hand-off (`make handoff`, described in doc/integration.rst) holds the
GDS, the LEF abstract with the M8 and M9 supply straps as pins, Liberty at SS
and FF, the routed netlist, SPEF of each corner and the SDC of each mode,
written from the ECO layout; `make handoff-1.0` writes release 1.0's, and
`make grade-handoff` the grade's into build/1g1/handoff. The
register map with the memory test's results on the RTL and the routed
netlists is in doc/interface.rst.

## Targets and results

The first table gives release 3.0 from the recorded sign-off run of its
layout (runs/release_3.0.rst, the content of commit b501e3c with the
hand-off check of commit 3e5b6b1), with release 2.1's figure from its release
run on a clean checkout of commit 2ddb211 (runs/release_2.1.rst) beside it.
Figures of the project's own checks come from the same layout. The row
start figures at every width come from `make fix-bench-before` at commit
f51dbb7, on release 3.0's unchanged RTL (runs/release_3.0.rst, Row start at
every width). The targets of 3.0 are release 2.0's.

| target | specification | release 3.0 | release 2.1 |
|---|---|---|---|
| core_clk at SS, routed | 1.1 GHz (0.909 ns) in func and mbist, setup slack at least 0 | +13.8 ps in func and mbist, with mbist_en timed (mbist_en into mbist_traffic) | +7.0 ps, mbist_en held by case analysis |
| hold, SS, TT and FF, routed | at least 0 | +9.2 ps (FF, a scan link in the writer) | +8.4 ps |
| setup slack on macro paths, func SS | at least 30 ps | 98.8 ps | 106.9 ps |
| outline, pins, M8 and M9 | release 1.0's | the same (sign-off frozen against release 2.0's layout: ports, pins, pin order, outline, M8, V8, M9) | the same |
| function | the specification | five bugs fixed (design review F1 to F5), each test failing on 2.1's RTL; mbist_en flopped (F6) | F1 to F6 present |
| spare cells | none asked | none (runs/release_3.0.rst, Spare cells) | 2,144 in 152 groups |
| SLVT share | at most 25% | 11.0% | 9.9% |
| standard cells | about 50,000 (at most 150,000 in sign-off's count) | 86,369 after synthesis, 101,794 in the layout | 87,235 and 103,524 |
| utilization, routed | at most 70% | 61.8% | 62.2% |
| static IR drop | at most 3% per rail, macros at 2.2, 3.85 and 1.32 mW | VDD 1.88%, VSS 2.31% (estimate) | VDD 1.88%, VSS 2.33% |
| power, workload at TT | recorded | 166.8 mW (conservative estimate) | 168.3 mW |
| clock tree, core_clk | reported | insertion 350 to 383 ps at SS, register skew 33.1 ps (39.9 ps at FF) | 362 to 404 ps, 42.4 ps |
| latency, interval, rec_ready at a CTU's end | 240, 192, 84 to 98 cycles | 229, 192, at most 90; missed for a CU at x = 0 at the top of a CTU row at every width, which waits for the whole CTU above: 206 after that CTU's last beat (row_start_latency), 808 after the CU's own last beat where that CTU ends 602 cycles later (815 one CTU wide; F7, open, make bench-before's row start cases) | 229, 192, 90; the first CU of a CTU row waited 2,865 to 9,265 |
| MBIST, all 22 macros | under 6,000 cycles | 2,565 in RTL and on the routed netlist; the twelve rows of 1.0 and 1.1 pass on the routed netlist at 3.0's edges | 2,565, the same rows |
| scan | 16 chains within 5% | 16 chains of 983 to 984 flops; shift simulated through all | the same, spares set aside |
| capture hold between the trees | reported | +71.0 ps at FF | +40.3 ps |
| bench, coverage, mutants | pass, 90%, 85% and 70% | 16 of 16 bench items, 24 of 24 in gate simulation, 99.41% lines, 98.97% branches, 86.7% and 95% | pass |
| routing, DRC, LVS | M1 to M7, no violation, clean | 0 router violations, DRC and LVS pass | the same |
| equivalence of the routed netlist | proved | EQUIVALENT (make fix-equiv-routed) | EQUIVALENT |

The second table gives release 1.1, from the recorded sign-off run of commit bc22e54
(runs/eco_1.1.rst), whose figures the release run of commit 5f17cb8
repeated. Where release 1.0 differs, its figure from the closure run of
commit 3835221 stands beside it; every other figure is the same in both
releases, and figures that name a run of the ECO layout's own checks come
from the same run of commit bc22e54. The macros have typical-only views and
no layout, so macro paths, power and IR drop are estimates, and power and IR
drop are conservative because the macros' power is counted about twice
(runs/power.rst).

| target | specification | measured | from |
|---|---|---|---|
| core_clk at SS, routed | 1.0 GHz, setup slack at least 0 | +9.7 ps in func and mbist, +162.4 ps in shift | sign-off slack |
| hold, SS, TT and FF, routed | at least 0 | +9.0 ps (FF, a scan shift link); at SS +26.1 ps in 1.1, +28.6 ps in 1.0 | sign-off slack |
| setup slack on macro paths, func SS | at least 30 ps | 223.3 ps | make check-macro-margin |
| standard cells | about 50,000 (at most 150,000 in sign-off's count) | 1.1: 87,262 after synthesis of the patched RTL, 102,916 in the layout with the tree and repair buffers; 1.0: 87,073 (86,753 without buffers and ties) and 102,914 | sign-off size, runs/cells.rst |
| LANES | 4 to 6, nearest 50,000 cells | 4 (a fifth lane adds about 7,250 cells) | runs/synth_lanes4.rst |
| outline | frozen at RTL freeze, 56,000 to 56,120 um2 | 193.32 x 289.98 um (56,059 um2) | sign-off goals |
| utilization, routed | at most 70% | 62.2% of the core in cells and macros | make check-floorplan |
| static IR drop | at most 3% per rail | VDD 1.72%, VSS 2.11% (estimate) | sign-off ir |
| M9 straps | within the design rule manual (2 um) | two 2 um straps under each bump column | runs/ir_grid.rst |
| power, workload at TT | recorded | 152.3 mW, 117.3 mW of it in the macros (conservative estimate; 1.1 and 1.0 both 152.32 mW) | sign-off power, runs/power.rst |
| clock tree, core_clk | reported | insertion 358 to 411 ps at SS, register skew 35.9 ps | make check-clock-tree |
| latency, 16x16 CU | at most 240 cycles | 229, also at a CTU's top-left corner | bench latency16 |
| interval, independent 16x16 CUs | at most 192 cycles | 192 | bench stream16 |
| rec_ready low at a CTU's end | 84 to 98 cycles by the CTU's place, with no list in progress | at most 93 | every bench run |
| MBIST, all 22 macros | under 6,000 cycles | 2,565 in RTL and on the routed netlist, each macro's stuck bit on its own FAIL bit; in 1.1 no FAIL bit of a good macro after a stop in any cycle | bench mbist, make check-mbist-rows, check-mbist-eco-rows |
| SLVT share | at most 25% | 0% | make check-vt |
| scan | 16 chains within 5% | 16 chains of 983 to 984 flops, 1 lockup latch; shift simulated through all | make check-scan |
| capture hold between the trees | reported | +57.2 ps at FF | make check-capture-hold |
| coverage | 90% lines and branches | 99.50% lines, 99.07% branches | sign-off coverage |
| mutants | 85% of 30, 70% of 20 control | 86.7% (26) and 95% (19) | sign-off mutants, runs/mutants.rst |
| routing | M1 to M7, no violation | M2 to M7, 0 router violations, DRC pass; the ECO's five nets on M1 to M6 | sign-off routing, drc |
| LVS | clean | pass (wires traced to pins; the kit has no LVS deck) | sign-off lvs |
| ECO of 1.1 | cells and nets the patch needs, no cell moved, the rest of 1.0 kept | 2 cells added, 0 moved, resized or removed, 5 nets routed again; the frozen layers, outline, pins, clock tree and placement equal to 1.0's | sign-off frozen and goals, make eco-diff |

## Closed and open

Closed: the specification (doc/) with the design review R1 to R38, the
reference model and the self-checking bench (twelve runs, with index checks
of the seven reads that synthesis flags in `make check-index`), the RTL,
frozen at 4bdc5c1 with three later changes, each named in its commit (R20,
R23, R24), constraints for func, mbist and shift and a mode of their own for
the layout flow, synthesis, the layout to GDS with scan, clock tree and the
supply grid, the hand-off views, the whole sign-off and the project's own
checks (release 1.0); the ECO flow, the memory test fix and the cases of a
stop in every kind of cycle and of resets and mbist_en changes around a run,
on the patched RTL and the ECO netlist, and the sign-off of the ECO layout
(release 1.1); the grade's constraints from the same source with the core
period as their input, its layout in release 1.0's outline, pins and grid
with SLVT twins on its critical paths and its last scan chain ending on
core_clk flops, the bench's release_list fixed to count from the edge at
which its drive lands, its release run with every own check and its hand-off
views, and the design review G1 to G5 (release 2.0); the spare ECO on
release 2.0's routed layout with its plan derived from the database, the
own checks that set spares aside by their connections, the spare check with
its failing cases, release 2.0's digests and `make signoff-2.0`, and the
design review S1 to S5 (release 2.1); the five functional fixes with a
test each that fails on release 2.1's RTL at four and six lanes
(`make fix-bench-before`), mbist_en flopped at the pin and timed in func and
mbist with the memory test's edges restated and the netlist rows moved with
them, a new layout signed off at the grade's targets with every own check,
the proof of its routed netlist and its hand-off views, the fifteen
specification corrections, and the design review F1 to F6 (release 3.0).
Releases 2.0, 1.1 and 1.0 each ran
whole at the release bars on a clean clone with the fixed bench patch, one
at a time (runs/release_2.0.rst, runs/release_1.1.rst, runs/release_1.0.rst).

Open and known weak:

- Release 3.0 carries no spare cells. Release 2.1's spare ECO, run on
  release 3.0's layout, hung the spare flops of the south-west logic region
  on clock stubs of 43 to 60 um, where the lanes' gated trees leave few
  ungated leaves, and sign-off's clocks check read up to 74.4 ps of slew at
  TT against 60 ps; a nearest-leaf rule overloaded one leaf instead (73.7
  ps, working registers among the 19 pins). A spare plan for release 3.0
  needs more leaf capacity there, such as a clock buffer for each far group
  (runs/release_3.0.rst, Spare cells).
- The 240-cycle latency is missed for a CU at x = 0 at the top of a CTU
  row, at every picture width. Such a CU reads only the line buffer, which
  takes a CTU's rows only once that CTU is complete, so it waits for the
  whole first CTU of the row above: sort_valid comes 206 cycles after that
  CTU's last beat at four lanes (176 at six; 213 and 183 one CTU wide),
  however early the CU's own last beat came. With that CTU's last block 602
  cycles after the block (8, 124), the last that the 16x16 CU at (0, 128)
  reads, sort_valid came 808 cycles after that block in pictures 256 to 640
  wide (778 at six lanes) and 815 in a picture 128 wide (785), against 240
  (design review F7; test narrow_row_start and the row start cases of
  tests/row_start_probe.patch, kept outside the sign-off runs and shown
  failing by `make fix-bench-before`).
- Mutant 1 (the writer's line-buffer write enable ignoring the loader's
  read) survives in release 3.0 as before, but its argument of equivalence
  in runs/mutants.rst no longer holds: a CU at the top of a CTU row may now
  read the line buffer while a later copy of the row above runs, so a test
  that overlaps the two could tell the mutant apart. No such test was
  written.
- Release 3.0's last global route left 3,291 tracks of overflow against
  release 2.0's 447. The detailed router cleared them and sign-off's routing
  and DRC passed, but the cause was not looked for.
- Release 3.0's bench runs take 40 to 41 s in sign-off's simulator, at the
  40 s that it names for quick gate simulation and mutants.
- Release 2.1's setup (+7.0 ps) and hold (+8.4 ps) slack are 1.3 and 0.7 ps
  under release 2.0's. The setup path's input budget counts from the
  register nearest the mean clock arrival, so any added register can move
  it (runs/spare_2.1.rst).
- 42 of the 320 spare flops hang on clock stubs of 40 to 59 um, in the rows
  south of the line buffer and along the west edge, where no leaf lies
  nearer. A stub of 121 um broke the clock slew limit, so the ECO caps stubs
  at 60 um. The cfg_clk registers now arrive up to 10 ps later at SS, and
  the one cfg_clk leaf of a single register, which takes no spare flop,
  arrives earliest.
- The ECO's detailed route moved the wires of 393 neighbouring nets besides
  the 304 tie nets and 199 leaf nets. They were timed again in sign-off,
  and their crosstalk was not judged.
- The own checks' spare rule takes any cell whose inputs are all on tie nets
  and whose outputs have no load as a spare. Release 2.0 has no such cell,
  but a design cell of that kind would be set aside silently. The S4 case
  still edits spare_12_flop0 by name, and puts it ahead of the nearest
  working gate that it finds by query.
- The spare cells' own function is not simulated, since their inputs are
  tied and their outputs unloaded.
- `.ci/run` on a clean clone of commit f23c672, with only PATH, LANG,
  TMPDIR and an empty HOME set, passed all thirteen steps in 653 s, in three
  lanes side by side, the row start cases among them. The lane of release 1.0's bench and mutants sets that time. CI builds
  no routed layout, so it leaves release 3.0's sign-off and everything of
  release 2.1 to `make signoff` and `make signoff-2.1`.
- The cell count is 87,262 (release 1.0: 87,073) against the estimate of
  50,000, with LANES at its lowest value. Nothing was cut to reach the
  estimate.
- Setup (+9.7 ps) and hold (+9.0 ps) slack are positive but thin. The worst
  setup path, in u_flatpred, has a capture clock 49 ps earlier than its
  launch clock.
- Four mutants of all logic and one of control survive, and each was shown
  equivalent by reasoning and runs (runs/mutants.rst). The writer's copy-end
  phase protects samples that no CU reads (mutant 21), and stays.
- The grade's bench runs at 0.90625 ns with a 1 fs time precision, 0.3%
  faster than the grade's 0.909 ns, because the bench's cycle count
  miscounts edges at 0.909 ns (runs/grade_1g1.rst).
- The grade's setup slack (+8.3 ps) and hold slack (+9.1 ps) are thin, and
  so are release 3.0's (+13.8 ps and +9.2 ps).
- A run of the memory test does not go on after mbist_en returns to 1, and
  DONE stays 0 if mbist_en falls after the last read but before mbist_done
  rises (R33, R34); a core reset during a run keeps the old MBIST_STATUS in
  the register port until the next status transfer, and a transfer that the
  reset cuts may mix old and new bits in silicon, which no simulation shows
  (R35). The interface chapter states each; none is changed in the RTL.
- A list offered while mbist_en dips for a few cycles, a core reset that
  falls in a status transfer and sign-off's gate-level bench runs were not
  simulated (runs/mbist_stop_modes.rst, R38).
- The index checks act only on the RTL, not in gate-level or mutant runs, and
  no run reaches edge banks 3 and 4 or entry 36 of top_even
  (runs/array_bounds.rst).
- The cfg reset test runs one phase between the clocks and one pulse width
  (runs/cfg_copy_reset.rst).
- The bound on rec_ready at a CTU's end adds 60 cycles for each list in
  progress, from a derived worst case, not a proof. Pictures of five CTUs or
  more in a row were not run.
- tb/pending is empty: no level has an open item.

Not run or not judged:

- Crosstalk. No limit of the specification covers noise and sign-off has no
  noise check, so the router's crosstalk repair stays off and nothing
  measured coupling (R29).
- Sign-off's DRC samples 116 of the die's 580 windows, and the macros are
  black boxes in DRC and LVS. The kit has no LVS deck, so LVS traces wires to
  pins without extracting devices.
- Sign-off's RTL-to-netlist comparison of the routed netlist rests for 750
  of 49,504 compare points (749 in release 1.0) on 20,000 random cycles.
  `make check-eco` proves the ECO's routed netlist equal to the patched RTL,
  and CI proves release 1.0's placed netlist, with its scan chains, equal to
  the RTL.
- Glitch power, and power in the mbist and shift modes.
- Timing of the block inside a chip, flat with the chip's own paths.
- Abutment at the east edge, which the core and the line-buffer column reach
  (doc/integration.rst).
- Antenna rules: the kit has none.
- Sign-off uses one set of RC rules for both the slow and the fast corner,
  so wire resistance and capacitance do not vary with the corner.
- Sign-off's DRC leaves markers in 16 rules that the kit's own stock blocks
  break too unjudged: 121,274 on release 1.0's layout and 121,280 in the
  release run of 1.1 (runs/release_1.1.rst). They are not counted as
  violations and were not examined one by one.
- Crosstalk on the five nets that the ECO routed again, as for the rest of
  the block. Their 839 neighbours whose parasitics changed were measured
  (runs/eco_1.1.rst, Parasitics against release 1.0), not timed again.
- The grade's twelve bench runs take 71 s in sign-off's simulator, over the
  40 s that the sign-off names for quick gate simulation and mutants; the
  runs were not shortened.

## Using it

The project needs the machine's `signoff` command (the sign-off), the
synthesis, place-and-route, simulation and equivalence tools that tools/
names (tools/README.rst gives their versions and steps), OpenROAD,
OpenROAD-flow-scripts with its ASAP7 platform, KLayout, Verilator, Yosys and,
for the small pictures, ImageMagick.

| command | what it does |
|---|---|
| `make ci` | the test command, in three lanes side by side (tests/ci_lanes.sh, each lane's log in build/ci): the bench, mutants and lock through sign-off, the index checks, the release 1.1 patches applied with the bench on the patched RTL, the bench on the grade's RTL and its index checks, the bench on release 3.0's RTL with its index checks and make fix-bench-before, make check-release-list (design review G5), release 3.0's flow through placement with its checks, the early sign-off of its placed layout and the equivalence of its netlist |
| `make signoff` | release 3.0 from a clean checkout: release 2.0's layout against its digests (the frozen check's start), release 3.0's layout to GDS in build/fix, the whole sign-off of signoff/imr_1g1_fix.toml with `--record` (`SIGNOFF_MODE=--release` for a release), the own checks on its layout with the memory test rows of 1.0 and 1.1 at its edges, the proof of its routed netlist, the floorplan check, its hand-off views and `make fix-bench-before` |
| `make signoff-2.1` | release 2.1 from a clean checkout: the layouts of release 1.0 and 2.0 with their checks against the releases' digests, the spare ECO on release 2.0's routed database to GDS in build/spare, the whole sign-off of signoff/imr_1g1_spare.toml, the own checks on the spare layout with the memory test rows of 1.0 and 1.1, the proof of its routed netlist, the spare check and its failing cases, the S4 scan case, the floorplan check and the hand-off views with the spare map |
| `make fix-gds`, `fix-checks`, `fix-equiv-routed`, `fix-handoff HANDOFF_BUILD=build/fix`, `fix-bench-before` and the like | any target of this table on release 3.0 (build/fix, fix/design.json, constraints/imr_fix_*.sdc, flow/config_fix.mk); fix-bench-before runs the new tests on release 1.1's RTL, where each must fail with its defect's message, and the row start cases on 3.0's at 128 to 640 wide and four and six lanes, each failing with its figures (listed miss F7) |
| `make signoff-2.0` | release 2.0 from a clean checkout: release 1.0's layout and the grade's, each against its release's digests, the whole sign-off of signoff/imr_1g1.toml, the own checks on the grade's layout with the memory test rows of 1.0 and 1.1, the proof of its routed netlist, the floorplan check and the grade's hand-off views |
| `make grade-spare-gds`, `grade-spare-plan`, `grade-spare-picture`, `grade-spare-handoff` | the spare ECO (eco/spares.tcl) on release 2.0's routed database in build/spare; the derived plan as eco/spare_plan.tsv; the picture of the spare layout; its hand-off views with imr_spares.tsv |
| `make grade-check-spares`, `grade-check-spares-bad`, `grade-check-scan-spare-used` | the spare groups against the plan and their reach, with the spare map; the same check on copies without an interior group and without one cell of a group, which it must fail; the scan check on a copy with a spare flop connected as a working register, which it must fail |
| `make check-2.0-layout`, `check-2.1-layout`, `grade-equiv-spare`, `grade-leaf-arrivals`, `spare-doc-table` | the rebuilt release 2.0 layout and the rebuilt spare layout against their releases' digests; the proof of the spare layout's routed netlist; clock arrival and slack by clock leaf (REPORT_BUILD, build/spare by default); the spare map table of the integration notes |
| `make grade-synth`, `grade-place`, `grade-gds`, `grade-handoff`, `grade-checks` and the like | any target of this table on the grade (build/1g1, grade/design.json, constraints/imr_1g1_*.sdc, flow/config_1g1.mk) |
| `make unit-report` | the worst paths into one unit (REPORT_UNIT, u_flatpred by default) and the clock arrival at its registers, on a routed database |
| `make frozen-pins` | flow/release_1.0_pins.def from release 1.0's routed DEF |
| `make eco-equiv-bad` | the ECO's equivalence check on a netlist with one gate input on a wrong net, which must be refuted with a counterexample |
| `make signoff-1.1` | release 1.1 from a clean checkout: synthesis and the layout of release 1.0 to GDS in build/imr, its check against release 1.0's digests, the patches, the patched synthesis and the ECO in build/eco, the whole sign-off of signoff/imr_eco.toml with `--record` (`SIGNOFF_MODE=--release` for a release), the own checks on the ECO layout, the ECO's change list and equivalence, the floorplan check and the hand-off views |
| `make signoff-1.0` | release 1.0 alone: the whole sign-off of signoff/imr.toml, the own checks, the floorplan check and release 1.0's hand-off views in build/imr. The three sign-off targets run one after the other, never side by side: each needs most of the machine's memory |
| `make synth`, `make place`, `make gds` | one stage of release 1.0 and those before it, in build/imr or the BUILD given |
| `make eco-src`, `make eco-synth`, `make eco` | the patched copy of the RTL and bench in build/eco/src, its synthesis, and the ECO stage on the routed 1.0 database (eco/eco.tcl) to GDS in build/eco |
| `make eco-diff`, `make check-eco`, `make check-1.0-layout` | the ECO layout against its change list; that, the equivalence of the ECO netlist with the patched RTL and the memory test rows of 1.1 on it; the rebuilt 1.0 layout against the release's digests |
| `make views-diff` | a report of how the views of build/eco/handoff differ from those of build/imr/handoff (tests/views_diff.py; not a check) |
| `make eco-picture` | the ECO's corner of the routed layout (runs/eco_1.1_corner.png) |
| `make routed-report` | the flow's own setup, hold and electrical figures of the routed layout in each mode |
| `make handoff`, `make handoff-1.0`, `make check-handoff` | GDS, LEF, SS and FF Liberty, netlist, SPEF and each mode's SDC of release 1.1 in build/eco/handoff (of release 1.0 in build/imr/handoff), and their check against the routed DEF |
| `make checks` | the project's own checks of targets that sign-off does not measure, on build/imr or the CHECKS_BUILD given |
| `make check-index` | every bench run again with the index checks bound into the writer and the loader (`INDEX_DESIGN=eco/design.json` for the patched copy) |
| `make doc-tables DOC_RUN=...` | the generated tables of the integration notes, from a routed build (build/eco or the DOC_BUILD given) |
| `make placed-report picture routed-picture` | placed timing, M6 use, congestion and pictures |

build/ may be a link to a folder outside the checkout. doc/index.rst lists
the documents; runs/table.rst lists the runs.

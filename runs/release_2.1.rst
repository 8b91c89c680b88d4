Release 2.1, spare cells: sign-off
==================================

Release run
-----------

``make signoff SIGNOFF_MODE=--release`` ran on a clean checkout of commit
2ddb211 in a build folder of its own, under ``env -i`` with only PATH, LANG
and an empty HOME set, and with nothing else running beside it. It built
release 1.0's layout and found it equal to eco/release_1.0.digest,
synthesized and laid out release 2.0 and found its layout equal to
eco/release_2.0.digest, applied the spare ECO (its DEF byte for byte that of
the recorded run of commit acadaea), and ran ``signoff run
signoff/imr_1g1_spare.toml --release`` (42 minutes), then the project's own
checks. The make command ended with exit 0 after 4,209 s (70 minutes). The
verdict::

  PASS  placement    4 of 4 items passed, 78 s
  PASS  size         2 of 2 items passed, 81 s
  PASS  structure    7 of 7 items passed, 118 s
  PASS  grid         7 of 7 items passed, 119 s
  PASS  design       14 of 14 items passed, 205 s
  PASS  frozen       11 of 11 items passed, 363 s
  PASS  equiv        6 of 6 items passed, 548 s
  PASS  bench        16 of 16 items passed, 749 s
  PASS  lvs          7 of 7 items passed, 809 s
  PASS  coverage     3 of 3 items passed, 998 s
  PASS  parasitics   3 of 3 items passed, 1011 s
  PASS  electrical   19 of 19 items passed, 1011 s
  PASS  slack        63 of 63 items passed, 1019 s
  PASS  corners      14 of 14 items passed, 1020 s
  PASS  macros       15 of 15 items passed, 1358 s
  PASS  crossings    9 of 9 items passed, 1559 s
  PASS  rtl          7 of 7 items passed, 1670 s
  PASS  power        4 of 4 items passed, 1876 s
  PASS  gatesim      24 of 24 items passed, 1932 s
  PASS  ir           2 of 2 items passed, 2268 s
  PASS  exceptions   3 of 3 items passed, 2368 s
  PASS  constrained  26 of 26 items passed, 2369 s
  PASS  clocks       24 of 24 items passed, 2369 s
  PASS  sdc          30 of 30 items passed, 2370 s
  PASS  drc          3 of 3 items passed, 2402 s
  PASS  routing      5 of 5 items passed, 2416 s
  PASS  mutants      2 of 2 items passed, 2543 s
  PASS  goals        11 of 11 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS imr_1g1_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Power and IR drop ran in the same run: 168.3 mW on the workload at TT, and
a static drop of 1.88% on VDD (13.2 mV at the template RAM) and 2.33% on VSS
(16.3 mV at line-buffer macro 14). Setup was +7.0 ps (scan_in[5] into the
scan input of u_loader.lraw_top[28][2], func at SS) and hold +8.4 ps
(u_flatpred.left_pair[2][5] to [6], FF), the figures of the recorded run.
The frozen check against release 2.0's routed layout found no change in
ports, pins, pin order, outline, placement, M8, V8 or M9, and only spare_*
changes in the netlist (2,144) and the clock tree (320). The goals gave
2,144 cells added, 0 moved, resized or removed, and 896 nets routed again.

The lock check is not applicable in a clean checkout, which has no locked
copy beside it. In the working tree at the same content ``signoff lock``
gave ``LOCK PASS`` (0 of 2 locked files missing or changed), and the
recorded run there passed its lock check.

The run's notes are release 2.0's: one set of RC rules serves both
corners, DRC ran on a sample of the die's windows and left markers in rules
that stock blocks break too, unjudged, some compare points of the RTL check
rest on 20,000 random cycles, and the macros' power and paths are estimates
from typical-only views.

Own checks of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every own check passed on the spare layout, with the sign-off run's
parasitics::

  PASS vt mix: SLVT is 9.9% of the standard cells, at most 25%
  PASS macro margin: worst setup slack into or out of a macro 106.9 ps, at least 30 ps
  PASS clock tree at SS: both clocks reach every register and macro through a built tree
  PASS clock tree at FF: both clocks reach every register and macro through a built tree
  PASS cfg_clk to core_clk: 27 ends, worst hold slack 40.3 ps, 0 below 0     (FF)
  PASS core_clk to cfg_clk: 65 ends, worst hold slack 107.3 ps, 0 below 0    (FF)
  PASS scan chains: 16 chains, every scan flop on one, balanced within 5%, domains crossed through lockup latches
  PASS scan shift: 16 chains, every bit out as shifted in
  PASS netlist idle: 400 core cycles, no control output unknown after reset
  PASS mbist rows: 6 of 6 on build/spare/flow/results/asap7/imr/base/6_final.v
  PASS mbist eco rows: 6 of 6 on build/spare/flow/results/asap7/imr/base/6_final.v
  Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0
  PASS spare cells: 152 groups as planned, reach 19.28 um within 23.32 um
  PASS check-spares-bad-group_removed: the check fails with the expected line
  PASS check-spares-bad-cell_removed: the check fails with the expected line
  PASS check-scan-spare-used: the scan check fails on the used spare flop, which is on no chain
  floorplan check: all passed
  PASS handoff views: abstract, models, netlist, parasitics, constraints and layout agree with build/spare/final.def

Each check that counts cells or registers printed the spares it set aside
by their connections: 2,144 cells, 320 of them flops, in the scan, clock
tree, SLVT, floorplan and hand-off checks. Utilization is 62.2% (cells
15,243 um2, macros 19,195 um2), and 61.7% without the spares. The clock tree
at SS reaches the 15,582 core_clk registers in 361.9 to 404.2 ps (skew
42.4 ps) and the 156 cfg_clk registers in 198.9 to 215.8 ps. The memory test
took 2,565 cycles on the routed netlist, and mbist_first_cu took its first
list at edge 1 after mbist_en fell. The hand-off views are in
build/spare/handoff with the spare map imr_spares.tsv.

The spare layout's digests are eco/release_2.1.digest (``make
check-2.1-layout``), the start of the metal-only change of the next release.

Release 2.0 rebuilt
~~~~~~~~~~~~~~~~~~~

eco/release_2.0.digest holds the digests of release 2.0's layout as this
project's flow builds it. A clean clone of commit 5ea4d5c, the commit of
release 2.0's release run, built the same DEF and GDS (``make gds`` and
``make grade-gds``, then tests/layout_digest.py against the file), and so
did the release run above.

CI
~~

``bash .ci/run`` ran on a clean clone of commit bb07ca8 (the content of the
release with its documents), under ``env -i`` with only PATH, LANG and an
empty HOME set, and with nothing beside it. All ten steps passed in 650 s,
in the three lanes::

  CI step ci-function: PASS in 650 s (lane 1)
  CI step grade-ci-flow: PASS in 95 s (lane 2)
  CI step grade-place: PASS in 36 s (lane 2)
  CI step grade-ci-early: PASS in 308 s (lane 2)
  CI step grade-equiv-placed: PASS in 53 s (lane 2)
  CI step check-index: PASS in 12 s (lane 3)
  CI step ci-eco: PASS in 148 s (lane 3)
  CI step ci-grade: PASS in 147 s (lane 3)
  CI step grade-check-index: PASS in 12 s (lane 3)
  CI step check-release-list: PASS in 15 s (lane 3)
  10 passed, 0 failed, in 650 s

CI builds no routed layout, so release 2.1 adds no step to it. The spare
ECO, its sign-off, the spare check with its failing cases and the S4 scan
case run in ``make signoff``. grade-ci-flow's floorplan check runs the
changed script on the grade's placed design, with no spares to set aside.

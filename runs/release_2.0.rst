Release 2.0, the 1.1 GHz grade: sign-off
========================================

Release run
-----------

``make signoff SIGNOFF_MODE=--release`` ran on a clean checkout of commit
5ea4d5c (the bench fix of design review G5, tb/pending empty), in a build
folder of its own, with an empty HOME and nothing else running beside it. It
built release 1.0's layout (6 minutes), found it equal to the one that
eco/release_1.0.digest records, synthesized and laid out the grade to GDS
(8 minutes; the routed DEF is byte for byte that of attempt 5, built from
commit f21b1e2), ran ``signoff run signoff/imr_1g1.toml --release`` (90
minutes), and then the project's own checks, the memory test rows of
release 1.1, the proof of the routed netlist, the floorplan check and the
hand-off check. Its verdict::

  PASS  placement    4 of 4 items passed, 129 s
  PASS  size         2 of 2 items passed, 130 s
  PASS  structure    7 of 7 items passed, 176 s
  PASS  grid         7 of 7 items passed, 215 s
  PASS  design       14 of 14 items passed, 219 s
  PASS  frozen       7 of 7 items passed, 669 s
  PASS  lvs          7 of 7 items passed, 999 s
  PASS  equiv        6 of 6 items passed, 1054 s
  PASS  crossings    9 of 9 items passed, 1319 s
  PASS  parasitics   3 of 3 items passed, 3010 s
  PASS  electrical   19 of 19 items passed, 3010 s
  PASS  power        4 of 4 items passed, 3024 s
  PASS  slack        63 of 63 items passed, 3031 s
  PASS  corners      14 of 14 items passed, 3042 s
  PASS  coverage     3 of 3 items passed, 3703 s
  PASS  rtl          7 of 7 items passed, 3761 s
  PASS  bench        16 of 16 items passed, 4172 s
  PASS  macros       15 of 15 items passed, 4315 s
  PASS  ir           2 of 2 items passed, 4365 s
  PASS  gatesim      24 of 24 items passed, 4462 s
  PASS  routing      5 of 5 items passed, 4980 s
  PASS  drc          3 of 3 items passed, 5187 s
  PASS  exceptions   3 of 3 items passed, 5345 s
  PASS  constrained  26 of 26 items passed, 5348 s
  PASS  clocks       24 of 24 items passed, 5348 s
  PASS  sdc          30 of 30 items passed, 5351 s
  PASS  mutants      2 of 2 items passed, 5420 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS imr_1g1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Power and IR drop ran in the same whole run. The figures equal those of the
recorded runs that wrote runs/signoff.csv (the record check held all 22
within 2%): setup +8.3 ps (scan_in[5] into a loader flop's scan input, func
at SS), hold +9.1 ps, power 167.5 mW on the workload at TT (128.9 mW in the
macros, 9.9 mW in the clock tree, 3.0 mW of leakage), drop 1.88% on VDD
(13.2 mV at the template RAM) and 2.33% on VSS (16.3 mV at line-buffer
macro 14), coverage 99.50% of lines and 99.07% of branches, mutants 26 of
30 in all logic and 19 of 20 in control, with the five survivors of
runs/mutants.rst, and every bench run from every start in gate simulation.
The frozen check found no change in ports, pins, pin order, outline, M8, V8
or M9 against release 1.0's routed layout.

The lock check was not applicable in the clean checkout, which has no
locked copy beside it. In the working tree at the same commit ``signoff
lock`` gave ``LOCK PASS`` (0 of 9 locked files missing or changed, 0
pending rows not on the locked list), and the recorded run of the bench,
coverage, gate simulation and mutants there passed its lock check (runs/
grade_1g1.rst, The fix of release_list).

The run's notes are those of the earlier run: one set of RC rules serves
both corners; DRC ran on 116 of 580 windows and left 122,762 markers in 15
rules that stock blocks break too, unjudged; 744 of 49,503 compare points of
the RTL check rest on 20,000 random cycles; the macros' power and their
paths are estimates from typical-only views; the twelve bench runs took 71 s
in all, over the 40 s that keeps gate simulation and mutants quick.

Own checks of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every own check passed on the grade's layout, with the sign-off run's
parasitics, and the make command ended with exit 0 after 142 minutes::

  PASS vt mix: SLVT is 9.9% of the standard cells, at most 25%
  PASS macro margin: worst setup slack into or out of a macro 106.5 ps, at least 30 ps
  PASS clock tree at SS: both clocks reach every register and macro through a built tree
  PASS clock tree at FF: both clocks reach every register and macro through a built tree
  PASS cfg_clk to core_clk: 27 ends, worst hold slack 141.9 ps, 0 below 0   (SS)
  PASS core_clk to cfg_clk: 65 ends, worst hold slack 207.8 ps, 0 below 0   (SS)
  PASS cfg_clk to core_clk: 27 ends, worst hold slack 35.7 ps, 0 below 0    (FF)
  PASS core_clk to cfg_clk: 65 ends, worst hold slack 111.7 ps, 0 below 0   (FF)
  PASS scan chains: 16 chains, every scan flop on one, balanced within 5%, domains crossed through lockup latches
  PASS scan shift: 16 chains, every bit out as shifted in
  PASS netlist idle: 400 core cycles, no control output unknown after reset
  PASS netlist mbist: 2758 core cycles, memory test in 2565 cycles, every FAIL bit 0
  PASS mbist rows: 6 of 6 on build/1g1/flow/results/asap7/imr/base/6_final.v
  PASS mbist eco rows: 6 of 6 on build/1g1/flow/results/asap7/imr/base/6_final.v
  Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0
  floorplan check: all passed
  PASS handoff views: abstract, models, netlist, parasitics, constraints and layout agree with build/1g1/final.def

The clock tree at SS reaches the 15,582 core_clk registers in 361.8 to
398.9 ps (skew 37.1 ps) and the 23 macro clock pins in 378.7 to 405.0 ps;
cfg_clk's 156 registers in 198.9 to 205.6 ps. The chains hold 983 to 984
flops (0.1% apart), and chain 15 crosses to the cfg_clk flops and back
through two lockup latches. Utilization is 61.7% (cells 14,965 um2, macros
19,195 um2). The equivalence line is ``make grade-equiv-routed``, the proof
of the routed netlist, with its scan chains and SLVT cells, against the
grade's RTL. The twelve memory test rows of releases 1.0 and 1.1 ran on the
routed netlist, each whole run in 2,565 cycles; mbist_first_cu took its
first list at edge 1 after mbist_en fell.

CI
~~

``bash .ci/run`` ran on a clean clone of commit 574e22f (the content of the
release with the grade's index checks and check-release-list added to CI)
with an empty HOME, after the release runs and with nothing beside it. It
passed in 1,829 s::

  CI step ci-function: PASS in 829 s
  CI step check-index: PASS in 18 s
  CI step ci-eco: PASS in 172 s
  CI step ci-grade: PASS in 191 s
  CI step grade-check-index: PASS in 19 s
  CI step check-release-list: PASS in 23 s
  CI step grade-ci-flow: PASS in 119 s
  CI step grade-place: PASS in 51 s
  CI step grade-ci-early: PASS in 344 s
  CI step grade-equiv-placed: PASS in 63 s
  10 passed, 0 failed

The mutants of release 1.0 in ci-function take 825 s, and bring CI over
the 20 minutes that it aims at.

More cores do not shorten the mutants: with ``-j 12`` on a clean clone of
commit ac4a57f, ci-function took 925 s (mutants 922 s). Its logs show why:
the mutants check spends about 10 minutes of its time in one proof, from
before the bench's first run to the first mutant's run, at a load of one to
two cores; the mutants' own runs took about 3 minutes. The steps were
therefore put in lanes side by side (tests/ci_lanes.sh): ci-function alone
in the first; the grade's flow through placement, its early sign-off and
its placed equivalence in the second; the index checks, the benches of 1.1
and the grade and check-release-list in the third. The patched copies that
several steps read are made once before the lanes start, so that no two
lanes make them; each sign-off run in CI takes ``-j 8``, and FLOW_HOME
defaults to the machine's flow.

``bash .ci/run`` on a clean clone of commit 53e7fa7, under ``env -i`` with
only PATH, LANG and an empty HOME set, passed in 905 s (15 min 6 s with the
patched copies)::

  CI step ci-function: PASS in 905 s (lane 1)
  CI step grade-ci-flow: PASS in 142 s (lane 2)
  CI step grade-place: PASS in 58 s (lane 2)
  CI step grade-ci-early: PASS in 486 s (lane 2)
  CI step grade-equiv-placed: PASS in 70 s (lane 2)
  CI step check-index: PASS in 19 s (lane 3)
  CI step ci-eco: PASS in 227 s (lane 3)
  CI step ci-grade: PASS in 203 s (lane 3)
  CI step grade-check-index: PASS in 16 s (lane 3)
  CI step check-release-list: PASS in 23 s (lane 3)
  10 passed, 0 failed, in 905 s

(The script prints the steps lane by lane; they are listed here in that
order.) The first lane sets CI's time. The grade's early sign-off took 486
s here against 344 s alone at the default core count; it ends well inside
the first lane. Before the lanes, the same empty environment stopped the
grade's synthesis at once, since FLOW_HOME was unset (clean clone of
ac4a57f); with two lanes (commit 6cb604c) CI passed in 1,222 s, the flow
steps waiting behind the benches. The runner was seen to fail: with a lane
whose middle step fails, it printed that step as FAIL, ran the rest, and
ended with "3 passed, 1 failed" and exit status 1.

Recorded run of commit f21b1e2, before the bench fix
----------------------------------------------------

``make signoff`` ran in the working tree at the content of commit f21b1e2,
whose RTL, constraints, flow, sign-off configuration and bench are those of
the release record: the layout of release 1.0 and its check against the
release's digests, the grade's layout (attempt 5 of runs/grade_1g1.rst),
``signoff run signoff/imr_1g1.toml --record``, the project's own checks on
the grade's layout, the memory test rows of release 1.1, the proof of the
routed netlist, the floorplan check and the grade's hand-off views. The
sign-off took 79 minutes beside other runs. Its verdict::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 748 s
  OPEN  bench        13 of 16 items passed, 1077 s
  PASS  equiv        6 of 6 items passed, 1109 s
  PASS  crossings    9 of 9 items passed, 1276 s
  PASS  lvs          7 of 7 items passed, 1660 s
  ERROR coverage     1 of 2 items passed, 1791 s
  PASS  slack        63 of 63 items passed, 2307 s
  OPEN  mutants      0 of 1 items passed, 2492 s
  OPEN  gatesim      18 of 24 items passed, 3132 s
  PASS  rtl          7 of 7 items passed, 3148 s
  PASS  macros       15 of 15 items passed, 3239 s
  PASS  routing      5 of 5 items passed, 3638 s
  PASS  drc          3 of 3 items passed, 3918 s
  PASS  sdc          30 of 30 items passed, 4706 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF FAIL imr_1g1 (not signed off): 23 passed; failed: coverage, power, ir; open: bench, mutants, gatesim

The frozen check passed: ports, pins, pin order and outline, and every
shape of M8, V8 and M9, equal those of release 1.0's routed layout. Setup
slack is +8.3 ps (scan_in[5] into a loader flop's scan input, func and mbist
at SS), hold slack +9.1 ps (a loader flop at FF), and every electrical item
passes. The notes of the run: one set of RC rules serves both corners; DRC
ran on 116 of 580 windows and left 122,762 markers in 15 rules that stock
blocks break too unjudged; 744 of 49,503 compare points of the RTL check
rest on 20,000 random cycles. runs/signoff.csv holds the run's figures.

The open and failed items have two causes:

* The three bench runs that call release_list fail on the bench's fault at
  any period but 1.0 ns (runs/grade_1g1.rst, The bench at the grade's
  period), on the RTL and on both netlists from every start (gatesim, 6 of
  24). Mutants need every run to pass with no mutant on and drew none, and
  coverage is taken only from passing runs. All four stand in tb/pending;
  coverage was added to it after this run.
* Power and IR drop could not run: the power workload named the run
  ``test=workload``, and the grade's runs carry the period first. The
  configuration now names ``period_ns=0.90625,test=workload``, and
  ``signoff run signoff/imr_1g1.toml --only power,ir --record`` then
  passed on the same layout and added power_mw to runs/signoff.csv::

    PASS  power        4 of 4 items passed, 1528 s
    PASS  ir           2 of 2 items passed, 1955 s
    drop/VDD  1.8809 % (at most 3), 13.2 mV at u_memories.u_tpl_sram.u_macro (77.026, 144.864)
    drop/VSS  2.3307 % (at most 3), 16.3 mV at u_memories.g_lb[14].u_sram.u_macro (184.94, 268.608)

  Power in the workload at TT is 167.5 mW: 128.9 mW in the macros at the
  grade's 2.2, 3.85 and 1.32 mW, 9.9 mW in the clock tree and 3.0 mW of
  leakage. The macros' power is an estimate and counted about twice, as in
  runs/power.rst, so power and drop are conservative.

Own checks of that run
~~~~~~~~~~~~~~~~~~~~~~

Every own check passed on the grade's layout, with the sign-off run's
parasitics::

  PASS vt mix: SLVT is 9.9% of the standard cells, at most 25%
  PASS macro margin: worst setup slack into or out of a macro 106.5 ps, at least 30 ps
  PASS clock tree at SS: both clocks reach every register and macro through a built tree
  PASS clock tree at FF: both clocks reach every register and macro through a built tree
  PASS cfg_clk to core_clk: 27 ends, worst hold slack 35.7 ps, 0 below 0   (FF)
  PASS core_clk to cfg_clk: 65 ends, worst hold slack 111.7 ps, 0 below 0  (FF)
  PASS scan chains: 16 chains, every scan flop on one, balanced within 5%, domains crossed through lockup latches
  PASS scan shift: 16 chains, every bit out as shifted in
  PASS netlist idle: 400 core cycles, no control output unknown after reset
  PASS netlist mbist: 2758 core cycles, memory test in 2565 cycles, every FAIL bit 0
  PASS mbist rows: 6 of 6 on build/1g1/flow/results/asap7/imr/base/6_final.v
  PASS mbist eco rows: 6 of 6 on build/1g1/flow/results/asap7/imr/base/6_final.v
  Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0
  floorplan check: all passed
  PASS handoff views: abstract, models, netlist, parasitics, constraints and layout agree with build/1g1/final.def

The clock tree at SS reads 361.8 to 398.9 ps at the core_clk registers
(skew 37.1 ps) and 378.7 to 405.0 ps at the macros. The chains hold 983 to
984 flops, chain 15 crosses to the cfg_clk flops and back through two
lockup latches, and chains 1, 5, 9 and 13 do not invert. Utilization is
61.7%. The equivalence line is the proof of the routed netlist, with its
scan chains and SLVT cells, against the grade's RTL (``make
grade-equiv-routed``). The twelve memory test rows of releases 1.0 and 1.1
ran on the routed netlist, each whole run in 2,565 cycles.

The project's netlist bench (tests/netlist_tb.sv) runs mbist_core_reset,
mbist_cfg_reset, mbist_during_cu and mbist_reenable on its own core clock
and passed them all on the grade's netlist. These are the cases whose runs
of the locked bench stand open.

Releases 1.0 and 1.1 beside that run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both were run on a clean clone in a build folder of its own, with an empty
HOME and ``SIGNOFF_MODE=--release``, one after the other.

``make signoff-1.0`` (clone of commit 25be2fd, whose release 1.0 inputs are
those of the landing) built release 1.0's layout, and its sign-off passed
every check that finished: lock, size, design, placement, structure,
crossings, equiv, grid, lvs, bench 16 of 16, coverage, electrical,
parasitics, slack and corners. The sign-off's main process was then killed
by the kernel for lack of memory, 36 minutes in, because the grade's
recorded sign-off had started beside it, so DRC, mutants, gate simulation,
the timing audits and the record check gave no verdict. Every own check
and the hand-off check passed after it (macro margin 223.3 ps, capture hold
+57.2 ps at FF, the six memory test rows, floorplan, hand-off views), all
with release 1.0's figures. The run was not repeated.

``make signoff-1.1`` (clone of commit f21b1e2, reusing that clone's release
1.0 layout, whose digest check passed) gave ``SIGNOFF PASS imr_eco: 29
passed`` with the frozen (12 of 12), goals and record (22 of 22) checks.
Its own checks were still running when the session's work had to land: the
Vt, macro margin (223.3 ps), clock tree and capture hold checks had passed,
and the scan, memory test rows, ECO and hand-off checks gave no result
here.

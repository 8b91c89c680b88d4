Release 1.1
===========

``make signoff SIGNOFF_MODE=--release`` ran on a clean checkout of commit
5f17cb8 with an empty HOME, in 54 minutes: synthesis and the layout of
release 1.0 to GDS, the check of that layout against release 1.0's digests,
the patches of eco/, the patched synthesis, the ECO stage, ``signoff run
signoff/imr_eco.toml --release``, the project's own checks on the ECO
layout, the ECO's change list, equivalence and memory test rows, the
floorplan check and the hand-off views. A release run records nothing, so
its figures were held to runs/signoff.csv, which the recorded run of commit
bc22e54 wrote; commit 5f17cb8 adds that file and changes nothing that the
build reads. The verdict::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       12 of 12 items passed, 321 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS imr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of the record check equals the recorded run's: setup +9.7 ps,
hold +9.0 ps, 87,262 cells after synthesis, cell area 14,992 um2, power
152.32 mW, 100,841 timed endpoints. The rebuilt layout of release 1.0 and
the ECO::

  PASS layout digest: the layout equals the one that eco/release_1.0.digest records
  changes found: 10 (10 listed)
  fill cells: 2 removed, 4 added, in the rows of the new cells
  nets with changed connections: 5; nets routed again: 3
  PASS eco diff: the ECO layout differs from its start only as the change list says, and no start cell moved
  Verdict: EQUIVALENT (exit 0) ... with registers free (not paired one to one), assuming inputs held at constants: scan_en=0, test_mode=0

The digest is that of the routed DEF byte for byte and of the GDS without
its time stamps, as the closure run of commit 3835221 wrote them. "Nets
routed again: 3" counts nets of the start layout; with the two new nets,
sign-off's frozen check counts 5. The own checks on the ECO layout::

  PASS vt mix: SLVT is 0.0% of the standard cells, at most 25%
  PASS macro margin: worst setup slack into or out of a macro 223.3 ps, at least 30 ps
  PASS clock tree at SS: both clocks reach every register and macro through a built tree
  PASS clock tree at FF: both clocks reach every register and macro through a built tree
  PASS cfg_clk to core_clk: 27 ends, worst hold slack 57.2 ps, 0 below 0
  PASS scan chains: 16 chains, every scan flop on one, balanced within 5%, domains crossed through lockup latches
  PASS scan shift: 16 chains, every bit out as shifted in
  PASS netlist idle: 400 core cycles, no control output unknown after reset
  PASS mbist rows: 6 of 6 on build/eco/flow/results/asap7/imr/base/6_final.v
  PASS mbist eco rows: 6 of 6 on .../build/eco/flow/results/asap7/imr/base/6_final.v
  floorplan check: all passed
  PASS handoff views: abstract, models, netlist, parasitics, constraints and layout agree with build/eco/final.def

The clock tree at SS reads 358.3 to 394.3 ps at the core_clk registers (skew
35.9 ps) and 380.8 to 411.4 ps at the macros, the scan chains hold 983 to
984 flops, and utilization is 62.2%, as in release 1.0.

Notes of the run, besides those of release 1.0 (runs/signoff_closure.rst):
one set of RC rules serves the slow and the fast corner; DRC ran on 116 of
the die's 580 windows and left 121,280 markers in 16 rules that stock blocks
break too unjudged; 750 of 49,504 compare points of the RTL-to-netlist check
rest on 20,000 random cycles. Nothing stands in signoff/pending.

The sign-off target of release 1.0
----------------------------------

``make signoff-1.0 SIGNOFF_MODE=--release`` then ran on the same build, on
the 1.0 layout that the release run had rebuilt, in 50 minutes::

  PASS  drc          3 of 3 items passed, 2018 s
  SIGNOFF PASS imr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every own check, the floorplan check and the check of release 1.0's
hand-off views passing. Its DRC left 121,274 markers in the same 16 rules
unjudged. ``make views-diff`` compared the two sets of views
(doc/integration.rst, Release 1.1).

Release run with the fixed bench patch (commit 5ea4d5c)
-------------------------------------------------------

After the fix of release_list in eco/mbist_stop_tb.patch (design review G5;
runs/grade_1g1.rst, The fix of release_list), ``make signoff-1.1
SIGNOFF_MODE=--release`` ran on a clean clone of commit 5ea4d5c, in a build
folder of its own, with an empty HOME and no other sign-off beside it, in
124 minutes. The patch changes the bench alone, so the patched RTL, the ECO
and the layout are release 1.1's. The run built release 1.0's layout to GDS,
applied the patches, synthesized the patched RTL, ran the ECO stage and
then::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        16 of 16 items passed, 557 s
  PASS  frozen       12 of 12 items passed, 649 s
  PASS  coverage     3 of 3 items passed, 2017 s
  PASS  slack        63 of 63 items passed, 2467 s
  PASS  power        4 of 4 items passed, 3064 s
  PASS  gatesim      24 of 24 items passed, 3774 s
  PASS  ir           2 of 2 items passed, 3816 s
  PASS  drc          3 of 3 items passed, 4732 s
  PASS  mutants      2 of 2 items passed, 4880 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS imr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

(the lines of the other 18 checks, all PASS, are left out here). Every
figure equals release 1.1's: setup +9.7 ps, hold +9.0 ps, power 152.32 mW,
drop 1.72% on VDD and 2.11% on VSS, 86,714 bench cycles, coverage 99.50% of
lines and 99.07% of branches, mutants 26 of 30 and 19 of 20 with the same
survivors; DRC left 121,280 markers in the 16 unjudged rules, and 750 of
49,504 compare points rest on random cycles, as before. The own checks::

  PASS vt mix: SLVT is 0.0% of the standard cells, at most 25%
  PASS macro margin: worst setup slack into or out of a macro 223.3 ps, at least 30 ps
  PASS clock tree at SS: both clocks reach every register and macro through a built tree
  PASS clock tree at FF: both clocks reach every register and macro through a built tree
  PASS cfg_clk to core_clk: 27 ends, worst hold slack 57.2 ps, 0 below 0    (FF)
  PASS core_clk to cfg_clk: 65 ends, worst hold slack 109.6 ps, 0 below 0   (FF)
  PASS scan chains: 16 chains, every scan flop on one, balanced within 5%, domains crossed through lockup latches
  PASS scan shift: 16 chains, every bit out as shifted in
  PASS netlist idle: 400 core cycles, no control output unknown after reset
  PASS mbist rows: 6 of 6 on build/eco/flow/results/asap7/imr/base/6_final.v
  PASS layout digest: the layout equals the one that eco/release_1.0.digest records
  PASS eco diff: the ECO layout differs from its start only as the change list says, and no start cell moved
  Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0
  PASS mbist eco rows: 6 of 6 on .../build/eco/flow/results/asap7/imr/base/6_final.v
  floorplan check: all passed
  PASS handoff views: abstract, models, netlist, parasitics, constraints and layout agree with build/eco/final.def

The make command ended with exit 0. Release 1.0's sign-off target was not
run after it in this session (see README, Closed and open).

Release 1.0
===========

``make signoff SIGNOFF_MODE=--release`` ran on a clean checkout of commit
4bb91b0, tagged v1.0: synthesis, the layout to GDS, ``signoff run
--release``, the project's own checks, the floorplan check and the hand-off
views. A release run records nothing, so its figures were held to those of
runs/signoff.csv, which the closure run of commit 3835221 wrote. The verdict::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS imr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The routed DEF is the same, byte for byte, as the closure run's, and every
figure of the sign-off report equals the closure run's but the simulator's
run time. The figures of the README and of runs/signoff_closure.rst
therefore stand for the release. The own checks passed on the release
layout::

  PASS vt mix: SLVT is 0.0% of the standard cells, at most 25%
  PASS macro margin: worst setup slack into or out of a macro 223.3 ps, at least 30 ps
  PASS clock tree at SS: both clocks reach every register and macro through a built tree
  PASS clock tree at FF: both clocks reach every register and macro through a built tree
  PASS cfg_clk to core_clk: 27 ends, worst hold slack 57.2 ps, 0 below 0
  PASS scan chains: 16 chains, every scan flop on one, balanced within 5%, domains crossed through lockup latches
  PASS scan shift: 16 chains, every bit out as shifted in
  PASS netlist idle: 400 core cycles, no control output unknown after reset
  PASS mbist rows: 6 of 6 on build/imr/flow/results/asap7/imr/base/6_final.v
  floorplan check: all passed
  PASS handoff views: abstract, models, netlist, parasitics, constraints and layout agree with build/imr/final.def

Nothing stands in signoff/pending. The notes of the run are those of the
closure run (runs/signoff_closure.rst): the macros are typical-only black
boxes, DRC samples 116 of 580 windows, and 749 of 49,504 compare points of
the RTL-to-netlist check rest on random cycles.

Release run on commit 7d8a6ea
-----------------------------

Release 1.0's bench has no patch, so the fix of release_list (design review
G5) leaves its inputs as they were. ``make signoff-1.0 SIGNOFF_MODE=--release``
ran whole on a clean clone of commit 7d8a6ea, beside the locked files, in a
build folder of its own, with an empty HOME and no other sign-off beside it,
in 98 minutes: synthesis, the layout to GDS, the sign-off, the project's own
checks, the floorplan check and the hand-off views. The verdict::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        16 of 16 items passed, 980 s
  PASS  coverage     3 of 3 items passed, 1100 s
  PASS  slack        63 of 63 items passed, 1675 s
  PASS  equiv        6 of 6 items passed, 1999 s
  PASS  power        4 of 4 items passed, 2565 s
  PASS  gatesim      24 of 24 items passed, 3284 s
  PASS  ir           2 of 2 items passed, 3647 s
  PASS  drc          3 of 3 items passed, 3732 s
  PASS  mutants      2 of 2 items passed, 4113 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS imr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of runs/signoff.csv: setup +9.7 ps, hold +9.0 ps,
power 152.32 mW, 87,073 cells after synthesis. The mutants left the same five
survivors (1, 11, 20, 21 and 90; runs/mutants.rst). ``make check-1.0-layout``
on the same build then found the routed DEF and the GDS, but for time
stamps, equal to the release's digests (eco/release_1.0.digest). The own
checks::

  PASS vt mix: SLVT is 0.0% of the standard cells, at most 25%
  PASS macro margin: worst setup slack into or out of a macro 223.3 ps, at least 30 ps
  PASS clock tree at SS: both clocks reach every register and macro through a built tree
  PASS clock tree at FF: both clocks reach every register and macro through a built tree
  PASS cfg_clk to core_clk: 27 ends, worst hold slack 168.1 ps, 0 below 0     (capture, SS)
  PASS core_clk to cfg_clk: 65 ends, worst hold slack 208.9 ps, 0 below 0     (capture, SS)
  PASS cfg_clk to core_clk: 27 ends, worst hold slack 57.2 ps, 0 below 0      (capture, FF)
  PASS core_clk to cfg_clk: 65 ends, worst hold slack 109.6 ps, 0 below 0     (capture, FF)
  PASS scan chains: 16 chains, every scan flop on one, balanced within 5%, domains crossed through lockup latches
  PASS scan shift: 16 chains, every bit out as shifted in
  PASS netlist idle: 400 core cycles, no control output unknown after reset
  PASS mbist rows: 6 of 6 on build/imr/flow/results/asap7/imr/base/6_final.v
  floorplan check: all passed
  PASS handoff views: abstract, models, netlist, parasitics, constraints and layout agree with build/imr/final.def

The corner labels in brackets are added here; the check prints the corner
on the line before each pair. The clock tree at SS: core_clk registers 358.3
to 394.3 ps (skew 35.9 ps), macros 23.2 ps after the registers on average;
cfg_clk 205.0 to 207.7 ps. The scan chains hold 983 to 984 flops. DRC ran on
116 of 580 windows and left 121,274 markers in the 16 rules that stock blocks
break too unjudged, as in the release run.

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

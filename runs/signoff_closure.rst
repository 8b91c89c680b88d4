Closure run
===========

``make signoff`` ran on a clean checkout of commit 3835221: synthesis, the
layout to GDS, the whole sign-off with ``--record``, the project's own checks,
the floorplan check and the hand-off views. Since the release run of commit
4c68815 (runs/signoff_release.rst) three things changed: two 2 um M9 straps
under each bump column with feed points on both (runs/ir_grid.rst), a hold
margin of 10 ps in the flow (runs/cells.rst), and the RTL gating of cfg_ack,
rec_ready, cand_ready and sort_valid by the synchronized resets (design
review R23 and R24). The layout is the same, bit for bit, as run r15, made
before from the same files.

The verdict::

  SIGNOFF PASS imr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had no locked files beside that checkout to compare, and
passes in CI and in the release run. Every own check passed, and the
hand-off check read every view back against the routed DEF::

  PASS mbist rows: 6 of 6 on build/imr/flow/results/asap7/imr/base/6_final.v
  PASS handoff views: abstract, models, netlist, parasitics, constraints and layout agree with build/imr/final.def

=============================================  ====================  ====================
figure                                         release (4c68815)     closure (3835221)
=============================================  ====================  ====================
setup slack, func and mbist at SS              +28.0 ps              +9.7 ps
hold slack, worst (FF)                         +13.1 ps              +9.0 ps
setup slack, shift at SS                       +208.8 ps             +162.4 ps
static drop VDD, VSS                           1.70%, 2.12%          1.72%, 2.11%
power at TT (estimate)                         151.7 mW              152.3 mW
cells after synthesis                          87,479                87,073
placed standard cells                          105,651               102,914
utilization                                    62.5%                 62.2%
core_clk skew at the registers, SS             39.9 ps               35.9 ps
worst macro setup slack, func SS               139.7 ps              223.3 ps
capture hold between the trees, FF             +47.8 ps              +57.2 ps
line and branch coverage                       99.50%, 99.07%        99.50%, 99.07%
mutants, all and control                       26 of 30, 18 of 20    26 of 30, 19 of 20
=============================================  ====================  ====================

The setup slack fell from +28.0 to +9.7 ps between the two layouts, which
differ in the grid, the hold margin and the synthesized netlist. The worst
path (u_flatpred, p3_scaled[29] to flat_planar[15]) has a capture clock
49 ps earlier than its launch clock, and the flow's own extraction put it at
-3.7 ps. Both slacks are positive in every mode and corner, and both are
thin. The worst hold path is a scan shift link at FF
(u_flatpred.next_far_left[8] to current_far_left[1], SI).

Notes of the run that bear on the hand-off:

- rtl: the RTL-to-netlist comparison is not a full proof. 749 of 49,504
  compare points (lane registers such as g_lane[0].u_lane.s1_base) rest on
  20,000 random cycles.
- drc: the deck ran on 116 of the die's 580 windows, and the macros are
  black boxes taken as their LEF pins, in DRC and in LVS.
- power, ir and slack: the macros have typical-only views, so macro paths,
  power and the drop are estimates, and power and the drop are conservative
  (runs/power.rst).
- crossings: mode shift was not searched, and the reset crossings in shift
  are listed with a reason, not verified.

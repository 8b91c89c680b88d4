Placement at the derived outline, with timing repair
====================================================

This run placed the whole RTL in the outline that the plan's rule gives the
first full netlist, 194.4 x 291.6 um, after two changes: the loader's
compares against the writer's position come from flops, and placement ends
with the flow's timing repair on the legal placement. It was made with
``make synth place placed-report picture`` on the tree of commit d6967c5,
LANES = 4.

Synthesis gave 88,826 cells (18,544 LVT, 70,260 RVT, no SLVT), 15,496 of them
flops, 4 clock gates and 22 macros. Placed timing is at SS in functional mode
(constraints/imr_func.sdc) with ideal clocks and placement parasitics.

Before and after
----------------

=============================  ====================  ======================
figure                         first placement       this run
=============================  ====================  ======================
outline                        176 x 264 um          194.4 x 291.6 um
worst setup slack, func, SS    -282 ps (no repair)   +2.4 ps
total negative slack           -94.7 ns              0
worst hold slack, SS           +1.2 ps               +4.1 ps
M6 use, store columns 1 and 2  58% / 56%             46% / 46%
M6 use, line-buffer columns    31% / 30% / 1%        32% / 32% / 0%
global route overflow          7.6% of the die       310 tracks, 2.2% of the die above capacity
=============================  ====================  ======================

Report lines::

  worst slack max 2.37
  tns max 0.00
  worst slack min 4.14
  column     span_um           crossing   tracks   straps    use
  86.72        38.88-291.36        1690     3945      276  46.1%
  103.46       38.88-291.36        1700     3945      276  46.3%
  132.19       81.00-291.48         979     3288      228  32.0%
  148.93       81.00-291.48         978     3288      228  32.0%
  177.66       81.00-291.48           0     3288      228   0.0%
  [INFO GRT-9011] Tightest area (8.0, 42.2) (10.3, 44.5) um: 110% of what
  detailed routing can fill; 2.2% of the die is above 100%.

Cause and fix
-------------

Without repair the worst path ran from the loader's CU position (y4_q)
through the CTU and line-buffer compares, the loader's ld_ready and the
sequencer's decision to start, into head_state (-143 ps). The compares now
come from flops; the CU's wait already took a flopped flag check, so its
latency did not move (latency16 229 cycles). The remaining misses were
high-fanout nets from single flops: the flat predictor's planar outputs
into the four lanes (-113 ps), a lane's stage-5 valid into its Hadamard
accumulators (-97 ps), and the flat predictor's divider stage. The flow's
repair after legal placement sizes and buffers these and closes them.

The congestion map (place_194x292_congestion.png) puts the remaining
overflow at the store columns' pin edges and in the south-west corner of
the logic region. The layout is in place_194x292.png.

Not done in this run: clock tree, detailed routing, hold at FF, slack
with extracted parasitics. The scan chains are stitched (16 chains of 968
to 969 flops, one lockup latch), and make ci-flow, the early sign-off of
this DEF and the equivalence of its netlist to the RTL passed.

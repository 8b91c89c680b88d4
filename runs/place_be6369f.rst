Placement and CI of commit be6369f
==================================

This run is ``bash .ci/run`` on a clean clone of commit be6369f, with an
empty HOME, followed by ``make placed-report picture`` in the same clone. It
includes the floorplan changes of the first route (the line buffer's macros
moved onto their M4 tracks, back-to-back columns one M4 spacing apart) and
the flat predictor's and lanes' shorter paths.

CI, 22.5 minutes in all::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 7 s
  PASS  bench        16 of 16 items passed, 54 s
  PASS  mutants      2 of 2 items passed, 724 s
  CI step ci-function: PASS
  CI step ci-flow: PASS
  CI step place: PASS
  CI step ci-early: PASS
  CI step equiv-placed: PASS
  5 passed, 0 failed

Four mutants of the 30 drawn over all modules survive (26 caught, 85%
needed) and two of the 20 in control logic (18 caught, 70% needed). The
survivors: an idle line-buffer macro's chip enable stuck at 1, a lane's
clock-gate enable stuck at 1, the writer's copy-end phase stuck, and the
writer's line-buffer write in a cycle that the loader owns, which the
protocol never produces; in control logic, a constant bit of the sorter's
entry loop and the writer's copy read issue.

Synthesis: 87,193 cells (15,465 LVT, 71,706 RVT, no SLVT), 15,732 flops,
31,494 um2 with the macros.

Placed timing at SS in functional mode, ideal clocks, placement parasitics::

  worst slack max -30.05
  tns max -193.15
  worst slack min 1.86
  column     span_um           crossing   tracks   straps    use
  86.62        38.88-291.36        1853     3945      276  50.5%
  103.41       38.88-291.36        1783     3945      276  48.6%
  132.14       80.98-291.46         957     3288      228  31.3%
  148.93       80.98-291.46         940     3288      228  30.7%
  177.66       80.98-291.46           0     3288      228   0.0%
  [INFO GRT-9011] Tightest area (51.3, 41.0) (53.6, 43.3) um: 108% of what
  detailed routing can fill; 1.2% of the die is above 100%.

===========================  =================  ===================
figure                       place_194x292      this run
===========================  =================  ===================
worst setup slack, func, SS  +2.4 ps            -30.1 ps
total negative slack         0                  -0.19 ns
worst hold slack, SS         +4.1 ps            +1.9 ps
M6 use, store columns        46% / 46%          51% / 49%
die above routing capacity   2.2%               1.2%
===========================  =================  ===================

The same flow on the tree before the flat predictor's change, with the new
floorplan, gave -62.7 ps and -3.1 ns, mostly in the flat predictor's DC sum
and planar division stages. The DC sum now has one stage more (dc_ready a
cycle later, the 16x16 latency unchanged at 229 cycles), and the remaining
misses are the planar stages (flat_planar, p3_scaled) and the DC numerator,
within 30 ps. Runs of the same flow differ by a few tens of ps, so the
+2.4 ps of place_194x292 and this run's -30.1 ps are within that spread.

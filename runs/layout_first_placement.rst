First placement of the full netlist
===================================

The netlist came from tools/synth.tcl on the whole RTL of the working tree
(LANES = 4): 90,926 cells, 15,326 of them registers, 12,480 um2 of cells and
19,195 um2 of macros. It was placed in the outline of the plan's estimate,
176 x 264 um, with ``make ci-flow place placed-report``. Placed timing is at
SS in functional mode (constraints/imr_func.sdc) with ideal clocks and
placement parasitics, before any setup repair. M6 use counts the global
router's M6 segments that cross the middle of each macro column, one a gcell
row, against the column's M6 tracks less those under the supply straps.

The legalizer emptied the channels
----------------------------------

In the first run the channels between the columns held about 3,500 cells
each after global placement and none after detailed placement. The
legalizer takes a blockage with a density cap as closed, so it moved the
collars, the store merge and the bank decode out of the channels, away from
the macro pins. Their wires then crossed the store columns on M6. The caps
now steer global placement only and are removed before detailed placement
(flow/detail_place.tcl). A cap of 20% on the pocket south of the line-buffer
columns was also tried, to keep logic from crossing the store columns, and
was dropped: at this outline the logic region cannot take the pocket's cells.

==================================  ============  ============  ==============  ===============
figure                              caps kept     pocket cap    caps removed    194.4 x 291.6
==================================  ============  ============  ==============  ===============
placed utilization                  75.2%         75.3%         75.2%           61.4%
worst setup slack (ps)              -686          -2,044        -282            -209
total negative slack (ns)           -150.9        -269.3        -94.7           -25.0
worst hold slack (ps)               2.5           6.6           1.2             -1.7
M6 use over columns 1 and 2         92% / 87%     112% / 89%    58% / 56%       49% / 47%
die above routing capacity          32.6%         41.2%         7.6%            2.8%
==================================  ============  ============  ==============  ===============

The third column is the flow as committed. The last column is the same
netlist and flow in the outline that the plan's rule gives this netlist,
(12,480 + 19,195) / 0.56 = 56,563 um2 at 1 : 1.5, on the row and site grid.

Timing
------

The worst placed paths run inside the loader, from left_last_q[3] to the
left reference array (left_q[42][1], -282 ps), through weak AND and AO cells
on nets of 12 to 22 fF. The flow's own repair step after placement
(do-3_6_place_repair_timing, not part of ``make place``) brings the worst
functional slack to -5.4 ps and the total to -8.3 ps. Its worst paths are
u_flatpred.p2_above_pick[27] to p3_scaled[50] and lane 0's s3_fraction[2] to
s4_pred_n[39]. Scan shift paths are timed at 1 ns in the flow's constraints,
so SE pins of scan flops are among the repaired endpoints.

First global route
------------------

M6 over the band, flow as committed::

  column     span_um           crossing   tracks   straps    use
  68.31        11.34-263.82        2139     3945      276  58.3%
  85.05        11.34-263.82        2041     3945      276  55.6%
  113.78       53.46-263.94         944     3288      228  30.8%
  130.52       53.46-263.94         907     3288      228  29.6%
  159.25       53.46-263.94          22     3288      228   0.7%

Congestion by layer::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M2              604935        191485           31.65%             3 /  0 / 648
  M3              945686        534165           56.48%             0 /  2 / 265
  M4              704769        302252           42.89%             3 /  0 / 684
  M5             1150187        445073           38.70%             0 /  1 / 213
  M6              789805        387446           49.06%             3 /  0 / 4472
  M7              747069        322992           43.23%             0 /  1 / 278
  Total          4942451       2183413           44.18%             9 /  4 / 6560
  [INFO GRT-9011] Tightest area (68.4, 14.8) (70.7, 17.1) um: 118% of what detailed routing can fill; 7.6% of the die is above 100%.

The crossing traffic stays under the 70% of design review R6, but the
overflow map (layout_first_route_congestion.png, gcells over capacity in
yellow to red) shows that almost all of it lies over the southern half of
the store columns. The cells in the pocket under the line-buffer columns
(about 17,000 in the first run, mostly loader and flat-predictor logic) talk
to the logic region across them. layout_placed.png shows the placed design.

========  =========  ========  ========  =========  ========  ====  ==========  =========
run       stage      WNS (ps)  TNS (ns)  hold (ps)  overflow  DRC   area (um2)  instances
========  =========  ========  ========  =========  ========  ====  ==========  =========
place     placement  -282      -94.7     1.2        7.6%      n/a   34,449      111,263
========  =========  ========  ========  =========  ========  ====  ==========  =========

Failed or not checked
---------------------

The floorplan check fails on utilization (75.2% against at most 70%), because
the netlist is 1.8 times the estimate that set the outline. The outline is to
be re-derived at RTL freeze; at 194.4 x 291.6 um every other figure above
improves and the check's utilization item passes. Nothing was routed in
detail, and no clock tree was built. The RTL was the working tree's, with
several units not yet committed.

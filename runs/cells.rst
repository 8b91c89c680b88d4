Where the cells went
====================

Synthesis of the frozen RTL gives 87,164 standard cells, and the routed
release layout of commit 4c68815 held 105,651. The breakdown below compares
each instance of the routed DEF with the synthesized netlist: a cell whose
name is in the netlist was kept from synthesis (resized or not), and every
other cell is named by the step of the flow that added it. Fill, decap and
tap cells and the 22 macros are left out.

===============================================  =======  =======
purpose                                          release  r14
===============================================  =======  =======
kept from synthesis                              84,169   84,251
buffers of timing-driven global placement        9,978    9,975
hold buffers                                     7,297    3,974
logic rebuilt by setup repair                    2,842    2,627
clock tree buffers                               481      481
leaf buffers of the macro clock pins             23       23
port buffers                                     595      596
load splitting                                   192      198
tie cells                                        73       73
scan lockup latch                                1        1
total                                            105,651  102,199
===============================================  =======  =======

The hold buffers were the part that a setting decided. Traced to the pins
that they feed, they split as follows:

========================================  =======  =====
sink of the hold buffer                   release  r14
========================================  =======  =====
scan input (SI) of the next flop          5,074    1,856
data input of a flop                      876      832
macro input                               490      348
other logic                               857      938
========================================  =======  =====

Cause
-----

Scan shift paths run from one flop's QN straight to its neighbour's SI, and
at FF in shift mode they had 10 to 20 ps of hold slack before repair. Every
hold check already carries the specification's 10 ps of hold uncertainty,
and the flow repaired to a further margin of 20 ps (HOLD_SLACK_MARGIN), so
about a third of the chain links got a BUFx2 (about 16 ps at FF). The
release's sign-off hold was +13.1 ps, 6.9 ps below the flow's margin, so a
margin of 10 ps covers the difference between the flow's extraction and
sign-off's. A sample path of the release (FF, shift, sign-off parasitics)::

  41.0  216.6 v u_flatpred.next_a_shift[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  17.2  233.8 v hold23703/Y (BUFx2_ASAP7_75t_R)
   0.0  233.9 v u_flatpred.current_a_shift[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
  10.0  216.3   clock uncertainty
 -21.5  194.8   clock reconvergence pessimism
  10.0  204.8   library hold time
         29.1   slack (MET)

Run r14 is the release netlist through the whole flow with the margin at 10
ps (and the paired M9 straps of runs/ir_grid.rst). It halved the hold
buffers and took 3,452 cells off the layout. The flow's routed hold slack is
+9.98 ps in every mode, and setup +8.99 ps in func. Sign-off gave r14 a
worst hold slack of +9.3 ps (func at FF, on a scan input) against +13.1 ps
in the release, and a worst setup slack of +24.0 ps (``signoff run --only
ir,drc,slack``).

The closure layout of commit 3835221, with the reset fixes of the RTL, the
same flow and the same margin, has 102,914 cells: 85,622 kept from synthesis
(87,073 synthesized), 10,957 placement buffers, 4,013 hold buffers (2,144 on
scan inputs, 719 on flop data inputs, 434 on macro inputs and 716 on other
logic), 807 cells of rebuilt logic and 703 clock tree buffers.

The largest share is the buffering of timing-driven global placement: 10,386
buffers on 4,776 nets after global placement, of which 1,113 form the tree
of scan_en (15,732 scan-enable pins) and 79 that of mbist_en. On the other
nets the placement's repair added one to three buffers to a net for slew
and slack, and later repair removed about 400 of them. The clock tree itself
(504 cells) is small, and the macros' clock pins cost 348 hold buffers on
their inputs. Neither was changed.

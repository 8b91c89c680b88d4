First route of the full netlist
===============================

The netlist of the first full synthesis (LANES = 4) was taken from the
floorplan to a GDS in the outline of 194.4 x 291.6 um with
``make BUILD=build/route2 NUM_CORES=8 gds``, after the two floorplan faults
below were fixed. The clock tree step, global and detailed routing, fill, the
final report and the GDS merge are new targets of the Makefile (``cts``,
``route``, ``gds``). The whole run took about five minutes. Detailed routing
took 21 s and ended with no violation. Timing below is the functional mode at
SS (constraints/imr_func.sdc) unless stated, with hold the worse of SS and FF.

Pins without access
-------------------

An earlier attempt with the stock flow stopped in global routing because 1,251
pins of 9 line-buffer macros had no access point (DRT-0073). The macro pins
lie on the M4 track pitch of 0.048 um from the macro's own origin, and the
columns stood on the row grid of 0.27 um, so only macros whose origin fell on
a multiple of 0.048 um could be reached. Each macro is now moved down by less
than one track pitch until its pins lie on the M4 tracks. The router's pin
access step then found an access point for every pin.

Back-to-back columns
--------------------

The first full route left 8 spacing markers on M4, each along the whole shared
edge of a back-to-back pair of columns, and the router's checker listed 2,422
more of the same kind. The two columns of a pair stood 0.02 um apart after
snapping to the sites, while the macros' M4 obstructions cover their whole
outline and M4 needs 0.024 um. The pairs now stand at least the M4 spacing
apart (0.074 um after snapping), and the checker finds no violation on the
routed database.

Clock tree
----------

The SRAM clock pins are taken off core_clk before the tree is built and are
joined afterwards to the leaf net of the nearest register on an ungated
branch (flow/cts_setup.tcl, flow/cts_repair.tcl). Most macros landed within
8 um of that register. Four (g_lb[4], g_lb[9], g_lb[14], g_store[5]) landed
21 to 40 um from it. The hook then reads the layout constraints again,
so that the port budgets count from the built tree, and repairs timing.

The tree has 633 buffers on core_clk (15,348 registers and 23 macro pins) and
8 on cfg_clk (153 registers). ``make check-clock-tree`` on the final DEF with
its SPEF, at SS::

  clock    sinks      count   min ps   max ps  mean ps  skew ps
  core_clk registers  15348    349.1    443.4    363.8     94.3
  core_clk macros        23    382.9    454.6    409.0     71.7
  core_clk all        15371    349.1    454.6    363.9    105.5
  core_clk macros clocked 45.2 ps after the registers on average
  cfg_clk  registers    153    192.3    194.4    193.5      2.0
  PASS clock tree at SS: both clocks reach every register and macro through a built tree

and at FF::

  core_clk registers  15348    188.6    236.7    200.7     48.2
  core_clk macros        23    212.0    246.6    223.5     34.7
  core_clk macros clocked 22.8 ps after the registers on average
  cfg_clk  registers    153    103.8    106.3    105.3      2.5
  PASS clock tree at FF: both clocks reach every register and macro through a built tree

The hold repair after the tree added 6,912 buffers, and 1,175 more after
global routing. The stock tree step of the earlier attempt, with the macros
on a tree of their own and the ports timed against ideal clocks, added 12,729.

Global route
------------

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M2              887638        194010           21.86%             1 /  0 /  5
  M3             1304973        536846           41.14%             0 /  1 / 13
  M4              970471        338252           34.85%             2 /  0 / 41
  M5             1403156        400720           28.56%             0 /  1 /  4
  M6              964239        393931           40.85%             2 /  0 / 126
  M7              908455        286383           31.52%             0 /  1 / 19
  Total          6438932       2150142           33.39%             5 /  3 / 208

The tightest gcell is at (12.5, 49.0) um, 108% of what detailed routing can
fill, and 1.5% of the die is above 100%. The detailed router cleared all of
it: 1,241,136 um of wire and 1,315,063 vias on M2 to M7.

Results
-------

=====================  =========  =========  ======  =========  ===========  =====  ==========  =======
stage                  WNS (ps)   TNS (ns)   ends    hold (ps)  overflow     DRC    area (um2)  cells
=====================  =========  =========  ======  =========  ===========  =====  ==========  =======
placement              -62.7      n/a        n/a     n/a        n/a          n/a    33,967      103,212
clock tree             -94.0      -11.78     352     +2.8       n/a          n/a    34,383      107,613
global route           -62.0      -5.35      254     +8.7       208 tracks   n/a    34,581      108,909
final                  -38.4      -2.08      133     +8.2       n/a          0      34,581      108,909
final, mbist mode      -720.9     -258.7     1,505   +8.2       n/a          0      34,581      108,909
final, shift mode      +91.5      0          0       -90.7      n/a          0      34,581      108,909
=====================  =========  =========  ======  =========  ===========  =====  ==========  =======

Placement slack is the flow's own, with ideal clocks and the layout
constraints. The clock tree and global route rows use placement estimates on
the saved databases, the final rows extracted parasitics. Area counts the
standard cells without taps and fill, and the macros.

Sign-off's slack and electrical groups on the same layout agree with the
last rows, somewhat better on setup, and add 20 pins whose slew exceeds the
Liberty limit by up to 14 ps at SS::

  fail setup/func/SS: -0.025364 ns (at least 0), g_lane[1].u_lane.coef[15][0]$_DFF_P_/QN to g_lane[1].u_lane.s7_sum[14]$_DFF_P_/D; 83 of 32898 endpoints miss, by 0.8683 ns in all
  fail setup/mbist/SS: -0.68024 ns (at least 0), u_memories.u_mbist.element[2]$_SDFFE_PP0P_/QN to u_memories.g_lb[9].u_sram.u_macro/wd_in[33]; 1271 of 33013 endpoints miss, by 226 ns in all
  fail hold/shift/SS: -0.075748 ns (at least 0), u_regs.copy_enable$_SDFFE_PP0P_/QN to u_regs.core_enable$_SDFFE_PP0P_/D; 25 of 32896 endpoints miss, by 1.444 ns in all
  fail hold/shift/FF: -0.057443 ns (at least 0), u_regs.copy_enable$_SDFFE_PP0P_/QN to u_regs.core_enable$_SDFFE_PP0P_/D; 25 of 32896 endpoints miss, by 1.235 ns in all
  fail slew/func/SS: 20 pins over; worst _136028_/A1 0.334 ns (at most 0.32), _136028_/B1 0.334 ns (at most 0.32)
  FAIL  electrical   16 of 19 items passed, 817 s
  FAIL  slack        57 of 63 items passed, 818 s

Failed or not checked
---------------------

Functional setup misses by 38 ps on 133 ends, mostly the lanes' s7_sum and
the flat predictor's p3_scaled and flat_planar. The flow's repairs make little
headway, because the layout constraints leave scan_en free and so time
scan_en to every SE pin at 1 ns. Those paths (-223 ps after the tree) are the
worst ends of each repair, and the repair after global routing left its worst
end where it was. They exist in no sign-off mode.

Memory test mode misses by 721 ps, from the March controller's write data
(u_memories.u_mbist.element) to the macros' wd_in pins. The layout
constraints hold mbist_en at 0, so no repair step sees these paths.

Scan shift misses hold by up to 91 ps at 26 ends, core_clk registers of
u_regs (and scan_out[15]) whose data come from cfg_clk registers. In shift
both ports carry the same tester clock, but the cfg_clk tree is about 200 ps
shorter than the core_clk tree (167 against 363 ps at SS on the worst path).
The layout constraints treat the two clocks as asynchronous, so no repair step
sees these paths either.

The flow's final report gives a worst static drop of 68 mV on VDD with its
own sources, and finds 5 macro supply pins with metal that no wire reaches.
``make check-floorplan`` passed on the new floorplan, and sign-off's layout
groups passed on the routed layout (antenna does not apply to the kit)::

  PASS  placement    4 of 4 items passed, 55 s
  PASS  grid         7 of 7 items passed, 107 s
  PASS  macros       15 of 15 items passed, 134 s
  PASS  routing      5 of 5 items passed, 713 s

The final netlist was proved equal to the RTL by the equivalence job
(``tclsh tools/equiv.tcl``, scan_en and test_mode held at 0). Power, drop,
DRC and LVS were not run.

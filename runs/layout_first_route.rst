First route of the full netlist
===============================

The netlist of the first full synthesis (LANES = 4) was taken from the
floorplan to a GDS in the outline of 194.4 x 291.6 um with
``make BUILD=build/route6 NUM_CORES=8 gds``, after the two floorplan faults
below were fixed. The clock tree step, global and detailed routing, fill, the
final report and the GDS merge are new targets of the Makefile (``cts``,
``route``, ``gds``). The whole run took about five minutes. Detailed routing
took 21 s and ended with no violation. The GDS holds empty stubs for the
macros (GDS_ALLOW_EMPTY). Timing below is the functional mode at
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

The SRAM clock pins are taken off core_clk before the tree is built
(flow/cts_setup.tcl). Afterwards each pin gets a leaf buffer of its own, a
copy of the leaf driver of the nearest register on an ungated branch, on the
same parent net (flow/cts_repair.tcl). The hook then reads the layout
constraints again, so that the port budgets count from the built tree, and
repairs timing.

In the first version the macro pins were joined straight to that register's
leaf net. Four corner macros (g_lb[4], g_lb[9], g_lb[14], g_store[5]) stand 21
to 40 um from the nearest such register, so their leaves carried a long wire
and a macro pin, and sign-off's clock check failed on the leaves' registers::

  fail slew/func/TT: 136.33 ps (at most 60), u_memories.g_lb[14].u_collar.read_copy[47]$_DFF_P_/CLK; 231 of 15501 pins over

With the leaf buffers, ``make check-clock-tree`` on the final DEF with its
SPEF gives at SS::

  clock    sinks      count   min ps   max ps  mean ps  skew ps
  core_clk registers  15348    350.7    380.2    364.9     29.5
  core_clk macros        23    369.4    394.0    385.4     24.5
  core_clk all        15371    350.7    394.0    365.0     43.3
  core_clk macros clocked 20.5 ps after the registers on average
  cfg_clk  registers    153    190.8    192.7    191.9      1.9
  PASS clock tree at SS: both clocks reach every register and macro through a built tree

====================================  ==============  ==============
figure, final layout                  leaf net        leaf buffer
====================================  ==============  ==============
register clock pins, SS min-max (ps)  349.1-443.4     350.7-380.2
macros after registers, SS (ps)       45.2            20.5
clock pins over 60 ps, SS             395             2 (macros)
worst clock slew, SS (ps)             207             66
hold buffers (tree, global route)     6,912 + 1,175   6,096 + 898
====================================  ==============  ==============

The tree has 633 buffers on core_clk (15,348 registers) and 8 on cfg_clk
(153 registers). The stock tree step of the earlier attempt, with the macros
on a tree of their own and the ports timed against ideal clocks, added 12,729
hold buffers.

Global route
------------

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M2              887595        198212           22.33%             1 /  0 /  9
  M3             1304973        536249           41.09%             0 /  2 / 33
  M4              970471        330146           34.02%             2 /  0 / 71
  M5             1403156        395355           28.18%             0 /  1 /  6
  M6              964239        396243           41.09%             1 /  0 / 127
  M7              908455        292909           32.24%             0 /  2 / 24
  Total          6438889       2149114           33.38%             4 /  5 / 270

The tightest gcell is at (67.3, 144.8) um, 108% of what detailed routing can
fill, and 1.5% of the die is above 100%. The detailed router cleared all of
it in 20 s: 1,241,242 um of wire and 1,310,613 vias on M2 to M7.

Results
-------

=====================  =========  =========  ======  =========  ===========  =====  ==========  =======
stage                  WNS (ps)   TNS (ns)   ends    hold (ps)  overflow     DRC    area (um2)  cells
=====================  =========  =========  ======  =========  ===========  =====  ==========  =======
placement              -62.7      n/a        n/a     n/a        n/a          n/a    33,967      103,212
clock tree             -118.3     -17.88     371     -2.4       n/a          n/a    34,312      106,705
global route           -69.6      -8.71      304     +9.6       270 tracks   n/a    34,468      107,935
final                  -49.0      -3.77      187     +9.6       n/a          0      34,468      107,935
final, mbist mode      -693.0     -264.1     1,594   +9.6       n/a          0      34,468      107,935
final, shift mode      +142.7     0          0       -94.6      n/a          0      34,468      107,935
=====================  =========  =========  ======  =========  ===========  =====  ==========  =======

Placement slack is the flow's own, with ideal clocks and the layout
constraints. The clock tree and global route rows use placement estimates on
the saved databases, the final rows extracted parasitics. Area counts the
standard cells without taps and fill, and the macros.

The same flow with the macros on the leaf nets ended at -38.4 ps (-2.08 ns,
133 ends), and one run with SLEW_MARGIN = 10, not kept, at -11.8 ps (-0.14 ns,
28 ends). Small changes upstream move the final slack by tens of ps, so a
single run says little about a setting.

Sign-off's slack and electrical groups on this layout agree with the flow's
figures, somewhat better on functional setup, and add 20 pins whose slew
exceeds the Liberty limit at SS, all on the same few nets in every run so far
(up to 0.334 ns with the macros on the leaf nets)::

  fail slew/func/SS: 20 pins over; worst _136028_/A1 0.4012 ns (at most 0.32), _136028_/B1 0.4012 ns (at most 0.32)
  fail setup/func/SS: -0.037739 ns (at least 0), g_lane[3].u_lane.s1_base[1]$_DFF_P_/QN to g_lane[3].u_lane.s2_index[23]$_DFF_P_/D; 136 of 32898 endpoints miss, by 1.991 ns in all
  fail setup/mbist/SS: -0.64753 ns (at least 0), u_memories.u_mbist.element[2]$_SDFFE_PP0P_/QN to u_memories.g_lb[9].u_sram.u_macro/wd_in[22]; 1374 of 33013 endpoints miss, by 226 ns in all
  fail hold/shift/SS: -0.089869 ns (at least 0), u_regs.status_ack$_SDFFE_PP0P_/QN to u_regs.u_status_ack_sync.meta$_SDFF_PP0_/D; 25 of 32896 endpoints miss, by 1.57 ns in all
  fail hold/shift/FF: -0.065526 ns (at least 0), u_regs.status_ack$_SDFFE_PP0P_/QN to u_regs.u_status_ack_sync.meta$_SDFF_PP0_/D; 25 of 32896 endpoints miss, by 1.319 ns in all
  FAIL  electrical   16 of 19 items passed, 865 s
  FAIL  slack        57 of 63 items passed, 868 s
  PASS  routing      5 of 5 items passed, 998 s
  PASS  clocks       24 of 24 items passed, 2086 s

Failed or not checked
---------------------

Functional setup misses by 49 ps on 187 ends, mostly the lanes' s7_sum and
s2_index and the flat predictor's p3_scaled and flat_planar. The netlist
predates the RTL's later shortening of these paths. The flow's repairs make little
headway, because the layout constraints leave scan_en free and so time
scan_en to every SE pin at 1 ns. Those paths (-220 ps after the tree, -231 ps
at global route) are the worst ends of each repair, and the repair after
global routing left its worst end where it was. They exist in no sign-off
mode.

Memory test mode misses by 693 ps, from the March controller's write data
(u_memories.u_mbist.element) to the macros' wd_in pins. The layout
constraints hold mbist_en at 0, so no repair step sees these paths.

Scan shift misses hold by up to 95 ps at 26 ends, core_clk registers of
u_regs whose data come from cfg_clk registers. In shift
both ports carry the same tester clock, but the cfg_clk tree is about 170 ps
shorter than the core_clk tree (192 against 365 ps mean at SS). The layout
constraints treat the two clocks as asynchronous, so no repair step sees these
paths either.

The flow's final report gives a worst static drop of 68 mV on VDD with its
own sources, and finds 5 macro supply pins with metal that no wire reaches.
``make check-floorplan`` passed on the new floorplan. Sign-off's placement,
grid, macros and routing groups passed on the first version of the routed
layout, with the macros on the leaf nets, and routing passed again on this
one (antenna does not apply to the kit)::

  PASS  placement    4 of 4 items passed, 55 s
  PASS  grid         7 of 7 items passed, 107 s
  PASS  macros       15 of 15 items passed, 134 s
  PASS  routing      5 of 5 items passed, 713 s

That version's final netlist was proved equal to the RTL by the equivalence
job (``tclsh tools/equiv.tcl``, scan_en and test_mode held at 0) in about a
minute. On this layout's netlist the same job was still searching after 25
minutes and was stopped, so its equivalence is unproven. Power, drop, DRC and
LVS were not run.

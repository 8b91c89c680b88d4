Static drop and the supply grid
===============================

The first whole sign-off run (r8, runs/signoff_r8.rst) failed the static drop
on both rails, with sign-off's supply bumps as the sources
(doc/specification.rst, Power grid) and the power of its workload run
(151.6 mW, of which 52.2 mW are the macros' estimates)::

  FAIL  ir           0 of 2 items passed, 1887 s
        fail drop/VDD: 3.834 % (at most 3), 26.8 mV at u_memories.u_tpl_sram.u_macro (77.026, 144.864)
        fail drop/VSS: 3.4816 % (at most 3), 24.4 mV at u_memories.u_tpl_sram.u_macro (77.026, 144.864)

Only the template RAM's node was above 14 mV. The macro is 8.36 um wide and
its supply pins are M4 stripes across that width, so a single M5 strap of the
core grid (5.4 um pitch, one VDD and one VSS strap a pitch) crossed it: 18 V4
cuts on VDD, and the macro's whole current ran along 0.12 um of M5 to the
three M6 crossings over it. Every SRAM column showed the same effect, smaller,
with three straps a macro.

Each run below is the same netlist through the whole flow with only the grid
changed, then ``signoff run --only ir``.

======  =====================================================  =====================  =====================
run     grid                                                   VDD (worst node)       VSS (worst node)
======  =====================================================  =====================  =====================
r8      core grid only (M5 5.4, M8 1.6 at 10.8, M9 4 um)       3.83% template RAM     3.48% template RAM
r9      r8, with M5 at 1.08 um over the template RAM           2.11% template RAM     3.34% east SRAM g_lb[14]
r10     r9, with M5 at 2.16 um over every SRAM                 2.09% template RAM     2.96% east SRAM g_lb[14]
r11     r10, with M8 at 5.4 um pitch and 8 um M9 straps        1.54% template RAM     1.64% east SRAM g_lb[14]
r12     r11, with the M9 straps back at 4 um                   1.70%                  2.12%
======  =====================================================  =====================  =====================

In r9 the worst VSS nodes were the five macros of the east column, 19 to 23 mV,
with the cells around them at 15 to 17 mV: that column stands 35 um east of the
last VSS bump column (x = 150 um), and the current reaches it along M8. M8 and
M9 carry no signal, so r11 doubles the M8 straps and widens the M9 straps to
8 um.

The first release run with the grid of r11 then failed DRC::

  FAIL  drc          3 of 4 items passed, 860 s
        fail rule/M9.W.5: 7 of 'Max. width of M9 : 2000nm' at (50.00, 144.99) in imr_top, (25.00, 144.99) in imr_top, (75.00, 144.99) in imr_top and 4 more; stock blocks have none

The deck codes that rule as two shrinks of 1 um, so it marks M9 wider than
4 um. r12 keeps the M9 straps at 4 um and the rest of r11, passes DRC and IR
(``signoff run --only ir,drc``), and flow/pdn.tcl holds its grid. The runs r9
to r11 were made at seven threads beside each other, on the netlist of r8; r12
took the release's netlist at eight threads. The worst nodes of r12 were not
read out.

The rule as written in the design rule manual allows 2 um of M9, and the
release's 4 um straps passed the deck only because of how it is coded. Run r13
tried pairs of 2 um straps 1.2 um apart under each bump column (the release's
netlist, everything else as r12). DRC and slack passed (setup +38.8 ps, hold
+15.1 ps), but the IR check could not run, because the bump pattern's feed
points at x = 25 + 50k um fall in the gap between the two straps::

  ERROR ir           0 of 2 items passed, 1165 s
        error drop/VDD: power.sources: ['M9', 25.0, 19.0] lies on no wire of VDD

A bump's pad is wider than the pair (3.2 um from centre to centre), so the
pattern now feeds both straps of a pair, at three points 6 um apart in y on
each: 144 points on VDD and 90 on VSS. With those feed points, r13 passed IR
with the same figures as the 4 um straps of the release (r13b, ``signoff run
--only ir`` on the layout of r13). Run r14 then took the pairs and a hold
margin of 10 ps (runs/cells.rst) through the whole flow, and passed IR, DRC
and slack (``signoff run --only ir,drc,slack``)::

  PASS  drc          3 of 3 items passed, 894 s
  PASS  ir           2 of 2 items passed, 1184 s
        drop/VDD: 1.7093 % (at most 3), 12 mV at u_memories.u_tpl_sram.u_macro (77.026, 144.864)
        drop/VSS: 2.1124 % (at most 3), 14.8 mV at u_memories.g_lb[14].u_sram.u_macro (184.94, 268.608)

=================  ======================  ==================  ================  ================  ====
run                M9 under a bump column  VDD (worst node)    VSS (worst node)  setup, hold (ps)  DRC
=================  ======================  ==================  ================  ================  ====
release (4c68815)  one strap of 4 um       1.70%               2.12%             +28.0, +13.1      pass
r13b               two straps of 2 um      1.71% template RAM  2.11% g_lb[14]    +38.8, +15.1      pass
r14                two straps of 2 um      1.71% template RAM  2.11% g_lb[14]    +24.0, +9.3       pass
=================  ======================  ==================  ================  ================  ====

Slack is sign-off's worst setup at SS and hold at FF in func; r13b's
DRC and slack are those of r13. The pairs carry the same copper as one 4 um
strap, so the drop is unchanged, and flow/pdn.tcl now holds them. Every M9
shape is within the manual's 2 um. The worst nodes on both rails are still
macros, whose power in sign-off is counted about twice (runs/power.rst), so
the figures are conservative estimates.

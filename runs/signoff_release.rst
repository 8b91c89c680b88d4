Release sign-off run
====================

``make signoff`` rebuilt build/imr from commit 4c68815 (synthesis, the layout
flow to GDS, then the whole sign-off with --record, the project's own checks,
the floorplan check and the hand-off views) in 48 minutes, and every step
passed::

  SIGNOFF PASS imr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It judged the three modes (func, mbist, shift) at SS, TT and FF on the routed
layout with extracted parasitics, with the macros by their typical-only
views, so every path and the power that touch a macro are estimates.

===========  =======  ===================================================================
check        verdict  figures and notes
===========  =======  ===================================================================
lock         PASS     the limits file equals the locked copy
size         PASS     87,164 cells without buffers and ties (at most 150,000), 100,000 planned
design       PASS
placement    PASS     62.5% of the core in cells and macros
structure    PASS     one listed lockup latch, ten listed unread inputs
bench        PASS     12 runs; latency16 229, cu16 interval 192, MBIST 2,565 cycles
grid         PASS
coverage     PASS     99.50% of lines, 99.07% of branches
crossings    PASS     95 crossings
equiv        PASS     routed netlist against the RTL, with scan_en and test_mode at 0
rtl          PASS
lvs          PASS     macros as black boxes; the kit has no LVS deck, wires traced to pins
parasitics   PASS     one set of RC rules for all corners
electrical   PASS
slack        PASS     setup +28.0 ps (func SS), hold +13.1 ps (func FF); shift setup +208.8 ps
corners      PASS
macros       PASS
power        PASS     151.7 mW on the workload run at TT, 117.3 mW of it in the macros
gatesim      PASS     the bench on the routed netlist
ir           PASS     VDD 1.70% (11.9 mV, template RAM), VSS 2.12% (14.8 mV, east SRAM column)
exceptions   PASS     16 exceptions, 416 ends
constrained  PASS
clocks       PASS     core_clk arrival 348 ps at SS, skew 36 ps, clock slew 35.2 ps at TT
sdc          PASS
routing      PASS     M2 to M7, 0 router violations, 1.26 m of wire
drc          PASS     116 of 580 windows; 121,437 markers in 13 rules that stock blocks break too
mutants      PASS     26 of 30 (86.7%) and 18 of 20 control (90%); survivors in runs/mutants.rst
goals        PASS
===========  =======  ===================================================================

Lines from the report::

  PASS  slack        63 of 63 items passed, 713 s
        setup/func/SS 0.031125 ns, g_lane[3].u_lane.s1_base[4]$_DFF_P_/QN to g_lane[3].u_lane.s2_index[23]$_DFF_P_/D
        output_setup/func/SS 0.027973 ns, u_regs.copy_height4[0]$_SDFFE_PP0P_/QN to scan_out[15]
        hold/func/FF 0.013096 ns
  PASS  ir           2 of 2 items passed, 1662 s
        drop/VDD 1.6969 % (at most 3), 11.9 mV at u_memories.u_tpl_sram.u_macro (77.026, 144.864)
        drop/VSS 2.1176 % (at most 3), 14.8 mV at u_memories.g_lb[14].u_sram.u_macro (184.94, 268.608)
  PASS  clocks       24 of 24 items passed, 1674 s
        port_skew/func/SS/core_clk 0.010402 ns (at most 0.05); 0 of 766 port registers over
        slew/func/TT 35.177 ps (at most 60); 0 of 15737 pins over

The figures stand in runs/signoff.csv, which the run wrote. The layout
pictures are release_placed_small.png and release_routed_small.png.

What the run leaves out, by its own notes: DRC ran on a sample of windows,
the macros have no layout and no LVS devices, equivalence and gate-level
simulation hold scan_en and test_mode at 0, the mode shift was not searched
for crossings, and power has no glitch component.

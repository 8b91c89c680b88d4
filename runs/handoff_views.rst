Hand-off views of the release layout
====================================

The release run of commit 4c68815 wrote its views with the hand-off script of
that commit. Read back against the routed DEF, its abstract had the M9 straps
as VDD and VSS pins, but M8 only as 0.04 um slivers where the straps meet the
east edge, together with slivers of M1, M2 and M6 there. Its obstructions
covered M1 to M9 over the whole die, so the chip's grid could not reach the
M8 straps, and M9 was blocked between the straps. The Liberty models were
written from the layout flow's own extraction, and one SPEF file stood for
both corners.

The hand-off script now rebuilds the supply pins from the M8 and M9 straps,
drops the edge slivers, and takes the straps out of the session before the
abstract is written, so that only M1 to M7 and the threshold-voltage layers
are obstructed. Each corner's SPEF is the sign-off run's extraction when
that run is newer than the layout, and each Liberty model is written from
its corner's file. ``make check-handoff`` reads every view back.

``make handoff`` on a copy of the release build folder took 39 s, and the
check passed (lines of ``make check-handoff``)::

  read build/imr/final.def: 633 signal pins on M4, M5, M6, M7, die (0.000 0.000) (193.320 289.980)
  read build/imr/handoff/imr.lef: 633 signal pins, 2 supply pins
    VDD pin: 57 straps on M8 and M9, as in the DEF
    VSS pin: 56 straps on M8 and M9, as in the DEF
    obstructions on LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, RVTN, RVTP
  read build/imr/handoff/imr_ss.lib: 633 pins, 0.63 V, 100 C, 1038 timing arcs, clock tree at zero slew cfg_clk 129.1 ps, core_clk 380.9 ps
  read build/imr/handoff/imr_ff.lib: 633 pins, 0.77 V, 0 C, 1038 timing arcs, clock tree at zero slew cfg_clk 81.7 ps, core_clk 216.4 ps
    ports in no arc: cfg_wdata[15:11,31:27], mbist_en, scan_en, test_mode
  read build/imr/handoff/imr_ss.spef: design imr_top, 633 ports
  read build/imr/handoff/imr.gds: top cell imr_top
    fakeram_256x64: empty
  PASS handoff views: abstract, models, netlist, parasitics, constraints and layout agree with build/imr/final.def

Both Liberty sessions warn that the timing model leaves out path exceptions
given with -through or -to, which can only make it tighter. Both SPEF files
are the same extraction, because sign-off extracts once for all corners.

The check was run on three bad inputs, each a folder of the new views with
one or two files replaced, and failed each time:

==============================================================  =========================================================
bad input                                                       result
==============================================================  =========================================================
the release run's own hand-off folder                           FAIL, missing imr_ss.spef, imr_ff.spef, spef.txt
the release run's abstract, and the FF model copied as SS       FAIL, 9 faults: VDD and VSS pins on M1, M2, M6, M8 and
                                                                M9 (370 and 369 shapes against 57 and 56 straps), M8
                                                                and M9 obstructed, imr_ss.lib at 0.77 V and 0 C, clock
                                                                trees not slower at SS
the new abstract with cand_geom[0] moved to M7 and test_mode    FAIL, 3 faults: test_mode missing, test_mode_x not in
renamed test_mode_x                                             the DEF, cand_geom[0] on M7 against M5 in the DEF
==============================================================  =========================================================

Not checked by reading: the timing values inside the models beyond the
clock tree delays, and the GDS beyond its top cell, extent and the three
empty macro cells.

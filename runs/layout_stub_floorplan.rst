Floorplan, grid and pins on stand-in units
==========================================

The layout flow was first brought up on stand-in units with the ports of
rtl/imr_top.sv and the real memory structure with its 22 macros. Each stand-in
registers its inputs and folds them into its outputs, which gave 25,740 cells,
8,740 of them registers, in both clock domains, with the two reset
synchronizers and one two-flop synchronizer. The run went from the netlist
through ``make ci-flow place`` in under a minute. Its timing and routing mean
nothing, since the stand-in logic is random; it served to debug the macro
band, the grid, the pins and the scan chains.

Faults found and fixed
----------------------

=====================================  ==============================================  ============================================
symptom                                cause                                           fix
=====================================  ==============================================  ============================================
ODB-0239, cfg_clk in two constraints   the pattern cfg_* also took cfg_clk, cfg_rst_n  register-port pins named one by one
stitch stopped on a NULL pin           a macro feeding a register has its clock on     the clock is found on CLK, clk or rclk
                                       clk, not CLK
FAIL supply pin scan_lockup_15_0/VDD   the lockup latch was added after the grid's     global_connect after the stitch
                                       global connection
DPL-0033, 3,260 fixed cells under      the channel caps covered the row-end taps       caps are cut into spans between tap columns
a placement blockage
chain 0 stops at net scan_in[0]        repair buffers the scan ports and QN nets       the check traces through one-input cells
=====================================  ==============================================  ============================================

The M9 straps first fell 2 um west of the supply bumps, because pdngen takes
the offset to a strap's centre. They now lie at x = 25, 75 and 125 um (VDD)
and 50, 100 and 150 um (VSS), as the bump pattern of the specification needs.

A bad input fails the check
---------------------------

tests/check_floorplan.tcl passed on the placed stand-in design and then ran on
two altered copies of its DEF, one with line-buffer bank 7 turned to R90 and
one with rec_data[0] moved to the east edge::

  == rotated
    FAIL  every macro R0 or MY, never turned by 90 degrees {u_memories.g_lb\[7\].u_sram.u_macro R90}
    FAIL  every macro's pin edge has 4 um clear of other macros {u_memories.g_lb\[12\].u_sram.u_macro faces u_memories.g_lb\[7\].u_sram.u_macro}
    FAIL  no row under a macro or within 1 um of one (70 found)
    FAIL  no cell within 1 um of a macro (140 found)
    FAIL  band columns west to east: ... fakeram_256x64x5:MY/R90 ...
  floorplan check: 5 failed
  == moved_pin
    FAIL  pins by interface: 177 west, 338 north, 117 south, 1 east {rec_data[0] east}
  floorplan check: 1 failed

Both runs ended with exit code 1.

The checks of ``make ci-flow`` were shown to fail on the placed full
netlist: once with constraints that name a port that does not exist and
drop the output delay of sort_modes[1], once on a database with line-buffer
bank 7 turned R90 and bank 3 moved off its column::

  FAIL constraints: [WARNING STA-0366] port 'rec_data_typo*' not found.
  FAIL constraints: 1 unconstrained endpoints
  FAIL macro u_memories.g_lb\[3\].u_sram.u_macro is PLACED, not fixed
  FAIL macro u_memories.g_lb\[7\].u_sram.u_macro is turned R90
  FAIL macros u_memories.g_lb\[2\].u_sram.u_macro and u_memories.g_lb\[7\].u_sram.u_macro overlap

The lockup latch without supply connection above is the case of a loose
supply pin.

Not checked
-----------

Nothing here was routed. IR drop was not computed, because sign-off's drop
analysis needs the power of the workload run.

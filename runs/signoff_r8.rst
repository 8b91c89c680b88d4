First whole sign-off runs
=========================

Run r8 was the first whole ``signoff run`` of a routed layout: the RTL at its
freeze (4bdc5c1), the frozen outline of 193.32 x 289.98 um, the layout
constraints of runs/layout_flow_modes.rst, and the grid before
runs/ir_grid.rst. It took 45 minutes and judged all three modes at SS and FF.

===========  =======  ==================================================================
check        verdict  note
===========  =======  ==================================================================
lock         PASS
size         PASS     86,799 standard cells after synthesis
design       PASS
placement    PASS
structure    PASS     one listed lockup latch, ten listed unread inputs
bench        PASS     12 runs
grid         PASS
coverage     PASS
crossings    FAIL     scan_out[15] taken by the synchronizer entry ahead of its own entry
equiv        PASS     routed netlist against the RTL, scan_en = 0 and test_mode = 0
rtl          ERROR    its synthesis was killed for memory (a mutant proof ran beside it)
lvs          PASS     macros as black boxes; the kit has no LVS deck
macros       PASS
electrical   PASS
parasitics   PASS
corners      PASS
slack        PASS     setup +36.2 ps, hold +15.4 ps
gatesim      PASS
drc          PASS     116 of 580 windows
power        PASS     151.6 mW
routing      PASS
mutants      PASS
ir           FAIL     3.83% VDD, 3.48% VSS at the template RAM
exceptions   PASS
constrained  PASS
clocks       PASS
sdc          PASS
goals        PASS
record       ERROR    runs/signoff.csv had no row: the run was made without --record
===========  =======  ==================================================================

Causes and fixes:

* crossings: the chain of scan_out[15] ends on u_regs.status_ack, a cfg_clk
  flop. Sign-off takes each crossing by the first entry that names its start,
  and the synchronizer entry, which names status_ack, came before the entry for
  the register port's scan output. The scan-output entry now comes first in
  signoff/imr.toml.

  ::

    fail synchroniser/u_regs.copy_req: u_regs.status_ack reaches scan_out[15], which is no flip-flop

* rtl: the kernel log shows the synthesis of the RTL check killed at 10 GB
  while another run shared the machine. make signoff now runs sign-off at
  eight cores.
* ir: runs/ir_grid.rst.
* record: make signoff passes --record, and runs/signoff.csv is committed.

The release's first run (same flow, the loader change of R20, the grid of r11)
passed crossings, ir and record, failed DRC on the 8 um M9 straps
(runs/ir_grid.rst), and lost its RTL check to memory again, with a timing
report of the flow running beside it. Its own checks all passed except the floorplan check's two
channel items, which counted the filler and decap cells of the routed layout
as logic; the check now leaves them out.

First full synthesis, four lanes
================================

The first synthesis of the whole RTL with LANES = 4 gave 95,375 cells, about
twice the estimate of 50,000 in the plan. It ran at the slow corner (SS,
0.63 V, 100 C) with the LVT and RVT libraries, the functional constraints and
every register kept under its RTL name. A second run on the RTL of half an
hour later, after fixes in the control and memory units, gave 91,411 cells.
Both ran on the working tree, in which the writer, loader, lanes, flat
predictor and sorter were not yet committed.

=====================  =============  =============
figure                 first run      second run
=====================  =============  =============
cells                  95,375         91,411
LVT cells              21,712 (23%)   19,517 (21%)
RVT cells              73,641 (77%)   71,872 (79%)
SLVT cells             0              0
flops                  15,256         15,326
clock gates            4              4
macros                 22             22
cell area (um2)        12,984         12,550
worst slack (ps)       -384           -125
total slack (ns)       -113.8         -15.3
estimated worst (ps)   -54            -29
=====================  =============  =============

Cell area leaves out the 19,195 um2 of macros. The worst and total slack
are those of ideal clocks with wires by fan-out, before any repair, and the
estimated worst slack adds the layout's wires, buffers and clock tree.

In the first run most of the worst path was one net in lane 1: the round's
orientation flag (round_vertical) drove 46 loads through an unbuffered
inverter with a 423 ps slew on its way to s1_base, which placement
buffers. In the second run the worst path starts at the sequencer's
head_state and ends in the flat predictor's planar stage (p2_partial), 125 ps
short, through a select of fan-out 30 and a chain of full adders. With the
layout estimate, the sequencer's write_slot to the cand_ready port (500 ps
budget) is the worst, 29 ps short.

Cells by unit, second run, from a separate synthesis that kept the units
apart (92,731 cells in all):

==============  ======
unit            cells
==============  ======
imr_loader      24,359
imr_lane (x4)   29,033
imr_writer      12,030
imr_flatpred    11,202
imr_memories     5,059
imr_seq          4,345
imr_sorter       4,232
imr_regs         1,003
imr_top          1,468
==============  ======

A fifth lane adds about 7,250 cells, so four lanes are nearest 50,000
within the allowed 4 to 6, and LANES stays at 4. The cell area with the
macros is 31,744 um2, which at 56% utilization needs about 56,700 um2, or
about 194 x 292 um at 1 : 1.5. The present outline of 176 x 264 um is too
small for this netlist.

Of the RTL's register bits, 1,037 have no reader and are dropped, mostly
the loader's ref_top_q, ref_left_q, top_q and left_q (970 bits).

The synthesized netlist is proved equal to the RTL, with both resets
named and scan held off, in about a minute. A first try that named no
reset ended without an answer after 22 minutes. Hold is not timed by
synthesis.

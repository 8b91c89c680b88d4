Specification
=============

The intra mode-list reorder unit (imr) belongs to the decode core of the video
decoder. The SoC carries two decode cores with one unit each, and both units
are the same hard block. A unit sits between the reconstruction block, on its
west side, and the syntax parser, on its north side. For each intra CU from
8x8 to 32x32 the parser sends a list of 22 candidate modes. The unit predicts
the CU's template from the reference line beyond it with each candidate,
scores each prediction by 4x4 Hadamard SATD against the reconstructed
template, and returns the 22 modes stably sorted by cost. The reconstruction
block sends the unit the reconstructed luma samples, which the unit keeps in
a store for the current CTU and in a line buffer for the CTU row above.

The result is fixed bit for bit in the function chapter (doc/function.rst).
The ports, registers, handshakes and resets are specified in the interface
chapter (doc/interface.rst), and the split into units and the memory maps in
the microarchitecture chapter (doc/microarchitecture.rst). This chapter gives
the targets and the physical design, and derives the main sizes and margins.
Measured figures in it come from the closure run of commit 3835221
(runs/signoff_closure.rst) unless they name another run.

Level and names
---------------

==================  ============================================================
item                value
==================  ============================================================
level               imr, one flat level, signed off as a block
top module          imr_top
kit                 ASAP7, with OpenROAD-flow-scripts
standard cells      86,753 without buffers and ties (estimate 50,000, limit 100,000)
macros              15 fakeram_256x64, 6 fakeram_256x128, 1 fakeregfile_64x64
threshold voltages  LVT unrestricted, SLVT at most 25% of cells
sizing parameter    LANES in imr_pkg (see Lane count)
clocks              core_clk and cfg_clk, named so in every mode
resets              core_rst_n and cfg_rst_n, active low
timing modes        func, mbist, shift
limits              signoff/imr.limits.toml
==================  ============================================================

Function
--------

The prediction follows "FPGA Implementation of HEVC Intra Prediction Using
High-Level Synthesis". The main reference array, its projection for negative
angles and the two-tap interpolation at 1/32 sample are those of Section II A,
used with the codec's 65 angular directions (modes 2 to 66). The main side
changes from left to top at mode 34, where the paper's set of 35 modes changes
at mode 18. DC is the DC value of Section II B at all positions, without the
boundary filters (3a) to (3c). Planar is the interpolation of Section II C,
taken over the extended block of the CU and its template with an exact
division, which reduces to equation (4) for a square block of power-of-two
size. No reference smoothing, boundary filter or position-dependent correction
is applied. The function chapter gives the availability rules, the
substitution, the template blocks, the cost and the order.

Clocks and modes
----------------

core_clk runs the data path and the memory test at 1.0 GHz. cfg_clk runs the
register port at 200 MHz and is asynchronous to core_clk. Each mode holds the
three test inputs by case analysis as follows.

=====  ==========  ==========  ===================  =========  =======  ========
mode   core_clk    cfg_clk     relation             test_mode  scan_en  mbist_en
=====  ==========  ==========  ===================  =========  =======  ========
func   1.000 ns    5.000 ns    asynchronous         0          0        0
mbist  1.000 ns    5.000 ns    asynchronous         0          0        1
shift  10.0 ns     10.0 ns     one tester clock     1          1        0
=====  ==========  ==========  ===================  =========  =======  ========

In func the scan multiplexers select functional data, the reset synchronizers
work and each clock gate follows its enable. In mbist the test collars connect
the 22 macros to the March C- controller, and rec_ready and cand_ready stay
low. In shift both clock ports carry the same 100 MHz tester clock, so the two
domains are timed together and a scan chain may pass from one domain to the
other through a lockup latch. test_mode holds the outputs of the reset
synchronizers inactive and opens the clock gates through their test pins.
Scan capture is not a separate timing mode.

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and at FF (0.77 V,
0 C), with extracted parasitics. The uncertainty is 30 ps for setup and 10 ps
for hold on core_clk, and 150 ps and 10 ps on cfg_clk, in all modes. Cells
and nets carry 5% on-chip variation. The three SRAM masters carry 10%, because
their Liberty has only a typical view.

In func and mbist every path between the two clocks ends in an imr_sync stage
or in a word that is held stable under a synchronized request. Such a path is
bounded by a maximum delay of one core_clk period, without clock latency, and
has no hold check. No crossing is cut by a clock group or a false path on
setup.

The 1.1 GHz grade (release 2.0) runs core_clk at 0.909 ns in func and mbist
and keeps every other figure of this section. Its constraints are the same
set with the core period as their one input, so its crossing bounds and the
bound on core_rst_n are 909 ps. Its limits are signoff/imr_1g1.limits.toml,
whose macro powers are those of the Power grid section scaled by 1.1. The
grade keeps the outline, the pins in their places and order and the M8 and
M9 grid of release 1.0, and may use SLVT cells up to 25% of the cells.

Release 3.0 is the grade with the fixes of design review F1 to F6, laid out
anew in the same outline, pins and grid. It carries no spare cells (Spare
cells, below). Its RTL flops mbist_en at the pin, so its constraints
(imr_fix_func.sdc and the rest of that set) hold no case analysis on
mbist_en in func and mbist and time it at its 550 ps budget like any other
input, and the layout flow times it too. In shift and capture it is held at
0 as before. The grade's other constraints and limits apply unchanged.

Resets
------

Each clock domain has one reset, active low. It is asserted asynchronously and
released through imr_rst_sync, two flops clocked by the domain's clock. Only
these four flops have an asynchronous clear. The other flops reset
synchronously on the synchronized reset, so that they can all be scan flops.
The handshake outputs of a domain (rec_ready, cand_ready and sort_valid for
core_rst_n, cfg_ack for cfg_rst_n) are gated by the reset port itself and fall
before any clock edge. They are also gated by the synchronized reset of their
domain, so they stay low until that domain has left reset, also after a pulse
shorter than a cycle. What a reset of one domain alone does is specified in
the interface chapter (Resets), and the order of release is free
(doc/integration.rst).

Floorplan
---------

Outline
~~~~~~~

The die is a 1 : 1.5 rectangle in portrait, 1 wide from west to east and 1.5
tall from south to north. Its area is fixed at RTL freeze from the synthesized
cell area and the macro area at 56% utilization.

=================  ============  =====  ==========
master             size (um)     count  area (um2)
=================  ============  =====  ==========
fakeram_256x64     16.72 x 42.0  15     10,534
fakeram_256x128    16.72 x 84.0  6      8,427
fakeregfile_64x64  8.36 x 28.0   1      234
total                            22     19,195
=================  ============  =====  ==========

The die area is A = (cell area + 19,195 um2) / 0.56, its width sqrt(A / 1.5)
and its height 1.5 times the width. The frozen synthesis gave 12,230 um2 of
cells, so A = 56,115 um2, and on the row and site grid the die is
193.32 x 289.98 um (56,059 um2). The flops are swapped for scan flops after
the floorplan (SDFHx1 is 1.35 um wide against 1.08 um for DFFHQNx1), and the
clock tree and the repair add cells, so the routed layout of the closure run
fills 62.2% of the core with cells and macros.

The store column is 3 x 84 = 252 um tall and must fit the die height together
with its halos and the supply straps at the die edge, about 256 um in all. At
56% this holds while the cell area is at least 5,300 um2 (design review R13).
In the closure run the column stands from y = 37.25 to 289.73 um. A wide
outline of the same area, 193.32 um tall, cannot hold the column at all.

Macro band
~~~~~~~~~~

The 21 single-port macros stand in a band of five columns along the east edge.
Their pins lie on one long edge on M4 (the west edge in R0), so a macro is
placed in R0 or mirrored (MY) and never rotated by 90 degrees. Columns are
placed back to back in pairs with their pins facing outward, and a channel of
about 12 um (12.0 um in the closure run) serves the two columns whose pins
face it.

======  ==============================  ===========  ============
column  contents                        orientation  pins face
======  ==============================  ===========  ============
1       store, three fakeram_256x128    R0           logic region
2       store, three fakeram_256x128    MY           channel A
3       line-buffer row 0, five banks   R0           channel A
4       line-buffer row 1, five banks   MY           channel B
5       line-buffer row 2, five banks   R0           channel B
======  ==============================  ===========  ============

Column 1 is the westmost and faces the logic. Column 5 stands at the die's east
edge. Each channel holds the test collars of its two columns, the per-bank
address decode and, in channel A, the store's read-modify-write merge for
column 2. The band is 5 x 16.72 + 2 x 12 = 107.6 um wide. In the closure run
it runs from x = 85.54 um to the east edge, which leaves 84.5 um of the core's
width to the logic region. The template RAM stands at the band's west edge,
at the height of the lanes (x = 72.85 to 81.21 um and y = 130.94 to
158.94 um in the closure run).

Logic region
~~~~~~~~~~~~

The logic region follows the data flow from the west pins to the band and to
the north pins. The writer is placed along the west edge under the rec_* pins.
The loader stands against the band. The reference arrays are at the centre,
with the lanes above and below them, because the 146-sample arrays fan out to
the window select of each lane and form the densest routing of the block. The
sequencer, the sorter and the output register are at the north edge under the
parser's pins. The register port, the MBIST controller and the test pins are
at the south edge.

Pins
~~~~

=====  ====================================================  ====  ===========
edge   ports                                                 pins  layers
=====  ====================================================  ====  ===========
west   rec_*                                                 178   M4, M6
north  cand_*, sort_*                                        338   M5, M7
south  cfg_*, test_mode, scan_*, mbist_*, clocks and resets  117   M5, M7
east   none                                                  0
=====  ====================================================  ====  ===========

The north pins stand over the logic region only. In the closure run the pins
were placed between x = 2.0 and 26.1 um, with centres 0.096 um apart on M5
and 0.128 um apart on M7. Other macros of the chip may abut the east edge.
The span of each port and the budgets of each edge are in
doc/integration.rst.

Routing layers
~~~~~~~~~~~~~~

Signals use M1 to M7. M8 and M9 carry the chip's grid. The macros obstruct M1
to M4, and M5 and M7 run north to south, so M6 is the only layer on which
signals cross the band. The heaviest cut is over columns 1 and 2, which all
the traffic of channels A and B crosses. The crossing traffic is kept under
70% of the M6 tracks left after the power straps, about 2,570 tracks over the
252 um of the store column (3,937 tracks at the 64 nm pitch before the
straps). To keep it there, the store merge sits in channel A, so only beats and
read data cross for column 2, each line-buffer row has one 60-bit write bus
for its five banks, and each bank's 60 read bits go straight west over
the bank's 42 um. The bank rotation is done in the loader.

========================================================  =====
traffic over columns 1 and 2                              wires
========================================================  =====
beats to the store merge in channel A                     160
store read data of column 2, 3 banks x 120 bits           360
line-buffer write buses, 3 rows x 60 bits                 180
line-buffer read data, 15 banks x 60 bits                 900
addresses and MBIST, counted with one address a bank      190
total                                                     1,790
70% of 2,570 usable tracks                                1,799
========================================================  =====

The address figure still counts a separate address for each bank, which the
decode in the channels removes, so the real total is lower. Scan chain
segments, scan_en and the clock are not counted (design review R14). The first
global route reports M6 use over the band. The closure run was routed on M2
to M7 without a violation.

Power grid
----------

The grid is a mesh from the M1 and M2 follow-pin rails through straps on M5,
M6 and the layers above up to M9, where the chip's grid lands. For sign-off
each rail is fed from supply bumps on M9 over the block, 50 um apart in both
directions: 24 VDD bumps at x = 25, 75, 125 and 175 um and y = 25 to 275 um,
and 15 VSS bumps at x = 50, 100 and 150 um and y = 50 to 250 um, so the two
grids are offset by 25 um in both directions. Under each bump column c the
M9 strap is a pair of 2 um straps 1.2 um apart, centred at x = c - 1.6 um and
c + 1.6 um, because the design rule manual allows M9 at most 2 um wide. Each
bump feeds both straps of its pair, at three points 6 um apart on each. The
static drop on each rail must stay within 3% of the supply. The drop is
judged at the typical corner, where 3% is 21 mV of the 0.70 V supply.

=====  ==========  ==========  ===========================================================
layer  width (um)  pitch (um)  reason
=====  ==========  ==========  ===========================================================
M5     0.12        5.4         stock; 2.16 over the SRAMs, 1.08 over the template RAM
M6     0.288       10.8        twice the stock pitch, for the signals over the band
M7     0.544       10.8        stock
M8     1.6         5.4         half the stock pitch, carries no signal
M9     2.0         50          two 2 um straps under each bump column, 1.2 um apart
=====  ==========  ==========  ===========================================================

The macros' supply pins are M4 stripes across their whole width. The M5
straps over them are denser than the core's, because with three taps a pin
earlier sign-off runs estimated a drop of 3.8% at the template RAM and 3.3%
at the east SRAM column (runs/ir_grid.rst).

=================  =====  =============  ==========
master             count  power (mW)     total (mW)
=================  =====  =============  ==========
fakeram_256x64     15     2.0            30.0
fakeram_256x128    6      3.5            21.0
fakeregfile_64x64  1      1.2            1.2
macros                                   52.2
=================  =====  =============  ==========

The macro powers are estimates at full rate and draw about 75 mA at 0.70 V.
The cells' power comes from the activity of the workload run of the
testbench, at TT in func. Sign-off adds each macro's power from the table to
the power that the macro's Liberty view gives for the same activity, so the
macros are counted about twice (runs/power.rst). In the closure run the block
drew an estimated 152.3 mW, of which 117.3 mW in the macros. This power and
the static drop computed from it are therefore conservative estimates, and
both rest on the SRAMs' typical-only abstract views.

In the closure run every bump column had its pair of 2 um straps, and
sign-off fed both straps of each pair at the bump's three points, 144 points
on VDD and 90 on VSS. The estimated drop was 1.72% on VDD (12.0 mV, at the
template RAM) and 2.11% on VSS (14.8 mV, at line-buffer bank g_lb[14] in the
east column), within the 3% of each rail.

Spare cells
~~~~~~~~~~~

Release 2.1 carries spare cells, so that a later fix of the function can be
made in the metal and via layers alone. They are added to release 2.0's
routed layout as an ECO (eco/spares.tcl), in sites that the layout left to
fill and decap, with every existing cell kept in its place, size and
connections. The ECO derives the plan below from the database and stops if
it differs from the committed list, eco/spare_plan.tsv. Figures in this
section come from the ECO run of commit acadaea, whose layout the spare
check and the floorplan check measured.

A group holds the cells below, side by side in one row where a free span of
its width lies within 5 um of its grid point, and otherwise as a cluster of
the free spans nearest that point. Every input is tied through the group's
own tie cells (net spare_<group>_lo or spare_<group>_hi), the outputs are
unconnected, and each instance is named spare_<group>_<cell>.

============  =======================  ========================  ================================================
cell          master                   inputs                    note
============  =======================  ========================  ================================================
tielo         TIELOx1_ASAP7_75t_R                                drives net lo
inv0, inv1    INVx1_ASAP7_75t_R        lo
nand0, nand1  NAND2x1_ASAP7_75t_R      lo
aoi0          AOI22x1_ASAP7_75t_R      lo
xnor0         XNOR2x1_ASAP7_75t_R      A lo, B hi                joins the two tie nets
buf0          BUFx2_ASAP7_75t_R        lo
flop0, flop1  SDFHx1_ASAP7_75t_R       D, SE, SI lo              CLK on a leaf net
nor0, nor1    NOR2x1_ASAP7_75t_R       hi
oai0          OAI22x1_ASAP7_75t_R      hi
tiehi         TIEHIx1_ASAP7_75t_R                                drives net hi
arflop0       DFFASRHQNx1_ASAP7_75t_R  D lo, RESETN and SETN hi  register port and reset synchronizer groups only
============  =======================  ========================  ================================================

A group is 6.642 um of row (1.79 um2), and 8.046 um (2.17 um2) with the
asynchronous-reset flop, which is the reset synchronizers' type, since no
scan flop has an asynchronous reset. The combinational cells and the tie
cells are dont_touch. The spare flops are on no scan chain and hang on leaf
nets of the ungated part of their clock's tree (cfg_clk in the groups of the
register port and of the cfg reset synchronizer, core_clk elsewhere), so a
fix that uses one adds no tree cell.

Groups stand by region. Each grid is offset by half a step from its
region's edges, with the step the region's extent divided by the whole
number of steps that keeps it at most 20 um (10 um in the dense regions).
The regions and the units are found by query: the band from the fakeram
columns, the channels as the gaps of more than 2 um between columns, the
south rows below each column, the memory test controller and the register
port by their instance names (u_memories.u_mbist, u_regs), and the reset
synchronizers as the registers with an asynchronous reset.

========================  =================================  ======  ===========  ======
region                    extent (um)                        grid    step (um)    groups
========================  =================================  ======  ===========  ======
logic region              x 1.1 to 85.5, y 1.1 to 288.9      5 x 15  16.9 x 19.2  66
channel A                 x 119.0 to 131.1, y 79.3 to 288.9  1 x 11  19.1         11
channel B                 x 164.6 to 176.6, y 79.3 to 288.9  1 x 11  19.1         11
south of the store        x 85.5 to 119.0, y 1.1 to 37.2     2 x 2   16.8 x 18.1  4
south of the line buffer  x 119.0 to 193.3, y 1.1 to 79.3    4 x 4   18.6 x 19.6  16
u_memories.u_mbist        x 45.4 to 81.6, y 127.4 to 196.6   4 x 7   9.1 x 9.9    28
u_regs                    x 18.7 to 38.1, y 157.4 to 219.5   2 x 7   9.7 x 8.9    14
u_cfg_rst, u_core_rst     the extent of their flops          1 each               2
total                                                                             152
========================  =================================  ======  ===========  ======

The nine logic grid points that fall inside the boxes of u_mbist and u_regs
are left out, because the dense grids cover them. The 16 groups of u_regs
and the two synchronizers hold the asynchronous-reset flop, so the ECO adds
136 x 14 + 16 x 15 = 2,144 cells of 278.7 um2, 1.9% of the cells' area. The
routed utilization rises from 61.7% to 62.2% of the core (make
check-floorplan).

In the dense regions around the memory test controller no row has a free
span of a group's width within 40 um, so 96 of the 152 groups are clusters
of a few rows and 56 stand in one row. No group's centre is more than
4.97 um from its grid point. The reach target is a whole group within 20 um
plus half a group's row, 23.32 um (Manhattan, centre to centre), of every
standard cell. The farthest cell is 19.28 um from its nearest whole group
(make check-spares).

Each spare flop takes the leaf net whose added load, its pin and its stub
at 0.2 fF/um, stays the smallest for each register that the leaf drives. A
leaf of fewer than ten registers, or whose registers keep less than 30 ps
of launch setup or 12 ps of capture hold on the start layout, takes none.
Where no such leaf lies within 60 um, a leaf whose registers keep 8 ps of
capture hold is taken, because a longer stub breaks the clock slew limit.
The 320 spare flops (275 on core_clk, 45 on cfg_clk) hang on 199 leaf nets,
at a median of 6.6 um and at most 59.4 um from the leaf's nearest register
(the rows south of the line buffer hold no register). The record of the
ECO's runs is runs/spare_2.1.rst.

Release 3.0 carries no spare cells. Applied to its layout, the ECO derives
136 groups, and its leaf rule, made on release 2.0's layout, hangs the spare
flops of the south-west logic region, where the lanes' gated trees leave few
ungated leaves, on stubs of 52 to 60 um. Sign-off's clocks check then read
62 to 74 ps of slew at TT on seven spare flops' clock pins, against 60 ps.
With the nearest leaf taken instead, leaf clknet_leaf_359_core_clk took ten
spare flops and 19 clock pins went over, working registers among them. Both
runs are recorded in runs/release_3.0.rst. A spare plan for release 3.0
needs more leaf capacity there (a clock buffer for each far group, for
example) and stays open.

Memories
--------

===========  ===============================  ==========  =====  ==========
store        macros                           word        depth  capacity
===========  ===============================  ==========  =====  ==========
line buffer  15 fakeram_256x64, 3 rows of 5   6 samples   256    3 x 7,680
current CTU  6 fakeram_256x128                12 samples  256    128 x 144
template     1 fakeregfile_64x64              4 samples   64     16 blocks
===========  ===============================  ==========  =====  ==========

The line buffer holds rows 125, 126 and 127 of the CTU row above across the
7,680 samples of the widest picture, which is 1,280 words a row in five banks
of 256. One cycle reads 30 contiguous samples of all three rows. The store
holds 128 rows of 144 columns, circular in x, of which the current CTU and the
left CTU's last 8 columns use 136. One cycle reads a row span of 72 samples or
a span of 6 rows of one word. The template RAM holds up to 16 blocks of 4x4
samples, in two halves of 8 blocks used in turn. The mappings are given in the
microarchitecture chapter (Memory maps).

The fakeram macros have no write mask. A beat is therefore written into the
store by read-modify-write, and so is a line-buffer word that the end of a
copy range splits. The kit's simulation model of fakeregfile_64x64 has the
wrong ports, so the testbench uses models of the three masters written by
the project.

In func every path into or out of a macro keeps at least 30 ps of setup slack
at SS, to cover the abstract SRAM model. The macros' Liberty asks 50 ps of
setup and 50 ps of hold on each input. A path into a macro therefore needs
about 50 ps of hold buffers at both hold corners, and its setup budget leaves
room for them. In the closure run the worst setup slack into or out of a
macro was 223.3 ps (make check-macro-margin).

Pipeline and budgets
--------------------

Each CU passes three stages: wait and load, scoring in ceil(22 / LANES)
rounds, then sort and output. Because the reference arrays are double buffered
and the template RAM is used in halves of 8 blocks, a CU of at most 8 template
blocks can load while the previous one is scored. A CU of more than 8 blocks
takes both halves, so it and the CU after it are loaded only once the
template RAM is idle, which adds about 20 cycles to each of their intervals.
A round presents each scored template block for four cycles, so it lasts
W + H cycles for a CU whose template has both parts.

The table gives the intervals measured with the testbench at four lanes, on
streams of CUs whose samples were all written.

=========================  =================  =================
CU                         6 rounds of W + H  interval (cycles)
=========================  =================  =================
8x32 or 32x8               240                258 to 261
16x32 or 32x16             288                306 to 308
32x32                      384                402 to 404
16x16 after a 32x32        192                210
=========================  =================  =================

The sustained interval between independent 16x16 CUs is 6 x 32 = 192 cycles
with four lanes. The latency from the last neighbour beat accepted to
sort_valid is bounded by 240 cycles for a 16x16 CU without contention,
except for a CU at x = 0 at the top of a CTU row (below). This bound closes
the loop with the reconstruction block.

=====================================================================  ========
step (16x16, four lanes)                                               cycles
=====================================================================  ========
last neighbour beat to reference arrays ready and first block staged   28 max
6 rounds of 8 blocks x 4 cycles                                        192
lane drain after the last block (LANE_LATENCY)                         8 max
last insertions and output register                                    6 max
total                                                                  234
bound                                                                  240
=====================================================================  ========

The first step counts from a beat that the CU reads from the store. A CU
at x = 0 at the top of a CTU row reads only the line buffer, which takes the
bottom rows of the first CTU of the row above only by the copy that follows
that CTU's last block, at every picture width. Such a CU therefore starts
only once that CTU is complete and copied, and its latency counts from that
CTU's last beat, not from its own last neighbour beat. It has no left
template, so its rounds take 16 cycles, and sort_valid comes 206 cycles
after that CTU's last beat at four lanes and 176 at six in pictures 256 to
640 wide (testbench run row_start_latency, where that beat is also the CU's
last, and make bench-before's row start cases, where it comes 602 cycles
later), and 213 and 183 in a picture one CTU wide (row start cases). The
bound of 240 from the CU's last neighbour beat is therefore missed wherever
the CTU's last beat comes more than 34 cycles after it (64 at six lanes; 27
and 57 in a picture one CTU wide), at every width. In the row start cases,
with the CTU's last block 602 cycles after the block (8, 124) that the
16x16 CU at (0, 128) reads last, sort_valid came 808 cycles after that
block at four lanes and 778 at six in pictures 256 to 640 wide, and 815 and
785 in a picture 128 wide. This is a listed miss (design review F7).

Only 6 cycles are spare, so a stage added anywhere in this chain must be paid
for by removing another. The testbench prints the figures latency16_cycles,
cu16_interval_cycles and mbist_cycles, and the limits hold them to 240, 192
and 5,999 cycles. In the closure run they were 229, 192 and 2,565 cycles.

A line-buffer read must fit the macro access, the wire, the five-way bank mux
and the capturing flop's setup into one core_clk cycle.

=====================================================  =====
line-buffer read path at SS                            ps
=====================================================  =====
core_clk period                                        1,000
setup uncertainty                                      -30
macro margin                                           -30
macro access, 218 ps typical with 10% derate           -240
left for wire, five-way bank mux and setup             700
=====================================================  =====

The farthest bank (column 5) is about 100 um of M6 from the loader. With the
kit's M6 resistance and capacitance (11.9 ohm and 0.176 fF per um) that wire
adds about 10 ps by itself, and the macro's output transition stays near
15 ps, so most of the 700 ps is left for the mux and the capture. The
collars take their compare copy of the read data from a flop, not from the
macro pin, and the functional read path carries no test logic.

Test
----

Every flop except the four of the reset synchronizers is replaced by its scan
flop after the floorplan, and the flops are stitched into 16 chains by
location after global placement. The longest chain holds at most 5% more flops
than the shortest, and in the closure run the chains hold 983 to 984 flops.
A chain passes between the core_clk and cfg_clk domains only through a lockup
latch (DLLx1_ASAP7_75t_R). The chains shift at 100 MHz with both clock ports
on the tester clock. In the RTL scan_out is tied low, and the stitch connects
the chains between scan_in and scan_out. The macros are not on the chains.

Each lane sits behind its own clock gate (imr_icg, an ICGx1_ASAP7_75t_R cell),
which stops the lane's clock while it has nothing to score. With four lanes,
two lanes are idle in the sixth round (22 = 5 x 4 + 2).

The memory test runs March C- (interface chapter, Memory test) on all 22
macros in parallel at core_clk, each over its depth. March C- is 10 operations
a word, one a cycle, so the 256-word macros take 10 x 256 = 2,560 cycles and
the template RAM takes 640 cycles in parallel with them. With a few cycles for
the read latency and the compare flop the run takes about 2,570 cycles,
against the bound of 6,000 in RTL and in netlist simulation. The closure run
took 2,565 cycles in both. Each collar keeps a fail flag, and MBIST_STATUS
reports one fail bit a macro.

Lane count
----------

LANES in imr_pkg sets the number of mode lanes. It is 4 now, and it may be 4
to 6. After the first full synthesis it is set to the value whose cell count
is nearest 50,000. The ID register reports it in bits 7:0. The other figures
follow from it.

=====  ======  ===================  ===================  =====================
LANES  rounds  16x16 interval       16x16 latency        idle in last round
=====  ======  ===================  ===================  =====================
4      6       192                  234                  2
5      5       160                  202                  3
6      4       128                  170                  2
=====  ======  ===================  ===================  =====================

The latencies assume that the load, drain and output steps stay as in the
budget above. For a CU at x = 0 at the top of a CTU row, counted from the
last beat of the first CTU of the row above, whose copy into the line buffer
comes first, the testbench measured 206 cycles at four lanes and 176 at six
(row_start_latency), and five lanes were not run; from the CU's own last
neighbour beat the bound is missed (design review F7).

Status
------

The RTL is frozen with the files of commit 4bdc5c1. After the freeze an RTL
change needs a reason from a report, a review or a failing test, named in its
commit. Three such changes followed. d8d11ee lets a CU at the top-left corner
of its CTU start while the writer still fills the CTU to its left, for the
failing latency case R20, and adds two flops. 0fba7c8 gates cfg_ack with the
synchronized cfg reset, for R23, and 8892c9f gates rec_ready, cand_ready and
sort_valid with the synchronized core reset, for R24 (design review chapter).
The outline stays as derived below.

The frozen RTL synthesizes to 86,821 cells with LANES = 4, the lowest
count that LANES allows and about 1.7 times the estimate of 50,000, so LANES
is 4. Its 12,230 um2 of cells and the macros' 19,195 um2 give
A = 56,115 um2, a width of 193.4 um and, on the row and site grid, the
outline of 193.32 x 289.98 um (56,059 um2) that the layout uses, 56.1% of it
taken by cells and macros before scan and repair.

The closure run of commit 3835221 is a whole sign-off of a clean checkout. It
gave SIGNOFF PASS, and every check of the project's own passed on its layout.
Synthesis gave 87,073 cells, and the routed layout holds 102,914 with the
scan flops, the clock tree and the repair buffers. The worst setup slack was
+9.7 ps (func, SS) and the worst hold slack +9.0 ps (FF). The logic region is
84.5 um wide. Figures that depend on the implementation (cell count, area,
timing, routing congestion, power, IR drop and the testbench's figures) are
measured, and those in this chapter are of the closure run. Figures that rest
on the SRAMs' abstract, typical-only model remain estimates after sign-off.

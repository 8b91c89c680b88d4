Integration
===========

The unit is delivered as one hard block, imr (cell imr_top), signed off on
its own in ASAP7. Each decode core places one instance in R0, with its west
edge towards the reconstruction block and its north edge towards the syntax
parser. This chapter describes release 1.1 of the block, which is the
routed layout of release 1.0 with one functional ECO (Release 1.1, below),
release 2.0, the 1.1 GHz grade, with the same boundary (Release 2.0,
below), release 2.1, release 2.0's layout with spare cells (Release
2.1, below), and release 3.0, the grade with functional fixes laid out anew
(Release 3.0, below).
The boundary of the releases is the same. Figures come from the closure
run of commit 3835221 (runs/signoff_closure.rst), which signed off release
1.0, unless they name another run, and the tables that say so are generated
from that run's routed DEF and reports by ``make doc-tables``.

Release 3.0, functional fixes
-----------------------------

Release 3.0 replaces releases 2.0 and 2.1 in place. It has their outline,
pins and pin order, M8 and M9 grid, clocks, register map and speed (core_clk
at 0.909 ns), but carries no spare cells (Specification, Spare cells). It is the
grade's RTL with six fixes (design review F1 to F6), laid out anew by the
grade's flow, so the placement, the netlist and the views are new. The
constraints are constraints/imr_fix_*.sdc, the grade's but for mbist_en,
which is now timed in func and mbist. A chip that held mbist_en by case
analysis around release 2.x gives it its 550 ps budget instead, because the
block's timing views now carry arcs from it.

The behaviour at the pins and registers changes only where release 2.x was
wrong:

=====================================  ==============================  ==============================
case                                   release 2.0 and 2.1             release 3.0
=====================================  ==============================  ==============================
writes while the core is in reset      the core could start with the   the first configuration after
                                       words of the reset's start      the reset holds every write
                                                                       acknowledged before it ended
list of a finished picture             never returned                  input order with ORDER
beat after a picture's last CTU        taken into CTU (0, 0), lost     dropped with REC
first CU of a CTU row                  waited for the whole row above  starts after the copy of the
                                                                       first CTU of the row above, so
                                                                       only once that CTU is complete,
                                                                       at every width (F7, a miss of
                                                                       the 240-cycle latency)
GEOM or LOST list behind the writer    GEOM or LOST only               also ORDER
GEOM list at (0, 0) after core reset   GEOM only                       GEOM and LOST
mbist_en                               same cycle, untimed             sampled at each edge, acts
                                                                       from the next cycle, timed
=====================================  ==============================  ==============================

The interface chapter gives the exact rules, among them the edges at which
mbist_en and mbist_start act (BIST register map, Stopped runs).

The views are written by ``make signoff`` (``make fix-handoff
HANDOFF_BUILD=build/fix``) into build/fix/handoff/. A metal-only fix of
release 2.1 has no counterpart in release 3.0 until a spare plan for its
layout exists.

Release 2.1, spare cells
------------------------

Release 2.1 is release 2.0's routed layout with 2,144 spare cells in 152
groups, so that a later fix of the function can be made in the metal and via
layers alone. The function, the register map, the clocks, the outline, the
pins and their order, the M8 and M9 grid, the placement and the connections
of every release 2.0 cell are unchanged (sign-off's frozen check against
release 2.0's routed layout, with the spares excepted), so a chip that
integrates release 2.0 takes release 2.1 with new views and no change of its
own floorplan or constraints. The constraints are constraints/imr_1g1_*.sdc,
as for release 2.0.

The views are written by ``make signoff`` (``make grade-spare-handoff``)
into build/spare/handoff/, with the spare map imr_spares.tsv beside them.
The map gives each group's number, region, clock, centre and bounding box,
and each cell as instance:master@x,y (lower-left corner in um), as the
spare check found them in the routed layout. The table at the end of this
chapter summarizes it.

Each group holds two INVx1, two NAND2x1, two NOR2x1, one AOI22x1, one
OAI22x1, one XNOR2x1, one BUFx2 and two SDFHx1 scan flops, with a TIELOx1
and a TIEHIx1 that drive every input of the group (all _ASAP7_75t_R). The
groups of the register port and of the two reset synchronizers also hold a
DFFASRHQNx1, the synchronizers' type, with D tied low and RESETN and SETN
tied high. Cells are named spare_<group>_<cell> (spare_12_flop0,
spare_140_arflop0), and the tie nets spare_<group>_lo and spare_<group>_hi.
The combinational spares and the tie cells are dont_touch. The spare flops
have D, SE and SI tied low, take no part in scan, and hang on a leaf net of
the ungated clock tree: cfg_clk in the groups of u_regs and u_cfg_rst,
core_clk elsewhere, so a fix that uses one adds no tree cell.

============================  ======  ==================================
region                        groups  where
============================  ======  ==================================
logic region                  66      a grid of about 17 x 19 um, x < 85.5 um
channel A and channel B       22      one column down each channel, 19 um apart
south of the macro columns    20      the rows under the store and the line buffer
around u_memories.u_mbist     28      a grid of about 9 x 10 um
around u_regs                 14      a grid of about 10 x 9 um
u_cfg_rst and u_core_rst      2       beside each synchronizer
============================  ======  ==================================

A metal-only fix finds a free spare by query on the routed database, not by
name, because a spare that an earlier fix connected keeps its name. A cell
is free when every input but its clock is on a net driven by a TIEHI or
TIELO cell and no output has a load, which is the rule of
tests/spare_cells.tcl (proc spare_cells). The fix takes the free cell of
the needed master nearest its location (the map gives the group centres;
every standard cell lies within 19.3 um of a whole group), moves the cell's
inputs from the tie nets to the functional nets and its output to the load,
and routes only the touched nets on M1 to M7. A spare flop keeps its clock
pin on its leaf net. Once connected, a spare flop falls under the ordinary
scan rule and must join a chain or be listed, and the project's scan check
fails on a connected spare flop that is on no chain
(``make check-scan-spare-used``).

The figures of release 2.1 come from its release run on a clean checkout of
commit 2ddb211 (runs/release_2.1.rst, ``SIGNOFF PASS imr_1g1_spare``), which
repeated those of the recorded run of commit acadaea, against release
2.0's:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 2.1
     - release 2.0
   * - setup slack at SS, worst path
     - +7.0 ps (scan_in[5] into a loader flop's scan input)
     - +8.3 ps (the same path)
   * - hold slack, worst corner
     - +8.4 ps (a flat predictor flop, FF)
     - +9.1 ps
   * - setup slack on macro paths, func SS
     - 106.9 ps
     - 106.5 ps
   * - clock tree at SS, core_clk registers
     - 361.9 to 404.2 ps, skew 42.4 ps
     - 361.8 to 398.9 ps, skew 37.1 ps
   * - clock tree at SS, cfg_clk registers
     - 198.9 to 215.8 ps
     - 198.9 to 205.6 ps
   * - capture hold between the clocks, FF
     - +40.3 ps (cfg_clk to core_clk)
     - +35.7 ps
   * - power, workload at TT
     - 168.3 mW
     - 167.5 mW
   * - static drop on the M9 straps
     - VDD 1.88%, VSS 2.33%
     - VDD 1.88%, VSS 2.33%
   * - standard cells in the layout
     - 103,524, of them 2,144 spares
     - 101,380
   * - utilization
     - 62.2%
     - 61.7%

The setup path lost 1.4 ps because its input budget counts from the
register nearest the mean clock arrival, which the spare flops moved
(runs/spare_2.1.rst). The later cfg_clk arrival is the load of its 45 spare
flops, spread evenly over the tree's five large leaves.

Release 2.0, the 1.1 GHz grade
------------------------------

Release 2.0 is a speed grade of release 1.1 for the chip's faster part,
with core_clk at 0.909 ns (1.1 GHz) in func and mbist. It has release 1.1's
function, register map and memory test, and it replaces the 1.0 GHz block in
place. Its layout was built anew from release 1.1's RTL at the new period
(runs/grade_1g1.rst), so every cell, wire and the clock tree differ, while
the boundary is release 1.0's.

An integrator of the grade keeps:

* the outline (193.32 x 289.98 um), the 633 signal pins with their layers,
  shapes, places and order, and the VDD and VSS straps on M8 and M9, which
  sign-off's frozen check holds to release 1.0's routed layout, so the LEF
  abstract is the same;
* the port budgets in ns (400 ps west, 500 ps north, 2.75 ns on the
  register port, 550 ps on the test pins), the port loads and drivers, the
  clock pins, the resets and their rules, and cfg_clk at 200 MHz;
* the register map, the memory test and its cycle count, and the scan pins
  with 16 chains.

An integrator of the grade changes:

* the timing models: imr_ss.lib and imr_ff.lib of the grade's hand-off
  (``make grade-handoff``, build/1g1/handoff/), written with core_clk at
  0.909 ns;
* the block's constraints: constraints/imr_1g1_func.sdc,
  imr_1g1_mbist.sdc and imr_1g1_shift.sdc, which are release 1.0's with
  core_clk at 909 ps in func and mbist. The bounds on the paths between the
  clocks and on core_rst_n follow the period (909 ps). Shift stays at
  100 MHz;
* the power budget: sign-off's estimate of the workload at TT is 167.5 mW
  (128.9 mW in the macros at the grade's 2.2, 3.85 and 1.32 mW, 3.0 mW of
  leakage), against 152.3 mW for release 1.1, and the static drop on the
  block's M9 straps is 1.88% on VDD and 2.33% on VSS;
* the scan patterns of chain 15, which now starts and ends on core_clk flops
  and crosses to the cfg_clk flops and back through two lockup latches
  (Scan, below);
* the GDS, netlist and SPEF, which are the grade's own.

The grade uses SLVT cells on its critical paths, 9.9% (10,002 of 101,380) in the signed layout of the standard
cells, within the specification's 25%. Its leakage at SS is counted in the
power figure above.

The grade's sign-off figures, from its release run on a clean checkout of
commit 5ea4d5c (runs/release_2.0.rst, ``SIGNOFF PASS imr_1g1``), against
release 1.1's:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 2.0
     - release 1.1
   * - core_clk in func and mbist
     - 0.909 ns
     - 1.0 ns
   * - setup slack at SS, worst path
     - +8.3 ps (scan_in[5] into a loader flop's scan input)
     - +9.7 ps
   * - hold slack, worst corner
     - +9.1 ps (a loader flop, FF)
     - +9.0 ps
   * - setup slack on macro paths, func SS
     - 106.5 ps
     - 223.3 ps
   * - clock tree at SS, core_clk registers
     - 361.8 to 398.9 ps, skew 37.1 ps
     - 358 to 411 ps insertion, skew 35.9 ps
   * - clock tree at SS, macro clock pins
     - 378.7 to 405.0 ps
     - see Clocks, below
   * - capture hold between the clocks, FF
     - +35.7 ps (cfg_clk to core_clk), +111.7 ps (core_clk to cfg_clk)
     - +57.2 ps (worst of both)
   * - power, workload at TT
     - 167.5 mW (macros 128.9, clock tree 9.9, leakage 3.0)
     - 152.3 mW
   * - static drop on the M9 straps
     - VDD 1.88%, VSS 2.33%
     - VDD 1.72%, VSS 2.11%
   * - standard cells in the layout, SLVT share
     - 101,380, 9.9%
     - 102,916, 0%
   * - utilization
     - 61.7%
     - 62.2%

Power and drop are conservative estimates, as for release 1.1: the macros
have typical-only views and their power is counted about twice
(runs/power.rst). The grade's bench runs at 0.90625 ns, 0.3% faster than
its clock, because the bench's cycle count needs a period whose edges it
divides exactly (runs/grade_1g1.rst).

Release 1.1
-----------

Release 1.1 changes the memory test so that a stopped run compares no read
that the macros did not receive (interface chapter, Stopped runs). The
change was made on the routed database of release 1.0 by ``make eco``, and
no other part of the layout was placed or routed again:

* Two AND2 cells were added beside the memory test controller's read
  pipeline registers, at (52.7, 198.5) and (51.3, 192.5) um, each in sites
  that filler and decap cells held.
* Five nets near the controller were routed again on M1 to M6. Every other
  wire, every via and every shape on M7 to M9 is that of release 1.0.
* No cell moved. The outline, the pins and their order, the clock tree and
  the supply grid are those of release 1.0, as sign-off's frozen check
  confirms against the 1.0 layout.

The views of release 1.1 are written by ``make handoff`` from the ECO
database into build/eco/handoff/ (``make handoff-1.0`` writes those of
release 1.0 into build/imr/handoff/). Against release 1.0's:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - release 1.1 against release 1.0
   * - LEF abstract
     - the same byte for byte: outline, pins, supply pins and obstructions
   * - SDC of func, mbist and shift
     - the same byte for byte
   * - netlist
     - two AND2x2 cells (eco_mbist_stop_read, eco_mbist_stop_read_tpl) and
       their two output nets added, and the D pins of read_d1 and
       read_tpl_d1 moved onto them; nothing else
   * - Liberty, SS and FF
     - the same pins and the same 2,498 tables; 23 tables at SS and 21 at
       FF differ, by at most 0.13 ps (the setup of rec_valid at SS) and
       otherwise 0.04 ps or less
   * - SPEF, SS and FF
     - the two new nets added, and the parasitics of 842 nets differ; that
       these are the touched nets and neighbours whose coupling changed was
       not checked net by net
   * - GDS
     - 165,156,048 bytes against 165,154,386: the two cells, the fill
       around them and the five nets' wires

``make views-diff`` (tests/views_diff.py) reads both sets of views and gives
these figures; they come from the release run of commit 5f17cb8 and ``make
signoff-1.0`` on the same build, so both sets of parasitics are sign-off's
extraction. The ports, their timing budgets and the supply pins are
unchanged, so a chip that integrates release 1.0 takes release 1.1 with new
views and no change of its own floorplan or constraints.

ECO flow
~~~~~~~~

``make signoff`` rebuilds the layout of release 1.0 from the frozen RTL,
constraints and flow, checks it against the release's digests, and then
applies the ECO: eco/eco.tcl loads a copy of the 1.0 database, applies the
netlist edit (eco/mbist_stop_edit.tcl), places each new cell in the free
sites nearest to its load, destroys the wires of the touched nets only,
routes them with the incremental global router and the detailed router, and
fills the sites left free. The flow's final report and GDS steps then write
the ECO database, DEF, netlist, SPEF and GDS into build/eco. The RTL and the
testbench of release 1.1 are release 1.0's with the patches of eco/, which
``make eco-src`` applies to a copy in build/eco/src. A later change is made
the same way, with a patch, a netlist edit and its change list
(eco/mbist_stop_changes.txt, which ``make eco-diff`` holds the ECO layout
to). runs/eco_1.1.rst records the ECO.

Outline
-------

The die is 193.32 um wide and 289.98 um tall (56,059 um2), with its origin
at the south-west corner. The outline was fixed at RTL freeze from the
frozen synthesis (specification, Outline) and is not changed by later runs.
The placement rows start 1.08 um inside the west, south and north edges and
run up to the east edge. The 21 single-port macros stand in five columns
along the east edge, and the template RAM stands west of them. The
line-buffer column at the east edge ends 0.02 um short of it.

The block routes its signals on M1 to M7 (the router used M2 to M7). M8 and
M9 hold only the VDD and VSS straps, so the chip may route over the block on
M8 and M9 wherever it keeps clear of those straps.

Hand-off views
--------------

``make handoff`` builds the views below from the routed database into
build/imr/handoff/ and then runs ``make check-handoff``, which reads each view
back against the routed DEF. It compares the abstract's outline, its 633
signal pins (name, direction, layer and shape), its VDD and VSS pins against
the M8 and M9 straps, and its obstructions. It also reads the ports and
nominal conditions of both Liberty models and checks that the SS clock tree
is slower than the FF one, and it compares the ports of the netlist and of
both SPEF files with the DEF. Each SDC must hold its mode's clocks and pins,
and the GDS must have imr_top as its only top cell. The check fails on any
difference. How it was seen to fail on a bad input is recorded in
runs/handoff_views.rst.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - file
     - corner or mode
     - contents
     - left out
   * - imr.gds
     -
     - The layout of imr_top, merged with the kit's standard cells.
     - The 22 macros are empty cells (fakeram_256x64, fakeram_256x128,
       fakeregfile_64x64), because the kit has no layout for them. The chip
       must put the real memories' layout in their place.
   * - imr.lef
     -
     - Outline, the 633 signal pins on their edges and layers, VDD and VSS
       pins made of the whole M8 and M9 straps, and obstructions over the
       whole die on M1 to M7 and the threshold-voltage layers.
     - Antenna figures of the pins. M8 and M9 carry no obstruction, since
       all their shapes are pins.
   * - imr_ss.lib
     - SS, 0.63 V, 100 C, func
     - Port checks and arcs of the func mode, with the clock tree delay of
       each clock pin, written from the SS SPEF.
     - Arcs of the mbist and shift modes (test_mode, scan_en and mbist_en
       have no arc, nor do the unread cfg_wdata[15:11] and cfg_wdata[31:27]).
       The port drivers of the constraints, and path exceptions given with
       -through or -to, which can only make the model tighter.
   * - imr_ff.lib
     - FF, 0.77 V, 0 C, func
     - As imr_ss.lib, written in a session of its own from the FF SPEF.
     - As imr_ss.lib.
   * - imr.v
     -
     - Routed netlist after scan stitching, clock tree and repair, with the
       22 macros as instances.
     - Tap, decap and filler cells, and supply connections.
   * - imr_ss.spef, imr_ff.spef
     - SS, FF
     - Parasitics of the sign-off run's extraction of the same layout.
     - Sign-off extracts with one set of RC rules for every corner, so both
       files hold the same extraction. The macros' insides are not
       extracted.
   * - imr_func.sdc, imr_mbist.sdc, imr_shift.sdc
     - func, mbist, shift
     - The block's constraints of each mode, written out from the routed
       database with every variable resolved.
     - Scan capture, which has no mode of its own. Port delays are given
       against a register clock pin inside the block (-reference_pin), so
       the files serve timing of the block alone.

spef.txt in the same folder names the source of each SPEF file. When no
sign-off run is newer than the layout, both files are the layout flow's own
extraction, and spef.txt says so.

The SRAM macros come with a Liberty model of the typical corner only (0.70 V,
25 C). Every macro path in the SS and FF models uses that view with a 10%
derate, so those paths, the macro powers and the IR drop computed from them
are estimates. The 30 ps of setup slack that every macro path keeps in func
at SS covers the model, and the closure run kept at least 223.3 ps
(``make check-macro-margin``).

Pins
----

Every pin is a rectangle on the die edge, on M4 or M6 at the west edge and on
M5 or M7 at the north and south edges. The east edge has no pin. The
abstract gives each pin's exact shape, and the table gives the span of each
port along its edge.

.. include:: integration_pins.inc

The 338 pins of the parser interface are packed at the west end of the north
edge, so the parser's wires converge there.

Port budgets
------------

An input or output delay below is the part of the cycle that the partner and
the wiring outside the block use, counted from the mean clock arrival at the
block's port registers. Minimum delays are 0. Every input is driven by a
BUFx4_ASAP7_75t_R in the constraints, and the loads are those of the last
column.

=====  ========================================  =========  ==========  ===========  ====
edge   ports                                     clock      input       output       load
=====  ========================================  =========  ==========  ===========  ====
west   rec_valid, rec_data, rec_pos, rec_ready   core_clk   400 ps      400 ps       4 fF
north  cand_valid, cand_modes, cand_geom,        core_clk   500 ps      500 ps       10 fF
       cand_ready, sort_valid, sort_ready,
       sort_modes
south  cfg_req, cfg_we, cfg_addr, cfg_wdata,     cfg_clk    2.75 ns     2.75 ns      6 fF
       cfg_ack, cfg_rdata
south  test_mode, scan_en, scan_in, scan_out,    core_clk   550 ps      550 ps       6 fF
       mbist_en, mbist_start, mbist_done,
       mbist_fail
south  core_clk, cfg_clk, core_rst_n, cfg_rst_n                                      6 fF
=====  ========================================  =========  ==========  ===========  ====

The budgets are the same in every mode, and only the periods change with
the mode. The chip's constraints must hold the pins of the last three columns
at the values given, on the nets that drive them.

=====  ===========================  ========  ========  =========  =======  ========
mode   SDC                          core_clk  cfg_clk   test_mode  scan_en  mbist_en
=====  ===========================  ========  ========  =========  =======  ========
func   constraints/imr_func.sdc     1.0 ns    5.0 ns    0          0        0
mbist  constraints/imr_mbist.sdc    1.0 ns    5.0 ns    0          0        1
shift  constraints/imr_shift.sdc    10.0 ns   10.0 ns   1          1        0
=====  ===========================  ========  ========  =========  =======  ========

Each mode's SDC sets the mode and sources constraints/imr_common.sdc, and
constraints/imr_flow.sdc serves the layout flow only. In func and mbist the
paths between core_clk and cfg_clk are bounded to one core_clk period
without clock latency and have no hold check. In shift the two clocks are
timed as one. core_rst_n is bounded to 1 ns and cfg_rst_n to 5 ns in every
mode, without a hold check. The specification (Clocks and modes) gives the
uncertainty and the derates.

Clocks
------

core_clk (1.0 GHz) and cfg_clk (200 MHz) are asynchronous to each other in
func and mbist, and the chip needs no phase relation between them. The
block's clock trees start at the two clock pins. The register-port master
must run on the cfg_clk that reaches the block's pin, or on a phase of it,
because the 2.75 ns budgets assume one clock on both sides. The same holds
for the reconstruction block and the parser on core_clk. In shift both clock
pins must carry the same tester clock, with edges aligned at the pins.

The table gives the clock arrival at the clock pins of the registers and the
macros, counted from the clock port. The figures are late rising-edge
arrivals with the derates, behind the BUFx4_ASAP7_75t_R that drives the port
in the constraints, and with the sign-off run's parasitics
(``make check-clock-tree``). The Liberty models carry the tree as the clock
tree delay of each clock pin, without the port driver.

.. include:: integration_clocks.inc

Power
-----

The block has two supply nets, VDD and VSS. Its mesh runs from the M1 and
M2 rails up to M9, and the chip's grid lands on the M9 straps. Sign-off
feeds each rail from supply bumps over the block, and the static drop of 3%
per rail is measured from those points (specification, Power grid).

=====  ===============  ==========================  ======================================
rail   bump columns     bump rows                   feed points under each bump
=====  ===============  ==========================  ======================================
VDD    x = 25 + 50k um  y = 25, 75, ... 275 um (6)  three on each strap of the pair,
       (k = 0 to 3)                                 at the bump's y and 6 um above and below
VSS    x = 50 + 50k um  y = 50, 100, ... 250 um     as VDD
       (k = 0 to 2)     (5)
=====  ===============  ==========================  ======================================

Each bump column c has a pair of M9 straps, 2 um wide and 1.2 um apart,
with their centres at x = c - 1.6 um and c + 1.6 um, so the pair spans
x = c - 2.6 to c + 2.6 um. The chip's bump or grid must meet both straps of
every pair. The M8 straps are 1.6 um wide at a pitch of 5.4 um for each net,
run west to east and end at the east edge. The abstract gives both layers as
pins. The table lists the straps of the closure run.

.. include:: integration_straps.inc

With the feed points of the table above, the closure run gave an estimated
static drop of 1.72% on VDD (12.0 mV, at the template RAM) and 2.11% on VSS
(14.8 mV, at the east line-buffer column). The drop is computed from
sign-off's estimate of the block's power in the workload run, 152.3 mW of
which 117.3 mW in the macros, and is conservative for the reason given in
the specification (Power grid).

The drop from the chip's bumps to the block's M9 adds to the block's own, so
the chip must feed the block at least as densely as the pattern above and
keep its own share of the drop within the chip's limit less 3%.

East edge
---------

The east edge has no pins, and other macros may abut it. The block's layout
reaches that edge, because the placement rows, the east line-buffer column,
the M1 and M2 rails and the M6 and M8 straps run up to it.

.. include:: integration_east.inc

A neighbour that abuts the edge must therefore keep its own shapes on M1 to
M8 and on the device layers at the kit's spacing from its west edge, and its
M8 at the height of the block's M8 straps must carry the same net or keep
that spacing too. The block was checked for DRC on its own only, so the chip
must run DRC across the joined edge.

Resets
------

The two resets may be released in either order. Each is asserted
asynchronously and released through two flops of its domain. The flops
reset on clock edges while the synchronized reset is low, so the domain's
clock must run. The synchronizer keeps the internal reset low for two edges
after the pin rises, so a pulse at the pin needs only to meet the minimum
pulse width of the synchronizer's flops.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - reset alone
     - falls at once
     - effect
   * - core_rst_n
     - rec_ready, cand_ready, sort_valid
     - The lists in progress, the written flags, the core's copy of the
       configuration and CU_COUNT are lost. After the release the core fetches
       the configuration, and until a CU at a picture start each CU returns
       its input order with LOST.
   * - cfg_rst_n
     - cfg_ack
     - The registers and their sticky bits return to their reset values. The
       core keeps its configuration and goes on.

The full rules are in the interface chapter (Resets). Because the core
fetches its configuration only when it leaves reset, and the register port
can answer only when it is out of reset, the release order does not matter.
Software then writes PIC_SIZE and CONTROL (ENABLE = 1), waits for CONFIGURED
in STATUS, and starts with a CU at (0, 0) or a write of 1 to
CONTROL.PIC_START.

The handshake outputs fall combinationally with their reset pin. To avoid a
partner sampling one of them inside its setup window, the reconstruction
block and the parser are reset together with core_rst_n, or core_rst_n is
asserted on a core_clk edge. The same applies to cfg_rst_n and the
register-port master (design review R15).

Scan
----

The block has 16 scan chains from scan_in[i] to scan_out[i]. In the closure
run they hold 983 to 984 flops each, 15,732 in all, and chains 1, 5, 9 and 13
pass their data unchanged while the other twelve invert it, because every
scan flop inverts and those four hold an even number of flops
(``make check-scan-chains``). The four flops
of the reset synchronizers and the macros are not on the chains. During scan
test the tester holds test_mode at 1 and mbist_en at 0, and scan_en at 1
while shifting. test_mode holds the synchronized resets inactive and opens
every clock gate. The chains shift at up to 100 MHz with both clock pins on
the tester clock.

Chain 15 is the only chain that passes from one clock domain to the other,
through the block's one lockup latch (DLLx1_ASAP7_75t_R). In release 2.0
chain 15 starts on one core_clk flop, passes to the cfg_clk flops and back
to the core_clk flops through two lockup latches, and ends on a core_clk
flop, so that no scan port meets a cfg_clk flop (design review G2). Where the chip joins
a chain of this block to a chain on another clock, it adds a lockup latch
there.

A capture (test_mode 1, scan_en 0) pulses only one of the two clock pins,
core_clk or cfg_clk, and the other stays low during that capture. The paths
between the two domains are bounded only in func and mbist, and no mode of
the block's sign-off times a capture in which both pins pulse together. The
layout flow still repairs hold between the two trees with both clocks
aligned, and the project's own capture check gives +57.2 ps at FF and
+168.1 ps at SS for that hold (``make check-capture-hold``), but patterns
must not rely on it.

Memory test
-----------

The memory test is started from the chip's test controller on the south
pins. Since the run overwrites the stored samples, mbist_en is raised between
pictures. While mbist_en is 1 the block accepts no beats and no candidate
lists. A rising edge of mbist_start while mbist_en is 1 starts March C- on
all 22 macros at once. mbist_done rises when the run ends, after 2,565
core_clk cycles in the closure run on the RTL and on the routed netlist
(bound 6,000), and mbist_fail then gives the OR of the per-macro results.

MBIST_STATUS on the register port reports one FAIL bit a macro, together
with DONE and the overall FAIL. The interface chapter (Memory test) maps each
bit to its line-buffer row and bank, store bank or the template RAM. A read
can return a value up to about 50 ns old, so it follows mbist_done by at
least that time. After the test the next picture starts with a CU at (0, 0)
or a write of 1 to CONTROL.PIC_START. Both instances in the chip can run
their tests at the same time.

Open items
----------

* The macros are typical-only models without layout. Their paths, power and
  IR drop are estimates, and DRC and LVS treat them as black boxes.
* Sign-off's DRC sampled 116 of the die's 580 windows.
* The east edge has not been checked against any neighbour.
* The Liberty models time the func mode only. Scan shift and the memory test
  are timed only in the block's own sign-off.
* The abstract has no antenna figures, so the chip's antenna check cannot
  see the gate area behind the block's inputs.
* A cfg reset just before the configuration copy that follows a core reset
  hands the core the registers' reset values, and the core then refuses
  traffic until software writes CONTROL again (interface chapter, Resets).
  The testbench runs a cfg reset in each cfg_clk cycle around a copy, but
  with one phase between the two clocks and one pulse width only.

Spare map
---------

.. include:: integration_spares.inc

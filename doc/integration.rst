Integration
===========

The unit is delivered as one hard block, imr, signed off as a block. Each
decode core places one instance in R0, with its west edge towards the
reconstruction block and its north edge towards the syntax parser. The east
edge has no pins, and other macros may abut it. The outline is about
176 x 264 um until it is fixed at RTL freeze (specification, Floorplan).

Clocks
------

core_clk (1.0 GHz) and cfg_clk (200 MHz) are asynchronous to each other in
func and mbist, and the chip needs no phase relation between them. The
block's clock trees start at the two clock pins, and its Liberty models
include their insertion delay in the port timing.

The register-port master must run on the cfg_clk that reaches the block's
pin, or on a phase of it, because the 2.75 ns budgets of the register port
assume one clock on both sides. The same holds for the reconstruction block
and the parser on core_clk. In shift both clock pins must carry the same
tester clock, with edges aligned at the pins.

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

The full rules are in the interface chapter (Resets). Because the core fetches
its configuration only when it leaves reset and the register port can answer
only when it is out of reset, the release order does not matter. Software
then writes PIC_SIZE and CONTROL (ENABLE = 1), waits for CONFIGURED in STATUS,
and starts with a CU at (0, 0).

The handshake outputs fall combinationally with their reset pin. To avoid a
partner sampling one of them inside its setup window, the reconstruction
block and the parser are reset together with core_rst_n, or core_rst_n is
asserted on a core_clk edge. The same applies to cfg_rst_n and the
register-port master (design review R15). The constraints bound each reset
pin to one period of its domain's clock, without a hold check.

Port budgets
------------

An input or output delay below is the part of the cycle that the partner and
the wiring outside the block use, counted from the mean clock arrival at the
block's port registers. Minimum delays are 0. Every input is driven by a
BUFx4_ASAP7_75t_R in the constraints.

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

Timing modes
------------

Each mode has an SDC file, which sets the mode and sources
constraints/imr_common.sdc. constraints/imr_flow.sdc serves the layout flow
only.

=====  ==========================  =====================================
mode   SDC                         chip holds
=====  ==========================  =====================================
func   constraints/imr_func.sdc    test_mode 0, scan_en 0, mbist_en 0
mbist  constraints/imr_mbist.sdc   test_mode 0, scan_en 0, mbist_en 1
shift  constraints/imr_shift.sdc   test_mode 1, scan_en 1, mbist_en 0
=====  ==========================  =====================================

The chip's constraints must hold the same values on the nets that drive
these pins. In func and mbist the paths between core_clk and cfg_clk are
bounded to one core_clk period without clock latency, and have no hold check.
In shift the two clocks are timed as one. The specification (Clocks and modes)
gives the periods, the uncertainty and the derates.

Scan and memory test
--------------------

The block has 16 scan chains from scan_in[i] to scan_out[i], balanced within
5%, whose lengths are recorded in runs/ after stitching. During scan test the
tester holds test_mode at 1 and both resets inactive, and scan_en at 1 while
shifting. The chains shift at up to 100 MHz with both clock pins on the tester
clock. Inside the block a chain passes between the two clock domains only
through a lockup latch. Where the chip joins a chain of this block to a chain
on another clock, it adds a lockup latch there.

A capture (test_mode 1, scan_en 0) pulses only one of the two clock pins,
core_clk or cfg_clk, and the other stays low during that capture. The paths
between the two domains are bounded only in func and mbist, and no mode of
the block's sign-off times a capture in which both pins pulse together. The
layout flow still repairs hold between the two trees with both clocks
aligned, and the project's own capture check reports that hold, but patterns
must not rely on it.

The memory test is started from the chip's test controller on the south pins.
Since the run overwrites the stored samples, mbist_en is raised between
pictures. A rising edge of mbist_start while mbist_en is 1 starts the run.
mbist_done rises after fewer than 6,000 core_clk cycles, and mbist_fail then
gives the OR of the per-macro results. MBIST_STATUS on the register port
reports one fail bit a macro (interface chapter, Registers). A read can return
a value up to about 50 ns old, so it follows mbist_done by at least that time.
While mbist_en is 1 the block accepts no beats and no candidate lists, and the
next picture starts with a CU at (0, 0) or a write of 1 to CONTROL.PIC_START. Both instances in the chip can run
their tests at the same time.

Power
-----

The block has two supply nets, VDD and VSS. Its mesh reaches M9, and the
chip's grid on M8 and M9 lands on the block's M9 straps. The block uses M1 to
M7 for signals, so the chip routes over it only on M8 and M9.

Sign-off feeds each rail from the bump pattern of the specification (Power
grid), and the 3% static drop is measured from those points. The chip's drop
from its bumps to the block's M9 adds to that of the block, so the chip must
feed the block at least as densely and keep its share of the drop within the
chip's limit less 3%. The macros account for an estimated 52.2 mW, and the
power of the whole block is recorded in runs/ from the workload run.

Hand-off views
--------------

``make handoff`` builds the views from the routed database into
build/imr/handoff/.

=================  ==============================  =====================================
view               file                            content
=================  ==============================  =====================================
layout             imr.gds                         merged with the kit's cells by KLayout
abstract           imr.lef                         outline, pins, obstructions on M1 to M7
timing, slow       imr_ss.lib                      SS, 0.63 V, 100 C
timing, fast       imr_ff.lib                      FF, 0.77 V, 0 C
netlist            imr.v                           after scan stitching, clock tree and routing
parasitics         imr.spef                        extracted from the routed database
constraints        imr_func.sdc, imr_mbist.sdc,    the three modes, written out from the
                   imr_shift.sdc                   routed database, self-contained
=================  ==============================  =====================================

The BIST register map is part of the interface chapter (Registers, Memory
test), and the results of the memory test in RTL and netlist simulation are
recorded in runs/.

Estimates
---------

The SRAM macros come with an abstract and a Liberty model of the typical
corner only (0.70 V, 25 C). Every figure that rests on a macro is therefore an
estimate: the macro paths in the block's SS and FF models, which use the
typical view with a 10% derate, the macro powers, and the IR drop computed
from them. The 30 ps of setup slack kept on every macro path covers the model.
The macros have no layout in the kit, so the GDS holds them as empty cells,
and the chip must place the real memories' layout in them. The outline and the
cell count remain estimates until RTL freeze.

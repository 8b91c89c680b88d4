Design review
=============

The architecture was reviewed before any design work by reviewers who had no
part in it. They worked concrete cases through it and recomputed its budgets,
and each finding below carries the case that fails without its fix. R1 to R12
are the findings of that review, and the fix of each is part of the
specification. R13 to R15 were found later, while the budgets of the
specification were derived, and change nothing in the architecture so far.
R16 to R19 come from a second review of the plan, made by reading the plan
and the requirements, and each was then run on the design as it stood. R20
was found by a bench probe after the RTL freeze. R21 to R31 come from a review
of the first signed-off layout and its records, and from the tests written
for them. R24 and R31 were found by bench probes during that work. R32 to R38
come from the memory test cases of release 1.1: a stop in every kind of cycle
of a run, and resets and changes of mbist_en around a run, each simulated on
the patched copy and on release 1.0. G1 to G4 come from a review of the plan
of release 2.0, the 1.1 GHz grade, made with the requirements, the grade's
limits, the bench and the grade's plan. G5 was found in the grade's bench
runs at its own period; that review had read the bench's waits at the new
period as sound. S1 to S5 come from a review of the spare-cell plan of
release 2.1, made with the requirements, the whole plan, the earlier
findings, the sign-off command's notes on spares, ECOs and frozen checks,
and the project's flow, records and own checks. F1 to F7 come from cases
run at the block's ports against release 2.1's RTL, with LANES at 4 and at 6.
F1 to F6 are fixed in release 3.0, and F7 stays a listed miss.

The last column names the testbench run or the layout run that covers the
finding. Results are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
   * - R1
     - At the end of CTU 1 the copy into the line buffer stops at x = 247,
       inside the word x = 246 to 251. A whole-word write puts the new row's
       x = 248 to 251 over the old row's, which the first CU of CTU 2 at the
       CTU-row top still reads (its corner is at x = 251). Two of every three
       CTU boundaries split a word.
     - high
     - A split word is written by read-modify-write.
     - ctu_row
   * - R2
     - A 16x16 CU at CTU-local (16, 16) has its reference corner at (11, 11).
       That sample and the samples (11..15, 11) and (11, 11..15) were written by
       the CU at (0, 0) but fell outside the first availability rule, so they
       were substituted, and mode 50 scored the left template against a flat
       value.
     - high
     - Inside the current CTU a sample is available when y < y0 and
       x < x0 + W, or x < x0 and y < y0 + H, which includes the corner.
     - edges
   * - R3
     - The store is circular in x, so a store column and its written flags
       serve different CTUs in turn. The CU of CTU c+1 at x = 16 finds its
       left columns already flagged by the earlier CTU that used the same
       store columns, while that CTU's last CU is still being reconstructed,
       and starts at once on the old samples. CTU 59 of a row and the first
       CUs of the next row fail the same way.
     - high
     - Flags are cleared when their column is copied, and a CU waits on flags
       of its own CTU only after the copy of the previous CTU is done.
     - ctu_row, with the reconstruction side slowed down
   * - R4
     - In a picture one CTU wide the CU at (0, 128) reads rows 125 to 127 at
       x = 0 to 35 before the only CTU of row 0 is complete and copied, and
       gets the previous picture's samples. In a picture two CTUs wide a 32x32
       CU at (96, 128) reaches x = 163.
     - high
     - A CU that reads the line buffer waits until it holds the row above at
       every x that the CU reads.
     - narrow
   * - R5
     - An 8x32 CU has Wt = 12 and Ht = 36. A top side of 25 samples is too
       short, since mode 66 on the last row of the left template reads
       samples 40 and 41, and modes 61 to 66 read past the end. 32x8 with modes
       2 to 7 is the mirror case, and 16x8 at a CTU-row top fails with mode 2.
     - high
     - Each side holds Wt + Ht + 1 samples, with the extension substituted,
       at most 73 a side and 146 in all.
     - edges
   * - R6
     - M5 and M7 run north to south and the macros obstruct M1 to M4, so only
       M6 crosses the band. The first estimate put 798 wires for store column
       2, 900 line-buffer read bits and 190 address and MBIST wires on it,
       1,888 before any write data, against about 2,570 usable M6 tracks. The
       wide outline cannot hold the 252 um store column.
     - high
     - Crossing traffic is capped at 70% of the usable M6 tracks. The store
       merge sits in the channel, each line-buffer row has one 60-bit write
       bus for its banks, and bank addresses are decoded in the channels. The
       wide outline is dropped.
     - first global route (runs/), M6 use over the band and the congestion
       map
   * - R7
     - A line-buffer row's five banks stand over 210 um. A five-way mux per
       bit inside a 12 um channel needs 600 to 720 vertical wires a row, or
       1,200 to 1,440 for the two rows of one channel, against about 770
       vertical tracks on M3, M5 and M7.
     - medium
     - Each bank's 60 read bits go straight west over the bank's height, and
       the bank rotation is done in the loader. The channels keep only the
       collars, the merge and the address decode.
     - placed and routed timing of the line-buffer read path at SS (runs/),
       with the 30 ps macro margin
   * - R8
     - The first round of a 16x16 CU holds planar, DC, 50 and 18. Mode 50
       takes row 0 in the first cycle while the three others need column 0,
       which spans all four words of the block, and the template RAM gives one
       word a cycle.
     - medium
     - Each block is staged in a 16-sample register one block ahead of the
       lanes. Staging the first block is part of the 28-cycle load step,
       which leaves 6 cycles of the latency bound.
     - latency16
   * - R9
     - A 32x32 CU after a 16x16 CU writes all 64 words of the template RAM
       while rounds 2 to 6 of the 16x16 CU still read words 0 to 31.
     - medium
     - A CU of more than 8 blocks loads only when the RAM is idle and uses
       both halves.
     - stream16, second part
   * - R10
     - core_rst_n falls in a cycle with rec_valid and rec_ready high. The
       flops reset at the next edge with rec_ready still high, so the source
       counts a beat as delivered. A core reset in mid-picture also clears the
       written flags, after which the first CU of the next CTU waits for edge
       columns that are never sent again, and the core's copy of the
       configuration returns to its reset value.
     - medium
     - Each domain's reset forces its handshake outputs inactive directly.
       After a core reset the core requests a full copy of the configuration,
       and until a picture start each CU returns its input order with
       the sticky bit LOST. A cfg reset alone leaves the core running.
     - core_reset, cfg_reset, each with an access in the first cycle after
       the reset ends
   * - R11
     - The DC rule said both that no boundary filter is applied and that DC
       follows Section II B, whose equations (3a) to (3c) filter row 0 and
       column 0. 32 of the 128 scored samples of a 16x16 DC candidate depend
       on the reading.
     - medium
     - DC predicts its DC value at all positions, without boundary filters.
     - edges
   * - R12
     - For a 16x16 CU at (128, 32), rows 48 to 67 of the reference column lie
       in the left CTU's edge columns. One rule made them available and the
       below-left rule unavailable, and mode 2 reads rows 48 to 51.
     - medium
     - Below-left samples are unavailable only inside the current CTU. The
       left CTU is complete, so its edge columns are available in all rows
       of the CTU row.
     - edges
   * - R13
     - The outline at 56% must be about 256 um tall to hold the 252 um store
       column with its halos and the supply straps at the die edge, which
       needs at least 5,300 um2 of cells. 50,000 cells at an average of
       0.10 um2 give 5,000 um2 and a die of 170 x 255 um, which leaves 2.6 um
       above the column for the halos, the straps and the row margins.
     - medium
     - None needed. The frozen RTL synthesizes to 12,230 um2 of cells, so
       the outline is 193.32 x 289.98 um and the column has 38 um to spare.
     - cell area of the first full synthesis (runs/) and make check-floorplan
   * - R14
     - After the fix of R6 the traffic over the store columns is 1,790 wires
       (160 for beats, 360 store read bits, 180 line-buffer write bits, 900
       line-buffer read bits and the 190 address and MBIST wires of the first
       estimate), against a cap of 1,799. Scan stitching by location puts the
       collars' compare flops on chains, and five chain segments that enter
       and leave the channels add 10 crossings, which exceeds the cap.
     - low
     - None. The 190 wires count one address a bank, and the decode in the
       channels removes most of them. The first global routes, scan and clock
       included, used 46% to 51% of the free M6 tracks over the store columns.
     - first global route (runs/), M6 use over the band
   * - R15
     - core_rst_n falls a few picoseconds before a core_clk edge while
       rec_valid and rec_ready are high. rec_ready then falls inside the
       setup window of the reconstruction block's flop, which can resolve
       either way or become metastable. cfg_ack and cfg_rst_n behave the
       same towards the register-port master.
     - low
     - None in the unit, because the transfer of that cycle is lost with the
       unit's state either way. The partners are reset together with the
       unit, or the reset is asserted on a clock edge (doc/integration.rst).
     - core_reset and cfg_reset at cycle level, without simulating
       metastability
   * - R16
     - In the first CTU row only the upper half of CTU 0 is written, the rest
       of CTU 0 and CTU 1 are inter CUs, and the list of the 16x16 CU at
       (256, 0) arrives early. It reads x = 251 to 255 from CTU 1, whose store
       columns still carry CTU 0's samples and flags. A CU that tested only
       the flags of its own CTU would start at once on the old samples.
     - high
     - Already handled. A CU tests flags only in a CTU that the writer has
       reached, whose columns the previous copy cleared. The CU at (256, 0)
       waits until the writer fills CTU 1 and the samples it reads there are
       written. The interface chapter now says so.
     - ctu_row, with 8x8, 16x16 and 32x32 CUs at (256, 0) and slow beats
   * - R17
     - A core reset in mid-picture leaves the unit dropping beats and
       returning input order until a CU at (0, 0). A picture whose first CU is
       inter or 64x64 sends no list at (0, 0), so the unit never leaves that
       state, after the first reset as well.
     - high
     - CONTROL.PIC_START starts a picture from software between pictures. Its
       cfg_ack waits until the core has taken the start, and rec_ready and
       cand_ready stay low until the writer has started the picture.
     - core_reset, with pictures that open without a list at (0, 0)
   * - R18
     - Scan capture (test_mode 1, scan_en 0) is in no mode of the sign-off,
       and func and mbist time the two clocks as asynchronous. With both
       clock pins on the tester clock and a core_clk tree 100 ps longer than
       the cfg_clk tree, a configuration bit can reach its core flop inside
       the hold window and capture the new value.
     - medium
     - A capture pulses only one of the two clock pins (integration notes).
       The layout flow keeps hold between the two clocks, and the project's
       own check times a capture with both pins pulsing at SS and FF.
     - make check-capture-hold on the routed layout
   * - R19
     - cfg_rst_n pulses alone during decoding, and later core_rst_n pulses
       alone. The core's full copy then brings the registers' reset values,
       and pictures would be scored for the wrong size.
     - medium
     - None needed. CONTROL.ENABLE resets to 0, so the core copies ENABLE 0
       and accepts no beat and no list until software writes the
       configuration again.
     - cfg_reset, with a core reset after a cfg reset
   * - R20
     - A 16x16 CU at (128, 128) whose last neighbour beat completes the CTU to
       its left waited until the writer had copied that CTU and entered the
       CU's own CTU, and its sorted list came 302 cycles after that beat,
       against the bound of 240.
     - high
     - A CU at the top-left corner of its CTU reads no sample of that CTU, so
       it starts while the writer still fills or copies the CTU to its left,
       as the plan intended. It took 229 cycles in the closure run of commit
       3835221.
     - latency16, with CUs at the corners (128, 0), (256, 0) and (128, 128)
   * - R21
     - The M9 straps under the bump columns were 4 um wide, where the design
       rule manual allows 2 um of M9. The deck passed them only because it
       codes that rule as two shrinks of 1 um.
     - medium
     - Two 2 um straps 1.2 um apart under each bump column, and the bump
       pattern feeds both straps of a pair at three points each. The
       estimated drop is about that of the 4 um straps (VDD 1.72%, VSS 2.11%
       in the closure run of commit 3835221).
     - runs/ir_grid.rst (r13, r13b, r14); sign-off ir and drc of the closure
       run
   * - R22
     - Synthesis warns that seven reads can pass the end of their arrays
       (row_flags, edge_data and lb_rdata in the writer, top_even, left_even,
       srot_tail and tbuf in the loader), because their indices are wider than
       the arrays. Such a read gives x in simulation and any value in the
       netlist.
     - low
     - None needed. Each index is in range in every cycle in which its read is
       used (microarchitecture chapter, writer and loader). It can be out of
       range only in flops without reset, before their first load.
     - make check-index, every bench run with the seven index checks bound in
       (runs/array_bounds.rst)
   * - R23
     - cfg_rst_n pulses for 2 ns in the cycle in which a PIC_SIZE write is
       acknowledged in mid-picture, or in the next. cfg_ack was gated by the
       pin alone and its flop clears only at the next cfg_clk edge, so
       cfg_ack rose again while the register port was in reset. The master
       took its write as done, and the reset cleared it.
     - medium
     - cfg_ack is also gated by the synchronized cfg reset, so it stays low
       until the port leaves reset, and the waiting write is served again.
     - cfg_reset,cfg_copy_reset, with cfg_rst_n in each cycle from two before
       copy_req to two after its acknowledge, in mid-picture and after a core
       reset (runs/cfg_copy_reset.rst)
   * - R24
     - A 0.3 ns core_rst_n pulse between two edges, while a beat is being
       taken, left rec_ready high at the next edge while the core was still in
       reset, so a beat could be accepted by logic in reset.
     - medium
     - rec_ready, cand_ready and sort_valid are also gated by the synchronized
       core reset, as cfg_ack is.
     - core_reset, with a pulse shorter than a cycle
   * - R25
     - A line-buffer copy about ten cycles slower at a CTU's end (mutant 97)
       passed every run, because nothing bounded how long rec_ready stays low
       at a CTU's end, and the reconstruction block's 240-cycle loop runs
       through that time.
     - medium
     - The interface chapter bounds it by the CTU's place in its row: 84, 92,
       95 or 98 cycles with no list in progress, and 60 more for each list
       in progress.
     - every bench run (runs/ctu_end_ready.rst), and the mutants, where
       malformed now catches the slow copy
   * - R26
     - The shift simulation of make check-scan had never been seen to fail,
       so a chain that inverts or drops bits might pass it.
     - low
     - None needed in the design. The simulation was run on a netlist whose
       scan path has one buffer turned into an inverter, and it failed on
       that chain.
     - runs/checks_routed.rst
   * - R27
     - The routed layout held 105,651 cells against 87,164 synthesized. Of
       7,297 hold buffers, 5,074 sat on scan shift paths, added because the
       flow repaired hold to 20 ps on top of the specification's 10 ps of
       hold uncertainty.
     - low
     - The flow repairs hold to 10 ps, which covers the difference between
       its extraction and sign-off's. Run r14 had 3,974 hold buffers and
       102,199 cells, with sign-off hold at +9.3 ps, and the closure run of
       commit 3835221 had 4,013 hold buffers and 102,914 cells, with sign-off
       hold at +9.0 ps.
     - runs/cells.rst
   * - R28
     - Sign-off adds the specification's per-macro power to each macro's
       Liberty power, so the macros' estimated 117.3 mW exceeds the 52.2 mW that
       the specification gives for all 22 at full rate.
     - low
     - None in the design. The power record splits the figure by macro kind,
       and the documents mark power and IR drop as conservative estimates.
     - runs/power.rst
   * - R29
     - The router's crosstalk repair is off, and no check judges noise, so a
       coupled net could fail in silicon without any report showing it.
     - low
     - None. No limit of the specification covers noise and sign-off has no
       noise check, so the router's crosstalk repair stays off and its effect
       was not measured. The README lists crosstalk among the checks not run.
     - none
   * - R30
     - doc/index.rst gave about 50,000 cells and doc/integration.rst an
       outline of about 176 x 264 um, figures from before the RTL freeze.
     - low
     - Every figure in doc/ and the README comes from a named run.
     - the documents
   * - R31
     - mbist_en taken low in the cycle of an element's first read leaves FAIL
       bits set for macros without a fault, because the compare of the read
       that was not made still takes place.
     - low
     - None in release 1.0, whose interface chapter states that the FAIL bits
       and mbist_fail are a result only while mbist_done is 1. Release 1.1
       fixes it (R32).
     - mbist_abort with +stop_cycle, run outside the bench's list
       (runs/mbist_results.rst)
   * - R32
     - The stop of R31 also sets FAIL bits in the first read of down(r1, w0)
       (cycle 1,793 of a run, 0x801F_FFFF), and in the first read of
       up(r0, w1) (cycle 257, 0x801F_FFFF) after a stopped run has left ones
       in word 255. A stop in cycle 769 with macro 3's stuck bit already
       found reads 0x803F_FFFF instead of 0x8000_0008, so the fault is hidden
       among false ones.
     - medium
     - Release 1.1 gates the first stage of the controller's read pipeline
       with mbist_en, so a read issued with mbist_en at 0 is not compared.
       The interface chapter gives the FAIL bits, DONE and the pins after a
       stop in each kind of cycle.
     - mbist_stop, mbist_stop_fault and the netlist rows of the same names
       (runs/mbist_stop_modes.rst)
   * - R33
     - mbist_en taken low after the run's last read but before mbist_done
       rises (cycles 2,561 to 2,563) leaves DONE at 0, although every read
       has been compared and the FAIL bits are final.
     - low
     - None in the RTL. The interface chapter states that mbist_en stays 1
       until mbist_done rises, and that only DONE at 1 marks a whole run.
     - mbist_stop, stops in cycles 2,560, 2,563 and 2,564
   * - R34
     - A single cycle of mbist_en at 0 in mid-run ends the run for good.
       mbist_done then stays 0 with mbist_en back at 1, and a tester that
       waits for it waits forever. In release 1.0 that cycle in an element's
       first read also sets FAIL bits, as in R31.
     - low
     - None in the RTL beyond R32. The interface chapter states that a run
       does not go on after a stop, and that a new start runs whole, also
       from the first cycle after mbist_en returns to 1.
     - mbist_stop (one cycle in cycle 1,281), mbist_reenable
   * - R35
     - A core reset during a run: the interface chapter did not say what the
       run, the pins and MBIST_STATUS do. The register port keeps the status
       captured before the reset until the first transfer after it, so
       "at most about 50 ns old" did not hold across a core reset. The reset
       also changes the core's status words while a transfer may be under
       way, so that one transfer can mix old and reset bits in silicon, which
       no simulation shows. A level of mbist_start held across the reset
       starts a run after it.
     - low
     - None in the RTL. The interface chapter states the outcome, and that
       CU_COUNT, STATUS.CONFIGURED and MBIST_STATUS are read at least 50 ns
       after the core leaves reset.
     - mbist_core_reset; the held level by a scratch run only
   * - R36
     - A cfg reset during a run: the chapter did not say whether the run goes
       on, or what MBIST_STATUS reads after it (0 until the first status
       transfer, about 50 ns).
     - low
     - None in the RTL. The run goes on, and the interface chapter states the
       reads and that a start in the first cycle after is ignored.
     - mbist_cfg_reset
   * - R37
     - mbist_en raised while a CU is scored: the chapter only said not to do
       it. The CU and the lists already accepted are scored with the test's
       data and return their modes in another order than the model's.
     - low
     - None in the RTL. The collars keep every functional access from the
       macros while mbist_en is 1, so a run started then is not disturbed.
       The interface chapter states the outcome and the restart of the
       picture.
     - mbist_during_cu
   * - R38
     - mbist_en at 0 for a few cycles in mid-run lets rec_ready and cand_ready
       rise, and a list taken then is scored after mbist_en rises again,
       while the macros belong to the test.
     - low
     - None in the RTL. The interface chapter states it with the outcome of
       R37.
     - mbist_reenable (no list is offered in the window)
   * - G1
     - An open-items row of ``*`` would open every level, not only the grade.
       A row for release 1.0's setup slack in func at SS would then pass the
       lock check, and release 1.0's sign-off would end open with exit 0, so
       make signoff-1.0 would still pass.
     - high
     - The open-items list admits only the grade's items (``imr_1g1*``).
       Releases 1.0 and 1.1 may list only rows for faults of the sign-off
       command itself.
     - sign-off lock check; make signoff-1.0 and make signoff-1.1 in the
       release 2.0 run
   * - G2
     - The bounds on the clock crossings and on core_rst_n are 1,000 ps with
       the reason of one core period. Kept at 909 ps periods, they would be
       1.1 periods. Bound at the period, the path from u_regs.copy_height4
       on cfg_clk to scan_out[15] falls from +28.0 ps to about -63 ps.
     - medium
     - The grade's constraints come from release 1.0's with the core period
       as their only input, and the bounds follow it. The last scan chain
       starts on its cfg_clk flops and ends on a core_clk flop, so no cfg_clk
       flop drives a scan output.
     - sign-off slack of the grade in func and mbist; runs/grade_1g1.rst
   * - G3
     - The bench bounds rec_ready low at a CTU's end by 84, 92, 95 or 98
       cycles. The writer's copy issues a store read only after the previous
       read's last select, so a register added in that loop costs a cycle per
       read: 89 to 90 cycles in CTU 0 and 97 to 99 in an inner CTU.
     - medium
     - The CTU-end bound is kept with interval, latency and memory test
       cycles by any retiming of the grade. The copy's read loop is not
       retimed.
     - every run of the bench on the grade's RTL
   * - G4
     - A pin check of the project's own would repeat a check that sign-off
       makes.
     - low
     - The grade's sign-off configuration holds a frozen table against
       release 1.0's routed layout: ports, pins, pin order and outline, and
       the M8, V8 and M9 layers.
     - sign-off frozen check in the grade's run
   * - G5
     - The bench patch's release_list drove mbist_en low through the clocking
       block and counted its fall from the edge after the task's call. That is
       the edge at which the drive lands only when the call falls on a
       core_clk edge, as it does at 1.0 ns, where cfg_clk's edges are core
       edges. At 0.90625 ns the runs with mbist_core_reset, mbist_cfg_reset
       and mbist_reenable failed on that line alone ("the waiting list was
       taken at edge 2"), while the design took the list at the first edge
       that sampled mbist_en at 0. Gate simulation, mutants and coverage
       could not be judged.
     - high (blocked the grade's sign-off)
     - In the bench patch only: release_list waits for the drive of mbist_en
       to land and counts from that edge. The check is unchanged: the list
       goes in at the first edge that samples mbist_en at 0, and any other
       edge fails. No RTL change.
     - make check-release-list: the three runs at eight periods from 0.875
       to 1.25 ns; a scratch copy that takes the list one edge late fails
       release_list at 1.0 and 0.90625 ns with its message; release 1.0's
       stopped reads still fail on its RTL. The grade's bench, gate
       simulation, mutants and coverage in its release run
       (runs/grade_1g1.rst, The bench at the grade's period)
   * - S1
     - Spares inserted after global placement run legalization, repair, the
       tree and the route again on a layout with +8.3 ps of setup and
       +9.1 ps of hold. The grade's attempts 3 to 5 differed only in pin
       handling and moved routed setup from +22.1 to +10.9 ps and hold from
       +9.5 to +6.0 ps, and a rebuilt tree moved one path's clock penalty by
       16 ps.
     - high
     - The spares go into release 2.0's routed database as an ECO, into free
       sites, with every existing cell kept. Only the spares' tie nets and
       the leaf nets of the spare flops are routed again. The frozen table
       keeps placement, netlist and clock tree with the spares excepted.
     - sign-off of imr_1g1_spare at 0.909 ns with its frozen table and the
       goals cells_moved 0 and cells_added 2,144, in the release run of
       release 2.1 (runs/spare_2.1.rst)
   * - S2
     - One 20 um grid over the core cannot give both about 90 groups and a
       reach of 20 um. The channels have only 8.8 um of rows, and a grid
       column falls in them only for a 3.3 um window of origins. Over all
       origins, dropping the points over macros gives 70 to 102 groups with a
       worst distance of 24.5 to 118 um, and moving them to free rows gives
       126 to 150 groups.
     - medium
     - Groups stand by region: a grid of at most 20 um in the logic region,
       one column down each channel, the rows south of the columns, and
       grids of 10 um around the units most likely to be fixed. The count
       comes from the ECO run (152), and the reach is judged against 20 um
       plus half a group's row.
     - make check-spares on the spare layout: 152 groups as planned, the
       farthest standard cell 19.28 um from a whole group against 23.32 um;
       the derivation in the specification (Floorplan, Spare cells)
   * - S3
     - The dense groups were planned at the south edge, but the one fix so
       far (R31, R32) put its gates at about (52, 195) um beside the memory
       test controller's read pipeline, and no scan flop has the asynchronous
       reset of the synchronizers' flops. A fix near the controller finds only
       the 20 um grid, and a fix of a reset synchronizer finds no flop of its
       type.
     - medium
     - The dense regions are found by query on the placed database
       (u_memories.u_mbist, u_regs, and the registers with an asynchronous
       reset). Groups of u_regs and of both reset synchronizers hold a
       DFFASRHQNx1, the synchronizers' type.
     - make check-spares: the dense region holds 44 groups as planned, 28
       over u_mbist (x 45.4 to 81.6, y 127.4 to 196.6 um), 14 over u_regs and
       one at each synchronizer, 16 of them with the asynchronous-reset flop
   * - S4
     - A metal-only fix keeps the instance name spare_12_flop0. A scan check
       that skips spare_* then passes a working register with its scan pins
       tied and on no chain, so full scan is lost without a failure.
     - medium
     - The own checks set a cell aside as a spare by its connections: every
       input but the clock on a tie net, and no load on any output. Each
       check prints how many it set aside.
     - make check-scan-spare-used: a copy of the spare layout with
       spare_12_flop0 put ahead of an input of a working gate, scan pins still
       tied, fails the scan check with "1 scan flops are on no chain"
   * - S5
     - The reach figure cannot see a missing interior group. On a 20 um grid
       the four neighbours of a removed interior group keep the worst
       Manhattan distance at exactly 20 um, and only an edge or corner group
       raises it.
     - low
     - The spare check also compares the groups found by their tie
       connections, each with its cells, against the planned list
       (eco/spare_plan.tsv).
     - make check-spares-bad: a copy without interior group 34 fails with
       "group 34 (logic) at (43.31, 125.80) um is missing", and one without
       spare_109_arflop0 fails with that cell missing from group 109
   * - F1
     - PIC_SIZE written to 256 x 256 while the core is in reset, after a
       picture of 128 x 64, alone or after CONTROL = 1: the core took a copy
       requested at the start of the reset with the old words, became
       CONFIGURED and started the next picture as 128 x 64, so every list
       below y = 64 or right of x = 128 returned with GEOM and those beats
       were dropped with REC. With CONTROL = 0 written as well, cand_ready
       was high for about 30 cycles and a list was taken.
     - high
     - The core calls for its copy only after its reset has ended, and only
       a copy requested after that configures it. A request already pending
       then is acknowledged without effect, and a PIC_START that it carries
       goes with the fresh copy.
     - core_reset_config, which fails on release 2.1's RTL (make
       bench-before, as for F2 to F5)
   * - F2
     - A list of a finished picture taken after its last CTU's copy (in a
       picture of one CTU, also while that copy runs) never returned, and
       cand_ready then stayed low until a core reset. At the end of a
       picture the writer went back to CTU (0, 0), so every CTU seemed to
       be the writer's or ahead of it.
     - high
     - After the last copy of a picture the writer stands in CTU row 64,
       past every CTU row, until the next picture start, so such a list
       returns its input order with ORDER. Beats sent then set REC.
     - picture_end_list, which fails on release 2.1's RTL
   * - F3
     - The 16x16 CU at (0, 128) of a picture 256 to 640 wide, waiting for
       the block (8, 124) that completes CTU (0, 0), returned 4,966 to 9,263
       cycles after that block, once the whole CTU row above had been
       written, against the 240-cycle bound. A CU in CTU column 0 could
       start only once the writer reached its own CTU.
     - medium
     - A CU at x = 0 at the top of a CTU row reads only the line buffer at
       x below 72. It may start once the writer is in the row above at a
       column other than 0, which comes only after the copy of the row's
       first CTU has ended.
     - row_start_latency (FIGURE row_start_latency_cycles, at most 240),
       which fails on release 2.1's RTL
   * - F4
     - A GEOM list (a size code 3, or a 16x8 list across a CTU edge) in a
       CTU that the writer had left set GEOM only (STATUS 0x101), not GEOM
       and ORDER (0x105). Such a CU went straight to input order, and ORDER
       came only from the loader's compare.
     - low
     - The sequencer compares the head CU's CTU with the writer's, as the
       loader does, and a CU with GEOM or LOST behind the writer sets ORDER
       as well.
     - geom_order, which fails on release 2.1's RTL; the registers test's
       lists after a finished picture now read ORDER too
   * - F5
     - After a core reset, a list at (0, 0) with a size code 3 set GEOM only
       (STATUS 0x101), although it starts no picture; the next list then
       set LOST.
     - low
     - LOST spares a CU at (0, 0) only where it starts a picture.
     - origin_lost, which fails on release 2.1's RTL
   * - F6
     - mbist_en was never timed. Every mode held it by case analysis, and
       the layout flow's constraints took no path from it, yet it reached
       rec_ready and cand_ready through gates alone and the collars and the
       controller without a common flop. The budgets left -80 ps for
       cand_ready at 1.0 ns (-171 ps at 0.909 ns) and +20 ps for rec_ready
       (-71 ps).
     - medium
     - Two flops sample mbist_en at every core_clk edge, one for the
       traffic ports and one for the collars and the controller, so every
       use acts from the cycle after the edge. Release 3.0's constraints
       time the pin in func and mbist and in the layout flow. The interface
       chapter gives the new edges.
     - sign-off slack of release 3.0 in func and mbist; release_list,
       mbist_stop and mbist_reenable at the new edges, on the RTL and, with
       +mbist_en_flopped, on the routed netlist
   * - F7
     - At every picture width, a CU at x = 0 at the top of a CTU row waits
       for all of the first CTU of the row above, because it reads only the
       line buffer and the line buffer takes a CTU's rows only once the CTU
       is complete. With that CTU's last block (124, 124) 602 cycles after
       the block (8, 124), the last that the 16x16 CU at (0, 128) reads,
       sort_valid came 808 cycles after the block (8, 124) at four lanes and
       778 at six in pictures 256 to 640 wide, and 815 and 785 in a picture
       128 wide, against 240; that is 206 and 176 (213 and 183) after the
       CTU's last block.
     - low
     - None in release 3.0. The interface chapter (Candidate lists and
       sorted lists; Throughput and latency) and the specification
       (Pipeline and budgets) state the wait and the miss at every width.
       In decode order the reconstruction reaches such a CU only after the
       whole CTU above. In a picture one CTU wide that CTU's last block is
       the last beat before the CU's own, and sort_valid comes 213 cycles
       (183 at six lanes) after it; in wider pictures the rest of the row
       above comes in between, and no run measured the wait with that
       traffic.
     - narrow_row_start (FIGURE narrow_row_start_cycles, 128 wide), which
       fails on every release and stays outside the sign-off runs; make
       bench-before shows it failing on release 3.0's RTL, and with
       tests/row_start_probe.patch (row start cases) at 128 to 640 wide at
       four and six lanes

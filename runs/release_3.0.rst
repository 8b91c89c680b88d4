Release 3.0: functional fixes laid out anew
===========================================

Release 3.0 is the 1.1 GHz grade with the fixes of design review F1 to F6,
as two patches on release 1.1's RTL and bench (fix/rtl.patch, fix/tb.patch),
laid out anew by the grade's flow in release 2.0's outline, pins and grid
(``make fix-gds``, flow/config_fix.mk, constraints/imr_fix_*.sdc). The
fixes touch imr_regs (the copy after a core reset), imr_writer (row 64
after a picture), imr_loader (ctu_above), imr_seq (ORDER and LOST of GEOM
lists) and imr_top (two flops on mbist_en). Since mbist_en is now flopped,
the constraints time it in func, mbist and the layout flow.

Cases and tests
---------------

Each new test fails on release 1.1's RTL with the defect's message and
passes on release 3.0's, at four and at six lanes (``make fix-bench-before``
repeats the failures on every CI run).

==================  ==============================================  ===============================
test                release 1.1's RTL                               release 3.0's RTL
==================  ==============================================  ===============================
core_reset_config   a list taken with CONTROL written 0 in reset    pass
picture_end_list    list (136, 8) taken, no sorted list in 1,000    pass, ORDER after 13 cycles
row_start_latency   2,865 cycles (256 wide) to 9,265 (640 wide)     206 (four lanes), 176 (six)
geom_order          STATUS 0x101, expected 0x105                    pass
origin_lost         STATUS 0x101, expected 0x109                    pass
narrow_row_start    815 cycles (785 at six lanes)                   815 and 785, a listed miss (F7)
==================  ==============================================  ===============================

Three existing checks changed with the fixes. The registers test's lists
after a finished picture now read ORDER as well (STATUS 0x117). The
cfg_copy_reset test's cfg resets after a core reset now count from six
cfg_clk edges after the reset starts, where the core's call for a copy
crosses, since the core calls only once it has left reset; its spread of
outcomes (reset values at cycles -2 and -1, the configuration from cycle 0)
is release 1.1's again. The memory test's edge checks (release_list,
stopped_run) act one edge later, in the bench and, with +mbist_en_flopped,
in the netlist bench, whose rows run as before without it on release 2.0's
and 2.1's netlists.

Layout runs
-----------

==========================  ==============  ===============  ===================================
run                         setup (ps)      hold (ps)        note
==========================  ==============  ===============  ===================================
1, F1 to F5 only            +12.7 (flow)    not kept         mbist_en still held by case analysis
2, F1 to F6                 +21.4 (flow)    +8.3 (flow)      the layout of the release
2 with spares (A)           +13.8           +9.5             clocks failed: 7 spare flop pins
2 with spares (B)           +14.1           +8.7             clocks failed: 19 clock pins
2, whole sign-off           +13.8           +9.2             SIGNOFF PASS, 29 passed
==========================  ==============  ===============  ===================================

Run 1 was replaced by run 2 in the same folder before its other figures were
read. In run 2 the worst setup path is the new one, mbist_en into
mbist_traffic (+13.8 ps in func and mbist at SS), and the worst hold path a
scan link in the writer (+9.2 ps at FF). The last global route left 3,291
tracks of overflow on 3,136 gcell edges, against 447 in release 2.0's run;
the detailed router cleared them with no violation, and sign-off's routing
check passed. The cause of the higher overflow was not looked for.

Spare cells
-----------

The spare ECO of release 2.1 was applied to run 2's routed database. It
derived 136 groups (70 logic, 22 channel, 20 south, 24 dense, since
u_memories.u_mbist spans 17 um of height here against 69 um in release 2.0)
and 1,920 cells. On run 1's layout the leaf rule found no ungated core_clk
leaf within 60 um of group 1 in the south-west corner, where the lanes'
gated trees hold most registers, and stopped. With a fallback to 90 um it
ran, but on run 2 the cost per register sent the spare flops of groups 16,
17, 31, 43 and 44 to stubs of 43 to 60 um, and sign-off's clocks check read
74.4 ps of slew at TT on spare_16_flop1/CLK and 60 to 67 ps on six more spare
flop clock pins, against 60 ps (A). With a reach of 30 um and the nearest
leaf beyond it (B), clknet_leaf_359_core_clk took ten spare flops, and 19
clock pins went over, working registers among them (u_flatpred.flat_dc at
68 ps), up to 73.7 ps at spare_3_flop1. Both rules are slew limits met by
choice of leaf alone, and this corner has too little leaf capacity for them.
Release 3.0 therefore carries no spares, eco/spares.tcl keeps release 2.1's
rule (release 2.1's layout still equals its digests), and a spare plan for
release 3.0, for example with a clock buffer for each far group, is open.

Sign-off
--------

``signoff run signoff/imr_1g1_fix.toml --record`` on the layout of run 2,
with the working tree of commit b501e3c:

::

    PASS  slack        63 of 63 items passed
    PASS  clocks       24 of 24 items passed
    PASS  frozen       7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS imr_1g1_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ======================  ======================
figure                                 release 3.0             release 2.1
=====================================  ======================  ======================
setup, func and mbist, SS              +13.8 ps                +7.0 ps
hold, FF                               +9.2 ps                 +8.4 ps
clock slew, TT                         36.2 ps                 under 60 ps
port skew, core_clk, SS                12.8 ps                 (limit 45.5 ps)
static drop, VDD and VSS               1.88% and 2.31%         1.88% and 2.33%
power, workload at TT                  166.8 mW                168.3 mW
cells after synthesis                  86,369                  87,235
cell area                              14,775 um2              15,025 um2 with spares
coverage, lines and branches           99.41% and 98.97%       pass
mutants, all and control               86.7% and 95%           pass
=====================================  ======================  ======================

Own checks
----------

On the same layout, with the sign-off run's parasitics (``make fix-checks``,
``fix-check-mbist-eco-rows``, ``fix-equiv-routed``, ``fix-check-floorplan``,
``fix-handoff``), every check passed:

===============================  ==============================================================
check                            result
===============================  ==============================================================
SLVT share                       11.0% of the standard cells
macro margin, func SS            98.8 ps, at least 30 ps
clock tree, core_clk registers   350 to 383 ps at SS (skew 33.1 ps), 186 to 226 ps at FF (39.9)
capture hold between the trees   +210.5 ps at SS, +71.0 ps at FF
scan chains and shift            16 chains of 983 to 984 flops, every bit out as shifted in
four-state idle                  no control output unknown after reset
memory test rows                 the six rows of 1.0 and the six of 1.1, at release 3.0's edges
proof of the routed netlist      EQUIVALENT against the fixed RTL
floorplan                        utilization 61.8%, macros, channels and pins as planned
hand-off views                   agree with build/fix/final.def
===============================  ==============================================================

The hand-off check expected mbist_en held by case analysis in every mode and
failed on release 3.0's func and mbist SDC at first. It now reads the
constraint set's imr_mbist_en_timed and expects mbist_en free in func and
mbist there, and a copy of the func SDC with mbist_en held at 0 fails it.

CI on a clean clone of commit a7505af, with only PATH, LANG and an empty
HOME set, passed its thirteen steps in 648 s, release 3.0's flow through
placement, its early sign-off, the proof of its placed netlist, its bench
and ``make fix-bench-before`` among them.

The rebuilt layout's digests are fix/release_3.0.digest (``make
check-3.0-layout``).

Release run
-----------

On a clean checkout of commit 3e5b6b1, with only PATH, LANG, TMPDIR and an
empty HOME set, ``make signoff SIGNOFF_MODE=--release`` ran whole in 73
minutes and exited 0:

::

    PASS layout digest: the layout equals the one that eco/release_2.0.digest records
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS imr_1g1_fix: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS mbist rows: 6 of 6 on build/fix/flow/results/asap7/imr/base/6_final.v
    PASS mbist eco rows: 6 of 6 on build/fix/flow/results/asap7/imr/base/6_final.v
    PASS handoff views: abstract, models, netlist, parasitics, constraints and layout agree with build/fix/final.def
    PASS bench-before: each new test fails on release 1.1's RTL, and the narrow case on 3.0's, as expected

Every own check of the table above gave the same figures, the proof of the
routed netlist was EQUIVALENT, and the floorplan check passed. The rebuilt
layout equals fix/release_3.0.digest. The lock check does not apply in a
clean checkout.

On another machine, a clean checkout of commit 2828c55 (release 3.0's
sources with the row start cases in bench-before and the documents of
design review F7 at every width), under the same empty environment, ran
``make signoff SIGNOFF_MODE=--release`` whole in 75 minutes and exited 0
with the same lines but the last, which now reads

::

    PASS bench-before: each new test fails on release 1.1's RTL, and the row start cases on 3.0's at every width, as expected

Release 2.0's layout equalled its digests, ``make check-3.0-layout`` found
the rebuilt layout equal to fix/release_3.0.digest, and the own checks gave
the same figures (SLVT 11.0%, macro margin 98.8 ps, utilization 61.8%,
capture hold +71.0 ps at FF), the proof of the routed netlist EQUIVALENT.

Row start at every width
------------------------

The wait of design review F7 is not limited to pictures one CTU wide. A CU
at x = 0 at the top of a CTU row reads only the line buffer, which takes
the bottom rows of the first CTU of the row above only by the copy that
follows that CTU's last block, and the loader lets such a CU start
(ctu_above) only once the writer has left that CTU. The CU therefore waits
for the whole CTU at every width. row_start_latency did not show it,
because there the block that the CU waits for also completes the CTU. The
miss is listed, not fixed: meeting the bound would need such a CU to read
the bottom rows of a CTU that is still being written, a change of the
loader and the writer and a new layout. Release 3.0's RTL, bench and layout
are unchanged; the documents state the wait and the miss at every width
(interface chapter, Candidate lists and sorted lists, Throughput and
latency; specification, Pipeline and budgets; design review F7).

tests/row_start_probe.patch, on a copy of release 3.0's bench, runs
narrow_row_start at the width that +row_start_width gives: CTU (0, 0) is
written but for the blocks (8, 124) and (124, 124), the 16x16 CU at
(0, 128) is offered, 300 cycles later the block (8, 124), the last that it
reads, and 600 cycles after that block's transfer the block (124, 124),
followed by every block of the CTUs to the right in row 0. With the beat
server's gap the block (124, 124) is taken 602 cycles after the block
(8, 124). ``make fix-bench-before`` at commit f51dbb7 ran it at four lanes
and, with a copy of imr_pkg, at six; each run failed with its figures, as
the target expects (PASS bench-before):

=======  ================================  ================================
width    four lanes: sort_valid after      six lanes: sort_valid after
         (8, 124) / (124, 124)             (8, 124) / (124, 124)
=======  ================================  ================================
128      815 / 213                         785 / 183
256      808 / 206                         778 / 176
384      808 / 206                         778 / 176
512      808 / 206                         778 / 176
640      808 / 206                         778 / 176
=======  ================================  ================================

From the CTU's last block the figures are row_start_latency's (206 and 176
cycles) in pictures 256 to 640 wide; a picture one CTU wide adds 7 cycles,
since there the CU starts only once the writer fills its own CTU. From the
CU's own last block the figure is the CTU's lateness plus those cycles in
both cases measured (the CTU completed by the CU's last block, and 602
cycles after it), so the bound of 240 holds only where the CTU ends at most
34 cycles after the CU's last block (64 at six lanes; 27 and 57 one CTU
wide). With 806 cycles expected at 384 wide and
four lanes the target failed, as it must
(``make fix-bench-before ROW_START_FIGURES="4:384:806:206 6:384:778:176"``):

::

    UNEXPECTED, not failed with "16x16 CU at (0, 128) in a picture 384 wide: sort_valid 806 cycles after block (8, 124) and 206 after block (124, 124), over 240" (exit 0): +period_ns=0.90625 +test=narrow_row_start +row_start_width=384: BENCH FAIL 16x16 CU at (0, 128) in a picture 384 wide: sort_valid 808 cycles after block (8, 124) and 206 after block (124, 124), over 240 (test narrow_row_start, cycle 7390, 6696734375) (...)
    FAIL: 1 of 1 runs not as expected in build/fix/checks/bench_before/release_3.0_lanes_4
    FAIL bench-before

Release 2.0, the 1.1 GHz grade: layout attempts
================================================

The grade is release 1.1's RTL and bench (rtl/ with eco/mbist_stop_rtl.patch
and eco/mbist_stop_tb.patch) laid out at 0.909 ns in the outline, pins and
M8 and M9 grid of release 1.0. Every attempt below was synthesized at
0.909 ns with the grade's constraints (constraints/imr_1g1_*.sdc) and placed
on release 1.0's floorplan with scan flops, the clock gates, 5% OCV and the
specification's uncertainty from the start. Each attempt is a whole run of
``make grade-gds grade-routed-report`` in build/1g1 on 8 threads, 4 to 8
minutes from synthesis to GDS. No RTL patch was needed, so grade/ holds none
and the grade's RTL is release 1.1's.

Trial: release 1.1's RTL at 0.909 ns
------------------------------------

Synthesis at 0.909 ns gave 87,235 cells and 22 macros (estimate -437.0 ps
with ideal clocks and wires by fan-out). The placement stage's repair ended
at -15.9 ps (TNS -321.9 ps) on ideal clocks. Routed, the flow's own
extraction read -34.7 ps setup (TNS -1,492.7 ps) in func at SS and -1.3 ps
hold, with 112 ends below 0:

==========  ======  =======  =======
unit        < 0 ps  < 30 ps  < 90 ps
==========  ======  =======  =======
u_flatpred      60      129      218
g_lane[0]        9       40      146
g_lane[1]       13       37      120
g_lane[2]       13       33      120
g_lane[3]        6       43      134
scan_out        11       13       16
u_writer         0       11       45
u_loader         0        8      101
u_regs           0        6       12
u_sorter         0        0      186
u_seq            0        0      228
all            112      321    1,335
==========  ======  =======  =======

The paths and their causes:

* u_flatpred, p2 to p3_scaled: the 36-way select of a reference sample from
  the loader's ref_top and ref_left words and two multiply-adds, 21 cells
  and about 830 ps of logic in LVT. p3_scaled to flat_planar is the multiply
  by the reciprocal, about 820 ps. The logic is deeper than the period less
  setup and clock penalty, and its cells were LVT or RVT.
* The lanes' SATD sums (s7_sum): the same kind of adder tree, 34 ps short.
* Eleven scan outputs: the last flop of a chain drives its next functional
  loads and the port through a BUFx2, and hold buffers for the shift paths
  sit on the shared QN net. Budget at 0.909 ns: 909 - 550 - 30 = 329 ps
  from the tree's mean arrival.
* scan_out[15] from u_regs.copy_width4 (cfg_clk): -3.0 ps under the 909 ps
  crossing bound, the path of design review G2.

No path was long for placement reasons. The clock penalty of the flat
predictor's paths is mostly the 5% derate on the tree below the last common
buffer (see below).

Attempt 2: SLVT twins open to repair, the last chain ending on core_clk
-----------------------------------------------------------------------

flow/config_1g1.mk loads the SLVT libraries (``ASAP7_USE_VT = RVT LVT
SLVT``), so the repairs after placement and after the tree may swap a
critical cell for its SLVT twin. RVT stays first, so flops and clock buffers
are chosen as in release 1.0. The specification allows SLVT up to 25% of
the cells, with its leakage in the power figure.

For G2, flow/scan_stitch.tcl put the cfg_clk flops of chain 15 first when
SCAN_END_DOMAIN is set, so that scan_out[15] is driven by a core_clk flop.

Routed: every core_clk end met (worst +8.9 ps), 29 ends below 30 ps and
SLVT at 10.9% of the cells. One end failed, at -37.1 ps: scan_in[15] into
the SI pin of u_regs.seen_count[28], now the chain's first flop::

                      550.0  921.3 ^ input external delay
     1    6.8   34.5    0.0  921.3 ^ scan_in[15] (in)
                34.5    0.1  921.3 ^ u_regs.seen_count[28]$_SDFFE_PP0P_/SI
                      909.0  909.0   max_delay
                             884.2   data required time

The port's delay counts from the core tree's mean arrival (371 ps), while
the crossing bound ignores clock latency, so a port next to any cfg_clk flop
of a chain is 12 ps over its bound before a wire is drawn. Neither end of a
chain may be a cfg_clk flop.

Attempt 3: the last chain starting and ending on core_clk flops
---------------------------------------------------------------

With SCAN_END_DOMAIN, flow/scan_stitch.tcl now puts chain 15's cfg_clk
flops after its first core_clk flop (with that flop's synchronizer stages),
so both of its ends are core_clk flops and the chain crosses between the
domains twice, each time through a lockup latch (2 latches, 983 to 984
flops a chain). Release 1.0's flow does not set the variable and its
layout is unchanged.

Routed: +22.1 ps setup and TNS 0 in func and mbist at SS, +44.8 ps in
shift, +9.5 ps hold, SLVT 11.2%. Placement repair had ended at +17.6 ps.
Sign-off's own extraction on this layout (``signoff run --only
slack,electrical``) read +37.9 ps setup in func at SS, +40.0 ps in mbist
and +11.0 ps hold at FF, with every electrical item passing. The ends
within 90 ps at the flow's extraction:

==========  ======  =======  =======
unit        < 0 ps  < 30 ps  < 90 ps
==========  ======  =======  =======
u_flatpred       0        9      149
g_lane[0]        0        2       76
g_lane[1]        0        3       68
g_lane[2]        0        2       91
g_lane[3]        0        5       89
scan_out         0        0        8
u_writer         0        7       43
u_loader         0        0       27
u_regs           0        0        5
u_seq            0        2      362
u_sorter         0        0        0
all              0       30      923
==========  ======  =======  =======

Attempts 4 and 5: release 1.0's pins
------------------------------------

The first whole sign-off of attempt 3 failed its frozen check: the pin
placer had placed the ports for the grade's netlist, and 623 pins changed
place or layer (600 in order), though every port stayed on its edge::

  FAIL  frozen       5 of 7 items passed, 529 s
        fail pins: 623 changes: cand_geom[0] (was M7 20.224 289.911 20.256 289.98, is M5 21.024 289.896 21.048 289.98), ...
        fail pin_order: 600 changes: ...

A drop-in grade keeps every pin where release 1.0 has it. In attempt 4 the
grade's floorplan placed the 633 signal pins as release 1.0's routed DEF
gives them (flow/release_1.0_pins.def, written from that DEF by ``make
frozen-pins``; flow/pins_frozen.tcl, the flow's FOOTPRINT_TCL). The same
sign-off run also showed the crossing entry for a cfg_clk flop at a scan
output matching nothing, as attempt 3 intended, and the entry was removed.
Attempt 4 routed at +19.7 ps, but its second sign-off failed the frozen
check again, with 627 pins moved: the placement stage clears the
floorplan's variables before it tests FOOTPRINT_TCL, so the pin placer still
ran and moved every pin that was only PLACED.

In attempt 5 the pins are FIRM, and the pin placer finds none to place
(``Number of I/O 0``). The routed DEF's 633 signal pins equal those of
flow/release_1.0_pins.def in layer, shape and place. Routed: +10.9 ps setup
and TNS 0 in func and mbist at SS, +39.1 ps in shift, +6.0 ps hold, SLVT
9.9%. Pins placed for release 1.0's netlist put the parser's ports at the
west end of the north edge, so the sequencer's candidate inputs (u_seq, 80
ends below 30 ps) and the writer's inputs (21) come nearer to their bound
than in attempt 3, whose pins followed the grade's own placement.

==========  ======  =======  =======
unit        < 0 ps  < 30 ps  < 90 ps
==========  ======  =======  =======
u_flatpred       0        7      185
g_lane[0]        0        7       75
g_lane[1]        0        1       77
g_lane[2]        0        8       92
g_lane[3]        0        4       75
scan_out         0        0       13
u_writer         0       21       43
u_loader         0        2       42
u_memories       0        1        4
u_regs           0        0        1
u_seq            0       80      365
u_sorter         0        0        2
all              0      131      978
==========  ======  =======  =======

This layout is the grade's. Sign-off's own extraction read +8.3 ps setup
and +9.1 ps hold on it, and its frozen check passed (runs/release_2.0.rst).

The flat predictor before and after
-----------------------------------

``make unit-report`` times the worst paths into a unit and the clock
arrival at its registers on a routed database at SS in func. Before is
release 1.0's routed layout timed with the grade's constraints, after is
attempt 3. The worst path is p3_scaled to flat_planar in both:

===========================  ===========  ===========
figure                       release 1.0  grade
===========================  ===========  ===========
slack                        -94.7 ps     +26.0 ps
data path, clock to D        922.5 ps     820.7 ps
launch clock (late)          364.9 ps     398.6 ps
capture clock (early)        315.8 ps     350.0 ps
common path credit           21.2 ps      37.1 ps
clock penalty                27.9 ps      11.5 ps
unit's registers, arrival    358.8-376.2  397.2-409.3
all core_clk registers       163.2-382.8  177.9-419.3
===========================  ===========  ===========

The capture clock of 49 ps before launch is mostly the derate: 5% late on
the launch branch and 5% early on the capture branch, less the credit for
their common path. The predictor's registers lie within 17 ps (release 1.0)
and 12 ps (the grade) of each other. In the grade the rebuilt tree shares
more of its path between the two registers. The data path is 102 ps
shorter, from synthesis at 0.909 ns and the SLVT twins of its first six
cells.

Attempts at a glance
--------------------

Flow's extraction, func at SS; hold is the worse of SS and FF; cells count
every instance but fill and tap cells; power is the flow's vectorless
estimate at SS (not the sign-off workload power of runs/release_2.0.rst).

=========  ==========  ==========  ===========  ========  =======  =====  =====  ======  ========
attempt    placed WNS  routed WNS  routed TNS   hold      < 0 ps   < 30   SLVT   cells   power
=========  ==========  ==========  ===========  ========  =======  =====  =====  ======  ========
trial      -15.9 ps    -34.7 ps    -1,492.7 ps  -1.3 ps   112      321    0%     105,157 325 mW
2          +18.6 ps    -37.1 ps    -37.1 ps     +9.4 ps   1        29     10.9%  103,588 336 mW
3          +17.6 ps    +22.1 ps    0            +9.5 ps   0        30     11.2%  102,118 333 mW
4          +13.5 ps    +19.7 ps    0            +9.0 ps   0        5      13.6%  102,175 347 mW
5          +16.6 ps    +10.9 ps    0            +6.0 ps   0        131    9.9%   101,402 327 mW
=========  ==========  ==========  ===========  ========  =======  =====  =====  ======  ========

No macro moved and no floorplan script changed, so no macro needed a new
place. The clock tree step's useful skew (``-useful_skew 0.1``) was tried
beside attempt 2 and gave the same layout, so it was left out.

What the grade's RTL keeps
--------------------------

Since the RTL is release 1.1's, interval (192 cycles), latency (229 cycles),
memory test cycles (2,565) and rec_ready low at a CTU's end (at most 90) are
those of the bench's runs on it (runs/release_2.0.rst), and design review
G3 holds without a change.

The bench at the grade's period
-------------------------------

The bench counts cycles as ``longint'($realtime / core_period_ns)`` and
toggles core_clk every half period. Its runs on the grade's RTL showed three
faults of that arithmetic and of the bench's timing, none of the RTL:

1. At the 1 ps precision of the bench's first timescale, half of 0.909 ns
   rounds to 455 ps, so the clock runs at 0.910 ns and the cycle count
   drifts from the edges: four runs failed (an interval of 193 cycles, and
   memory test runs of 2,568 against 2,567 cycles). At a precision fine
   enough for 454.5 ps, the count at a rising edge is exactly k + 0.5 and
   rounds either way: every run failed (two beats in consecutive cycles).
   The grade's design file therefore gives the bench a precision of 1 fs
   and the period 0.90625 ns (1.103 GHz, 0.3% faster than the grade's
   clock and within sign-off's 1%), whose rising edges the count divides
   exactly. A probe of 20,000 edges found no miscounted edge at 0.90625 ns
   and 1 fs, against 4,182 at 0.909 ns and 1 fs.
2. +fault_each_ns and +fault_turn_ns give each macro a time window for its
   stuck bit. At 1 ns windows of 3,000 ns hold a run of 2,565 cycles, and
   the last window closes before the stop cases of the same run begin. At
   0.90625 ns the last window still held the template RAM's stuck bit
   during mbist_stop (MBIST_STATUS c0200000). The grade scales both with
   the period (906 and 2,719 ns), and the run passes.
3. release_list drives mbist_en low through the clocking block (output skew
   0.1 ns) and expects the waiting list at edge ``cycle() + 1``. At 1.0 ns
   the task is called in the time step of a core edge, because cfg_clk's
   rising edges fall on core_clk's rising edges, so the drive lands 0.1 ns
   after that edge and the next edge samples it. At any other period the
   task is called between edges after a register access, the drive lands
   0.1 ns after the next edge, and the list is taken one edge later than
   the bench expects. A probe (a scratch copy of the bench with three
   display lines, not kept) in core_reset,mbist_core_reset::

     p=1.0      release_list called at 43612.5000 ns, cycle 43613
     p=1.0      mbist_en falls at 43612.6000 ns
     p=1.0      list taken at edge 43613.5000 ns, cycle 43614, fell 43614
     p=0.90625  release_list called at 39707.5000 ns, cycle 43815
     p=0.90625  mbist_en falls at 39707.8969 ns
     p=0.90625  list taken at edge 39708.7031 ns, cycle 43817, fell 43816

   In both the design takes the list at the first edge after mbist_en
   falls. The three runs that call release_list (core_reset,
   mbist_core_reset; cfg_reset, cfg_copy_reset, mbist_cfg_reset; and
   registers to mbist_reenable) fail with "the waiting list was taken at
   edge 2" at 0.875, 0.90625, 0.9375, 0.96875, 1.0625, 1.125 and 1.25 ns
   and pass at 1.0 ns, on the grade's RTL, in the sign-off's simulator and
   in the project's own. No index check fired in them
   (``make grade-check-index INDEX_DESIGN=grade/design.json``: held in the
   other nine runs, and these three fail only on that line).

The first two are settled in the grade's design file, which the lock does
not cover. The third needed a change of the bench, which was locked at the
time; the three runs stood as open items of the grade in tb/pending, with the
sign-off checks that need every run to pass, until the fix below (design
review G5).

The fix of release_list
~~~~~~~~~~~~~~~~~~~~~~~

The bench patch (eco/mbist_stop_tb.patch) now waits in release_list for the
drive of mbist_en to land, 0.1 ns after a core_clk edge, and counts from that
edge: ``fell`` is the first edge that samples mbist_en at 0, at any period.
The check itself is unchanged. Two lines are added to the patched bench, and
nothing else in the patch changes (the commit that made the change gives the
patch's diff against release 1.1's copy).

``make check-release-list`` (24 s on 12 simulator jobs; logs under
build/imr/checks/release_list) runs three sets:

* periods: the three runs that call release_list (core_reset,
  mbist_core_reset; cfg_reset, cfg_copy_reset, mbist_cfg_reset; registers
  to mbist_reenable) on the grade's RTL at 0.875, 0.90625, 0.9375, 0.96875,
  1.0, 1.0625, 1.125 and 1.25 ns: 24 of 24 passed.
* late: a scratch copy of the grade's RTL with
  tests/cases/list_one_edge_late.patch, which keeps traffic off for one more
  core_clk edge after mbist_en falls, so that the list goes in one edge late.
  All three runs failed at 1.0 and at 0.90625 ns on release_list::

    +period_ns=1.0 +test=core_reset,mbist_core_reset: BENCH FAIL the waiting list was taken at edge 2 after mbist_en fell (test core_reset,mbist_core_reset, cycle 43615, 43614500000)
    +period_ns=0.90625 +test=core_reset,mbist_core_reset: BENCH FAIL the waiting list was taken at edge 2 after mbist_en fell (test core_reset,mbist_core_reset, cycle 43818, 39709609375)

* stops: release 1.0's RTL with the fixed bench at 1.0 ns. The three runs
  that hold the stop cases still fail as runs/mbist_stop_modes.rst gives
  them::

    BENCH FAIL MBIST_STATUS reads 803fffff after a stop at cycle 769 (up(r1, w0), read of word 0), expected 80000008
    BENCH FAIL mbist_done 0 and mbist_fail 1 5 cycles after a stop at cycle 769 (up(r1, w0), read of word 0)
    BENCH FAIL mbist_fail high in the run started in the first cycle after mbist_en rose again

With release 1.1's bench patch in place of the fixed one, the same command
failed: 21 of the 24 period runs (all but the three at 1.0 ns) with "taken at
edge 2", and the late copy at 0.90625 ns with "taken at edge 3", since the
old count starts one edge early there. The bench reports a failure with
exit status 0, so the check judges each run by its BENCH PASS and BENCH FAIL
lines.

Sign-off's bench, coverage, gate simulation and mutants on the fixed bench
(``signoff run signoff/imr_1g1.toml --only
lock,design,bench,mutants,coverage,gatesim -j 8 --record``, commit 2cd4c1e
with tb/pending empty; 28 minutes; the gate simulation on the grade's
synthesized netlist of the earlier attempt 5 build, from the same RTL)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 93 s
  PASS  bench        16 of 16 items passed, 430 s
  PASS  coverage     3 of 3 items passed, 458 s
  PASS  gatesim      24 of 24 items passed, 1446 s
  PASS  mutants      2 of 2 items passed, 1672 s
  N/A   record       7 figures were written to runs/signoff.csv, not compared

The seven bench figures it wrote equal those already in runs/signoff.csv.
The mutants that survive are those of releases 1.0 and 1.1 (1, 11, 20 and 21
of all logic, 90 of control), each shown equivalent in runs/mutants.rst. The
run notes that the twelve runs took 54 s in all, over the 40 s that keeps
gate simulation and mutants quick.


Own checks on the routed layout
===============================

``make signoff`` ran the project's own checks (tests/checks.mk and
``make check-floorplan``) on the closure layout of commit 3835221, with the
SS and FF parasitics that its sign-off run extracted and the routed netlist.
Each passed. Each was also run once on a bad input made for the purpose, and
failed as it should. The bad inputs were edited copies of the files of the
release layout of commit 4c68815, kept outside the repository. The memory
test's rows on the netlist are in runs/mbist_results.rst, and the view
check of the hand-off in runs/handoff_views.rst.

===================  ==========================================================  ==========================================================
check                closure layout                                              bad input and its result
===================  ==========================================================  ==========================================================
check-vt             SLVT 0.0% of the standard cells (at most 25%)               every RVT cell renamed SLVT in the DEF: FAIL, SLVT 74.1%
check-macro-margin   worst setup slack into or out of a macro 223.3 ps at SS     g_lb[14] moved to the south-west corner: FAIL, -761.8 ps
                     (at least 30 ps)                                            (addr_in[4] to rd_out[55])
check-clock-tree     see below                                                   the placed DEF before the tree: FAIL, 12,616 core_clk and
                                                                                 155 cfg_clk pins hang on the ports
check-capture-hold   worst hold between the trees +57.2 ps at FF                 300 ps more latency on core_clk (run r7): FAIL, -240.5 ps
                     (cfg_clk to core_clk), +168.1 ps at SS                      on all 26 ends
check-scan-chains    16 chains of 983 to 984 flops (0.1% apart, at most 5%),     one SI pin of chain 12 tied low: FAIL, 719 flops on no
                     15,732 scan flops on the chains, one lockup latch           chain, chains 264 to 984 flops
check-scan           a pattern through every chain in shift, every bit out       the hold buffer on one link of chain 14 made an inverter
                     as shifted in                                               in a copy of the netlist: FAIL, 1002 bits of chain 14
                                                                                 wrong, its output not inverted
check-xprop          400 core cycles from X, no control output unknown after     the sort_valid flop fed from its own output: FAIL, sort_valid
                     reset                                                       is x from core cycle 53
check-mbist-netlist  March C- in 2,565 cycles on the routed netlist, every FAIL  +fault=3 (a stuck bit in line-buffer bank 3): FAIL, mbist_fail
                     bit 0                                                       1 and MBIST_STATUS c0000008
check-floorplan      utilization 62.2%, channels 16% and 24% of their rows,      the first release's filled DEF with fill counted: FAIL, 98%
                     every other item as in runs/checks_place_194x292.rst        (the check now leaves fill out)
===================  ==========================================================  ==========================================================

Clock insertion and skew from check-clock-tree (rising-edge arrivals at the
clock pins, late, with the derates)::

  SS  clock    sinks      count   min ps   max ps  mean ps  skew ps
      core_clk registers  15582    358.3    394.3    372.8     35.9
      core_clk macros        23    380.8    411.4    396.0     30.6
      core_clk all        15605    358.3    411.4    372.9     53.1
      cfg_clk  registers    155    205.0    207.7    206.4      2.6
  FF  core_clk registers  15582    192.9    226.9    210.3     34.0
      core_clk macros        23    210.5    237.8    223.6     27.3
      core_clk all        15605    192.9    237.8    210.4     44.9
      cfg_clk  registers    155    114.8    117.8    116.2      2.9

The macros are clocked 23.2 ps (SS) and 13.3 ps (FF) after the registers on
average, from their own leaf buffers. The skew over all core_clk sinks at SS,
53.1 ps, comes from the macro pins; among the registers it is 35.9 ps.

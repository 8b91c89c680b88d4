Surviving mutants
=================

Sign-off's mutant check passes its bars. The last run, with the bench that
bounds rec_ready at a CTU's end, killed 26 of 30 mutants in all logic and 19
of 20 in control. One more control mutant (91, the reset of lane 0's
s3_valid stuck inactive) was set aside by rule and redrawn. The run gave the
same verdicts on the frozen RTL (commit 405d6e6) and with the proposed
cfg_ack fix, and the closure run of commit 3835221, with both reset fixes,
again killed 26 of 30 and 19 of 20 with the same survivors.

=======  ===================  ===================  ======================================
draw     before (be6369f on)  now                  survivors
=======  ===================  ===================  ======================================
all      26 of 30             26 of 30             1, 11, 20, 21
control  18 of 20             19 of 20             90
=======  ===================  ===================  ======================================

The copy mutant (97 in the earlier draws, 98 now: writer, read_copy inverted
in read_issue) makes every copy 9 to 11 cycles longer. It survived while the
interface chapter set no bound on that time. Now malformed fails on the
bound::

  BENCH FAIL rec_ready low for more than 84 cycles at the end of a CTU, with 0 lists in progress (test malformed, cycle 3412, 3411500)
  BENCH FAIL rec_ready low for more than 92 cycles at the end of a CTU, with 0 lists in progress (test malformed, cycle 6356, 6355500)

The five others are the survivors of every run since be6369f. Each was applied
to a copy of the RTL and run through all twelve bench runs, with seed 1 and
with seeds 2 to 7, and each passed them all. A copy of the writer and loader
with extra prints counted the events that the mutants depend on. None of the
five can be told apart from the design by port traffic that the interface
chapter allows, so no test was added, and the design was not changed.

=====  =======  ===========================================  ===========================================================
no.    class    change                                       why no bench run can fail
=====  =======  ===========================================  ===========================================================
1      all      writer: '!ld_lb_req' stuck at 1 in the       A loader read of the line buffer never meets a waiting copy
                line-buffer write enable                     write. A copy start moves lb_row and lb_front, which stops
                                                             the loader's line-buffer reads within two cycles, and the
                                                             copy's first write comes four cycles after the start at the
                                                             earliest. 207 copies and 1,863 loader read cycles over
                                                             seeds 1 to 4 had no such cycle. Equivalent.
11     all      line-buffer bank 10: macro chip enable       Write enable rises only with chip enable, so the stuck pin
                stuck at 1                                   adds reads in idle cycles, and every reader takes the
                                                             macro's output only in the cycle after its own read.
                                                             Equivalent.
20     all      lane 0: clock-gate enable stuck at 1         An open gate reloads lane data registers that nothing reads
                                                             outside a round. Equivalent.
21     all      writer: 'ctu_phase == 2'd2' stuck at 1       Samples 2 and 3 of a split line-buffer word take the new
                under copy_go (copy_end4)                    row's values early. No CU of the next CTU reads that far
                                                             left, and the next copy rewrites the word before a later
                                                             CU reads it. Equivalent.
90     control  sorter: bit 0 of a loop constant inverted    During load_order the sorter writes modes only. The key that
                (entry_key)                                  the mutant copies is cleared before the next scored CU's
                                                             first insertion. Equivalent.
=====  =======  ===========================================  ===========================================================

Mutant 21 also shows that the writer's copy-end phase protects samples that
no CU reads. The RTL is frozen, so that logic stays.

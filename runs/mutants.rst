Surviving mutants
=================

Sign-off's mutant check passes its bars (a clean run of the frozen RTL gave
26 of 30 killed in all logic and 18 of 20 in control), with the same six
survivors in every run since be6369f. Each was applied to a copy of
the RTL and run through all twelve bench runs, with seed 1 and with seeds 2 to
7, and each passed them all. A copy of the writer and loader with extra
prints counted the events that the mutants depend on. None of the six can be
told apart from the design by port traffic that the interface chapter
allows, so no test was added, and the design was not changed.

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
97     control  writer: read_copy inverted in read_issue     Each copy takes 9 to 11 cycles longer (72, 79 and 83 become
                                                             81, 89 and 94), so rec_ready rises that much later after a
                                                             CTU. The sorted lists are the same, and the interface
                                                             chapter sets no bound on that time, so no run may fail on
                                                             it. Not equivalent in timing, and listed as a weakness.
=====  =======  ===========================================  ===========================================================

Mutant 21 also shows that the writer's copy-end phase protects samples that
no CU reads. The RTL is frozen, so that logic stays.

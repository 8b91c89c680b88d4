rec_ready at a CTU's end
========================

From the transfer of a CTU's last block, rec_ready stays low while the writer
copies rows 125 to 127 into the line buffer. Nothing bounded that time, so a
copy ten cycles slower (the copy mutant of runs/mutants.rst) passed every
run. The
copy's length in line-buffer words depends on the CTU's place in its row:
20 words for CTU 0 of a picture wider than one CTU, 22 for an inner CTU and
for the only CTU of a picture one CTU wide, and 24 or 23 for the last CTU of
a row, as its column is a multiple of 3 or not.

Measurement
-----------

A probe outside the repository counted, for every CTU end of the twelve runs
with seeds 1 to 6, the cycles with rec_ready low after the transfer, the
copy's words, and the cycles in which the loader read the store or the line
buffer in that time. The bench now counts the same from its own model of the
writer's CTU, which follows the rules of the interface chapter, and prints it
with +verbose.

=========================================  =====  ===============  ==================
CTU of the row                             words  low, no loader   bound of the
                                                  read (cycles)    interface chapter
=========================================  =====  ===============  ==================
0, N > 1                                   20     79 to 80         84
inner, and the only one at N = 1           22     86 to 88         92
N - 1, N - 1 a multiple of 3 (N = 4)       23*    93 to 94         98
N - 1, otherwise (N = 2 and 3)             23     90 to 91         95
=========================================  =====  ===============  ==================

\* 24 words.

Each bound is the longest time seen plus 4 cycles. The picture widths in the
bench are 128, 256, 328, 332, 384 and 512, so N is 1 to 4. An inner CTU at a
column that is a multiple of 3 (N of 5 or more) copies 22 words without the
split-word read, like the only CTU at N = 1, and was not run.

A CU load beside the copy has priority on the memories. Its read cycles held
the copy for up to 2 cycles each (the largest ratio of extra cycles to loader
read cycles seen), and the longest time seen was 97 cycles at CTU 0, 18 over
that copy alone. A CU load reads in at most 27 cycles (24 store reads and 3
line-buffer reads for a 32x32 CU at y0 = 4 of its CTU row; 25 were seen), so
each list in progress gets 60 cycles. That allowance rests on the measured
ratio, not on a proof.

In the final bench, seed 1, the bound was met at every CTU end:

=============================  ==============  ============  ===============================
run                            no list in      beside lists  low, no list / most over bound
                               progress                      beside lists (cycles)
=============================  ==============  ============  ===============================
workload                       1               5             90 / 0
latency16                      4               3             90 / 0
edges                          2               5             90 / 3
narrow                         7               10            90 / 0
ctu_row                        2               12            93 / 0
malformed                      3               0             90 / none
backpressure                   0               4             none / 5
core_reset                     2               3             90 / 0
cfg_reset,cfg_copy_reset       3               4             90 / 0
registers                      0               4             none / 5
mbist                          1               0             86 / none
stream16                       0               0             none
=============================  ==============  ============  ===============================

The check fails a run as soon as the count passes the bound plus 60 for each
list in progress, so a stuck rec_ready fails too. The bench drops a pending
count at a core reset, at a PIC_START write, and in cfg_copy_reset where a
write after a cfg reset brings ENABLE 0.

With the bound in place the copy mutant fails malformed, at the first CTU end
that it slows (more than 84 cycles at CTU 0 with no list in progress), and
the mutant check's verdicts are in runs/mutants.rst.

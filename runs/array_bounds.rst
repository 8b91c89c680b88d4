Array reads past the end
========================

Synthesis warns that seven reads of the frozen RTL can pass the end of their
arrays, because their indices are wider than the arrays::

  rtl/imr_writer.sv:277   read of row_flags can pass the end of [35:0]
  rtl/imr_writer.sv:585   read of edge_data can pass the end of [2:0]
  rtl/imr_writer.sv:612   read of lb_rdata can pass the end of [959:0]
  rtl/imr_loader.sv:1092  read of top_even can pass the end of [0:36]
  rtl/imr_loader.sv:1099  read of left_even can pass the end of [0:36]
  rtl/imr_loader.sv:1131  read of srot_tail can pass the end of [0:2]
  rtl/imr_loader.sv:1025  read of tbuf can pass the end of [0:2]

Each read now has a check in tb/imr_index_check.sv, bound into its unit,
which fails the run when the index is out of range in a cycle in which the
value read is used. Only those cycles count, because several of the indices
are flops without reset, which hold random values until their first load.
The reasons why the used reads stay in range are in the writer and loader
sections of the microarchitecture chapter.

=========  ===============  =======  ===================================================
array      index            entries  used when
=========  ===============  =======  ===================================================
row_flags  beat_column      36       beat_load (the beat goes to the read stage, and
                                     beat_new feeds the block count)
edge_data  copy_line        3        copy_select with copy_need_edge (the split end word
                                     is merged into lb_write_data)
lb_rdata   edge_bank        5        edge_pending (edge_data is loaded; the bank must lie
                                     in the row, which is also the array end for row 2)
top_even   top_last_q / 2   37       fill_stage with has_top_ref_q (top_hi is loaded from
                                     the read)
left_even  left_last_q / 2  37       fill_stage with has_left_ref_q (left_hi is loaded
                                     from the read)
srot_tail  left_off_q       3        se_left outside the fill (left_q takes left_bus[4]
                                     and left_bus[5])
tbuf       sel_group        3        a template RAM write in S_LOAD, except the zero rows
                                     of a two-row block from the line buffer
=========  ===============  =======  ===================================================

The sign-off bench cannot hold these checks. With tb/imr_index_check.sv among
the bench files, sign-off's design check failed::

  fail bench/inside: 7 places where the bench reaches inside the design:
  tb/imr_index_check.sv:26 bind imr_writer, tb/imr_index_check.sv:33 bind imr_writer, ...

``make check-index`` therefore repeats every bench run of design.json in the
simulator with the checks bound in, and CI runs it after the function
sign-off (tools/README.rst).

Results
-------

All seven checks held in all twelve runs, at the branch's last commit. The
table counts the cycles in which each read was used, over all runs, and the
largest index seen.

=========  ============  ======================  =============
array      used cycles   runs with a used cycle  largest index
=========  ============  ======================  =============
row_flags  70,889        12                      35
edge_data  39            5                       2
lb_rdata   13            5                       2
top_even   1,519         12                      35
left_even  1,571         12                      36
srot_tail  6,361         12                      2
tbuf       52,824        12                      2
=========  ============  ======================  =============

edge_data and lb_rdata are used only at a copy that ends inside a line-buffer
word, which workload, latency16, edges, ctu_row and malformed reach. No run
reaches edge banks 3 and 4, or top_even entry 36, which only a 32x32 CU at
y0 = 4 in its CTU row reads, with its whole top side inside the picture. The
counts come from a copy of the check that also counted, run outside the
repository.

Bad input
---------

tests/cases/index_faults.sv forces one index past the end in the first cycle
in which its read is used::

  make check-index INDEX_EXTRA=tests/cases/index_faults.sv CHECKS_PLUSARGS=+index_fault=row_flags

=========  ===========  ===========  ================================================
array      forced to    runs failed  first error
=========  ===========  ===========  ================================================
row_flags  40           12 of 12     read of row_flags at index 40, past its 36 entries
edge_data  3            5 of 12      read of edge_data at index 3, past its 3 entries
lb_rdata   5            5 of 12      read of lb_rdata at index 5, past its 5 entries
top_even   76 (38)      12 of 12     read of top_even at index 38, past its 37 entries
left_even  74 (37)      12 of 12     read of left_even at index 37, past its 37 entries
srot_tail  3            12 of 12     read of srot_tail at index 3, past its 3 entries
tbuf       3            12 of 12     read of tbuf at index 3, past its 3 entries
=========  ===========  ===========  ================================================

For edge_data and lb_rdata the five failing runs are those with a used cycle.
Each check thus fails on its own read, with the entry count of its own
array.

Not checked
-----------

The netlist runs of sign-off's gate simulation and the mutant runs read a
flat imr_top, in which the units are gone, so the checks do not act there.
No check was written for the indices of these arrays that synthesis does not
flag.

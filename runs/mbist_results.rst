Memory test on the RTL and the routed netlist
=============================================

The rows of the interface chapter (Memory test results) were run on the RTL
by the bench runs of design.json and on the routed netlist of the release
layout (commit 4c68815) by::

  make check-mbist-rows CHECKS_BUILD=<scratch folder> \
    SIM_NETLIST=<build>/flow/results/asap7/imr/base/6_final.v

Every bench run passed (20 of 20, mbist_macros, mbist_restart, mbist_abort
and mbist_first_cu among them), and so did every netlist row. Every whole run
took 2,565 cycles on both. The netlist rows ran one after the other, each as
its own simulation on one thread. The bench later joined mbist_restart,
mbist_abort and mbist_first_cu into the run of registers, to keep to
sign-off's twelve runs.

The closure run of commit 3835221 ran the same rows on its own routed netlist
as part of ``make signoff``, and each passed with the same readings::

  row mbist: PASS in 1.5 s
  row mbist_macros: PASS in 19.8 s
  row mbist_every: PASS in 2.6 s
  row mbist_restart: PASS in 2.2 s
  row mbist_abort: PASS in 3.0 s
  row mbist_first_cu: PASS in 2.1 s
  PASS mbist rows: 6 of 6 on build/imr/flow/results/asap7/imr/base/6_final.v

The times of the first layout:

==============  ===========  =====================================================
row             seconds      core cycles simulated
==============  ===========  =====================================================
mbist           1.0          2,758
mbist_macros    13.8         66,708 (22 runs)
mbist_every     2.2          7,708 (2 runs)
mbist_restart   2.0          5,418 (2 runs)
mbist_abort     2.8          10,108 (a stopped run, a picture, 2 whole runs)
mbist_first_cu  2.1          6,074 (a whole run, a picture)
all six         24.1         wall time of the make target
==============  ===========  =====================================================

Bad inputs
----------

Each new check was run once on a bad input, and failed. The edited copies of
the benches stood outside the repository, and the netlist target read its copy
through CHECKS_BENCH. The last column quotes the first fault line.

.. list-table::
   :header-rows: 1
   :widths: 18 37 45

   * - check
     - bad input
     - result
   * - mbist_macros
     - The run of macro K expects FAIL bit K + 1.
     - RTL and netlist: MBIST_STATUS reads c0000001, expected FAIL bits 000002, and so on for every run.
   * - mbist_every
     - The runs expect 0x3FFFFE.
     - Netlist: MBIST_STATUS reads c03fffff, expected FAIL bits 3ffffe.
   * - mbist_restart
     - The held level rises 5 cycles after mbist_done, a real restart.
     - RTL: mbist_done fell with mbist_start held after the run. Netlist: mbist_done is 0 with mbist_start held after the run.
   * - mbist_abort
     - RTL: +fault_ones_ns=5000, a stuck cell in every macro during the picture. Netlist: 200 added to the samples of block row 3, the template above the CU at (16, 16).
     - RTL: list (96,0) 32x32 errors 00000: expected 0d164454d93... got 0d16446ca93.... Netlist: sorted list 142b3895..., expected 20227ae8....
   * - mbist_abort
     - +stop_cycle=769
     - RTL and netlist: mbist_done 0 and mbist_fail 1 after the stopped run, then MBIST_STATUS reads 803fffff after the stopped run.
   * - mbist_first_cu
     - RTL: +fault_ones_ns=4000. Netlist: the samples of block row 3 as above.
     - RTL: the same mismatch of list (96,0). Netlist: sorted list 142b3895..., expected 20227ae8....
   * - check-mbist-rows
     - The bad netlist bench above.
     - Row mbist passes and the five others fail, then FAIL mbist rows: 5 of 6 failed, exit status 2.
   * - check-mbist-rows
     - SIM_NETLIST names a missing file.
     - make stops, with no rule to make the netlist.

On the netlist, the stuck cells of +fault_ones_ns and +fault_zeros_ns during
the picture changed none of its 4 lists. Only the whole run after the picture
reported them, so the netlist's picture shows that the macros work after the
test, not that it would notice a single stuck bit.

A stop in an element's first read
---------------------------------

When mbist_en falls in the cycle in which the controller issues the first
read of an element, the collars already give the macro to the functional
ports, so the read is not made. The controller's read pipeline still carries
it, and two cycles later the collar compares the macro's held output, which
is the last word of the previous element, with the new element's expected
value. Every macro whose held word differs sets its FAIL bit::

  +test=mbist_abort +stop_cycle=769    MBIST_STATUS reads 803fffff (up(r1, w0))
  +test=mbist_abort +stop_cycle=1281   MBIST_STATUS reads 801fffff (down(r0, w1), the template RAM idles)
  +test=mbist_abort +stop_cycle=2305   MBIST_STATUS reads 803fffff (any(r0))

The same readings came from the RTL and the routed netlist, and the stops at
768, 770 and 1300 read 0. DONE stays 0, so the interface chapter states that
the FAIL bits are no result after a stopped run. The RTL is frozen and was not
changed. Qualifying the compare strobe with mbist_en in the collars (or
clearing the controller's read pipeline while mbist_en is 0) would remove the
case.

Not run
-------

A core reset or a cfg reset during a run, and mbist_en raised while a CU is
scored, were not simulated. The gate-level runs of the sign-off command were
not run for the new bench runs.

Memory test stops and mode changes, release 1.1
===============================================

Release 1.0 compares a read that a stop keeps from being made (design review
R31). The controller's read pipeline takes every read issued while the run is
on, also in the cycle in which mbist_en is already 0 and the collars have
handed the macros to the functional ports. Two cycles later the collar
compares the macro's held output, the last word of the previous element, so
a stop in an element's first read sets the FAIL bits of good macros. Release
1.1 gates the first stage of that pipeline (read_d1, read_tpl_d1) with
mbist_en, in eco/mbist_stop_rtl.patch.

The bench patch of commit a3a0096 (eco/mbist_stop_tb.patch) adds six tests,
folded into five of the twelve runs of eco/design.json:

* mbist_stop: stops in cycles 257, 769, 1,281, 1,793 and 2,305 (each
  element's first read), 1,025 and 2,400 (reads in mid-element), 256, 768 and
  1,792 (last writes), 2,560 (last read), 2,563 and 2,564, then one cycle of
  mbist_en at 0 in cycle 1,281. After each stop the pins are watched for 120
  cycles (3,000 after the single cycle), MBIST_STATUS is read and a whole run
  follows.
* mbist_stop_fault: with +fault=3, a stop in cycle 769 after the stuck bit of
  macro 3 has been found in up(r0, w1), then a stop in cycle 257, then a whole
  run.
* mbist_core_reset, mbist_cfg_reset, mbist_during_cu and mbist_reenable: a
  core reset in cycle 1,000 of a run, a cfg reset in cycle 1,000, mbist_en
  raised 100 cycles after a 16x16 CU is taken with a second list queued, and
  mbist_en at 0 for one cycle in cycle 769 and for 50 cycles from cycle
  1,301. Each is followed by a read of MBIST_STATUS, a list and a new run from
  the first cycle after it ends. A probe outside the repository confirmed
  that the lanes were scoring the CU (step_valid and all four lanes active)
  when mbist_en rose.

tests/netlist_tb.sv has the same six as rows, run by ``make
check-mbist-eco-rows SIM_NETLIST=...``. Its rows use the 128 x 160 picture of
the netlist bench, a list at (0, 0) after the core reset, and +fault=3 from
the start.

Runs
----

On the patched copy every run passed. ``make check-index
INDEX_DESIGN=eco/design.json`` held the index checks in all twelve runs, and
sign-off's bench, ``signoff run signoff/imr_eco.toml --only design,bench``,
gave::

  PASS  design       14 of 14 items passed, 4 s
  PASS  bench        16 of 16 items passed, 125 s
  SIGNOFF PARTIAL imr_eco (not signed off): 2 passed; not run: lock, ...

The twelve runs took 34.1 s of Verilator wall time together, against 32.1 s
for the same runs without the new tests. The rows on the patched netlist of
``make eco-synth``::

  row mbist_stop: PASS in 12.0 s
  row mbist_stop_fault: PASS in 0.5 s
  row mbist_core_reset: PASS in 2.4 s
  row mbist_cfg_reset: PASS in 1.7 s
  row mbist_during_cu: PASS in 1.4 s
  row mbist_reenable: PASS in 2.5 s
  PASS mbist eco rows: 6 of 6 on build/eco/synth.v

The patched bench on the 1.0 RTL (build/eco/src_bench) failed in the three
runs that hold the stop tests, and on the routed netlist of the closure run
in the same three rows::

  stop at cycle 769 (up(r1, w0), read of word 0): MBIST_STATUS reads 803fffff, mbist_done 0, mbist_fail 1
  BENCH FAIL MBIST_STATUS reads 803fffff after a stop at cycle 769 (up(r1, w0), read of word 0), expected 00000000 ...
  FAIL mbist eco rows: 3 of 6 failed on .../closure/build/imr/flow/results/asap7/imr/base/6_final.v

The six rows of release 1.0 (``make check-mbist-rows``) still passed on that
netlist with the edited netlist bench, in 1.5, 16.8, 2.7, 1.7, 2.6 and 2.4 s.

On the routed netlist of the ECO layout, in the release run of commit
5f17cb8 (``make check-eco`` inside ``make signoff``), all six rows passed,
with the same readings as on the patched synthesized netlist, and the six
rows of release 1.0 passed there too::

  row mbist_stop: PASS in 14.8 s
  row mbist_stop_fault: PASS in 1.4 s
  row mbist_core_reset: PASS in 2.7 s
  row mbist_cfg_reset: PASS in 2.5 s
  row mbist_during_cu: PASS in 2.0 s
  row mbist_reenable: PASS in 3.0 s
  PASS mbist eco rows: 6 of 6 on .../build/eco/flow/results/asap7/imr/base/6_final.v
  PASS mbist rows: 6 of 6 on build/eco/flow/results/asap7/imr/base/6_final.v

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - case
     - release 1.0, RTL and netlist
     - release 1.1, RTL, synthesized and ECO netlist
   * - stop in cycle 769, up(r1, w0)
     - 0x803F_FFFF, mbist_fail 1
     - 0x0000_0000
   * - stop in cycle 1,281, down(r0, w1)
     - 0x801F_FFFF, mbist_fail 1
     - 0x0000_0000
   * - stop in cycle 1,793, down(r1, w0)
     - 0x801F_FFFF, mbist_fail 1
     - 0x0000_0000
   * - stop in cycle 2,305, any(r0)
     - 0x803F_FFFF, mbist_fail 1
     - 0x0000_0000
   * - stop in cycle 257 after a whole run
     - 0x0000_0000
     - 0x0000_0000
   * - stop in cycle 257 after a stop in 769
     - 0x801F_FFFF, mbist_fail 1
     - 0x0000_0000
   * - one cycle at 0 in cycle 1,281
     - 0x801F_FFFF, mbist_fail 1
     - 0x0000_0000
   * - stop in cycle 769 with macro 3 stuck
     - 0x803F_FFFF, mbist_fail 1
     - 0x8000_0008, mbist_fail 1
   * - reads in mid-element, last writes, stops in 2,560 and 2,563
     - 0x0000_0000
     - 0x0000_0000
   * - stop in cycle 2,564
     - 0x4000_0000, mbist_done 1
     - 0x4000_0000, mbist_done 1
   * - core reset, cfg reset, mbist_en raised during a CU
     - pass
     - pass
   * - mbist_en at 0 for one cycle in 769, then the new run
     - mbist_fail 1 in two cycles of the new run
     - pass

Readings are MBIST_STATUS after the stop, with mbist_done and mbist_fail 0
unless given. On the 1.0 RTL, mbist_stop reached its eighth failure and ended
before the single cycle at 1,281, whose reading comes from the netlist row.
In mbist_during_cu both lists in progress returned their own modes in another
order than the model's, on the RTL and on the netlist, and no error bit was
set.

No mode change showed a defect in the RTL, so eco/mbist_stop_rtl.patch keeps
its one change. The outcomes went into the interface chapter (Stopped runs,
Resets and mode changes during a run) as R32 to R38.

Bad inputs
----------

Each mode-change test was run on a scratch copy of the patched RTL with one
fault planted, in the RTL bench and as a netlist row on that copy's
synthesized netlist. The stop tests fail on the 1.0 RTL above.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - test
     - planted fault
     - first failure
   * - mbist_core_reset
     - the core reset leaves the controller's running flag alone
     - RTL and netlist: the run started in the first cycle after a core reset ends after 2,563 cycles, a plain run takes 2,565
   * - mbist_cfg_reset
     - the controller is also reset by the cfg reset
     - RTL and netlist: mbist_done 0 after 8,000 cycles of the run started before the cfg reset
   * - mbist_during_cu
     - mbist_en no longer holds rec_ready and cand_ready low
     - RTL: list (0,0) taken with mbist_en high. Netlist: rec_ready and cand_ready high with mbist_en high, from the bench's own watch
   * - mbist_reenable
     - the controller goes on when mbist_en returns to 1
     - RTL and netlist: the run started in the first cycle after mbist_en rose again ends after 1,794 cycles
   * - check-index with INDEX_DESIGN
     - a design file naming a missing source
     - index checks FAILED: build/eco/missing/imr_mbist.sv is missing

Not run
-------

A level of mbist_start held across a core reset started a
run, with mbist_done 2,566 cycles after the core left reset, in a scratch run
only. A list offered
while mbist_en dips (R38), a core reset that falls in a status transfer, and
sign-off's gate-level bench runs were not simulated.

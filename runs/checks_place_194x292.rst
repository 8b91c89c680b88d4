Checks on the placed design of place_194x292
============================================

These are the continuous-integration steps, run by hand on the database of
run place_194x292 (tree of commit d6967c5), and the bench on the same RTL.

Bench
-----

``signoff run signoff/imr.toml --only design,bench``: all 12 runs pass on the
RTL, 22.7 to 27.6 s of simulation together::

  PASS  design       14 of 14 items passed, 14 s
  PASS  bench        16 of 16 items passed, 54 s
  figures: bench_cycles=87361 bench_workload_cycles_per_cu=191
    bench_cu16_interval_cycles=192 bench_latency16_cycles=229 bench_mbist_cycles=2565

Coverage and mutants (``--only coverage,mutants``, RTL of the same tree but
before the last bench additions)::

  lines 99.383 % (at least 90), 1933 of 1945 covered
  branches 98.807 % (at least 90), 828 of 838 covered
  all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
  control: 90 % (at least 70), 18 of 20 caught

The bench's later runs (every macro faulted in the mbist run, CUs on the
4-sample grid, a CU waiting on its above-left corner) raised the first figure
to 25 of 30. The mutant score stays open in signoff/pending.

Flow checks
-----------

``make ci-flow`` after global placement::

  checked 22 macros, 106591 instances, constraints constraints/imr_flow.sdc
  flow checks passed
  ok    utilization 61.0% (cells 14955 um2, macros 19195 um2), at most 70% once placed from 56% at the start
  ok    every macro R0 or MY, never turned by 90 degrees
  ok    band columns west to east: fakeram_256x128x3:R0 fakeram_256x128x3:MY fakeram_256x64x5:R0 fakeram_256x64x5:MY fakeram_256x64x5:R0
  ok    pins by interface: 178 west, 338 north, 117 south, 0 east
  ok    chains of 968 to 969 flops, balanced within 5%
  ok    1 domain crossings, each through a lockup latch, no chain ending on a first stage
  ok    signals routed on M2 to M7, M1 inside cells, M8 and M9 left to the chip's grid
  floorplan check: all passed

Early sign-off of the placed DEF (``make ci-early``), every mode and corner
with ideal clocks::

  PASS  lock         2 of 2 items passed
  PASS  placement    2 of 2 items passed
  PASS  exceptions   3 of 3 items passed, 370 s
  PASS  constrained  26 of 26 items passed, 370 s
  PASS  sdc          30 of 30 items passed, 371 s
  figures: timed_endpoints=99441 exceptions=15 excepted_endpoints=412 max_delays_ns=6
  SIGNOFF PARTIAL imr (not signed off): 5 passed

Equivalence of the placed netlist, scan stitched, against the RTL
(``make equiv-placed``)::

  Verdict: EQUIVALENT (exit 0) ... mode replace, with registers free,
  assuming inputs held at constants: scan_en=0, test_mode=0 ...
  boxes, compared at their pins alone: 22

Not run here: gate-level simulation in sign-off, slack with a clock tree,
hold at FF, routing, IR drop, DRC and LVS.

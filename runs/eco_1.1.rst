ECO of release 1.1
==================

Release 1.1 fixes design review R31 and R32 as a functional ECO on the routed
layout of release 1.0. The controller's read pipeline sends a compare strobe
for every read that it issues, also in a cycle in which mbist_en is already 0
and the collars have given the macros back to the functional ports. The fix,
eco/mbist_stop_rtl.patch, gates the first stage of that pipeline with
mbist_en, so a read that the macros did not receive is never compared.

Where to fix
------------

A read reaches the macros exactly in the cycles in which the controller
issues it with mbist_en at 1, so gating the pipeline's first stage is the
whole condition. In the controller that is one more input to the next state
of two registers (read_d1, read_tpl_d1), which the routed netlist already
loads from private AND2 gates. In the collars the same condition would need
mbist_en delayed by two cycles beside each compare: two more registers on
the scan chains and one gate in each of the 22 collars. The controller was
chosen, and its change is proved register by register against the patched
RTL.

The ECO stage
-------------

``make eco`` copies the routed database of release 1.0 (6_final.odb and its
constraints) into build/eco and runs eco/eco.tcl, stage by stage:

1. Load the database and open an incremental global routing session.
2. Apply the netlist edit of eco/mbist_stop_edit.tcl: an AND2x2 (RVT) ahead
   of each D pin, fed by the register's old D net and by the copy of
   mbist_en with a load nearest to the register (net7463, behind the port's
   input buffer and five tree buffers).
3. Place each gate in the run of filler sites nearest to its register, in its
   row or the rows next to it. Only the filler under the gate is removed, and
   no other cell moves.
4. Destroy the wires of the five touched nets, keep them below M7, close the
   incremental session and run the detailed router.
5. Fill the sites left free, connect the supplies and check the placement.

The flow's final report and GDS steps then write the ECO database, DEF,
netlist, SPEF and GDS, as for release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - result
   * - cells added
     - eco_mbist_stop_read at (52.704, 198.450), 0.27 um from read_d1;
       eco_mbist_stop_read_tpl at (51.300, 192.510), 0.27 um from read_tpl_d1
   * - cells removed or moved
     - none; one DECAPx6 filler under each gate was removed, and four filler
       and decap cells fill what was left of the two gaps
   * - nets routed again
     - _059188_ and _057621_ (the old D nets, now ending on the gates),
       eco_mbist_stop_read_d and eco_mbist_stop_read_tpl_d (new), net7463
       (two more loads); all on M1 to M6, as net7463 was before
   * - router
     - incremental global route 2.0 s, detailed route 2.0 s wall, 0
       violations at the first attempt; no pin-access failure on any other
       net. The whole ECO stage, final report and GDS took 34 s.
   * - other nets
     - untouched: the routed DEFs differ in these five nets only
       (``make eco-diff``)

runs/eco_1.1_corner.png shows the 25 x 20 um around the two gates (``make
eco-picture`` on the ECO layout of the release run of commit 5f17cb8): the
cells, the two new gates and the five touched nets in yellow.

.. image:: eco_1.1_corner.png

Cells and nets that the patch needs: each of the two registers gains
mbist_en in its next state, and each is loaded by a gate that loads nothing
else, so one AND2 ahead of each register is the smallest change. No gate
loses its last load, so none is removed. The two old D nets, the two new
nets and the copy of mbist_en that gains both gates make five nets. These
are the goals of signoff/imr_eco.toml: cells_moved 0, cells_resized 0,
cells_added at most 2, cells_removed 0, nets_rerouted at most 5.

Proof of the change
-------------------

* Equivalence: ``make eco-equiv`` proved the routed netlist of the ECO
  equal to the patched RTL (EQUIVALENT, exit 0, 51 s), with scan held off as
  for release 1.0. The same job on the routed netlist of release 1.0
  against the patched RTL found no proof and ended INCONCLUSIVE (exit 2)
  after 40 minutes. Its diagnosis named 1,039 registers without a partner
  and the logic of cand_ready, not the read pipeline. make counts that exit
  as a failure, so the check fails on the unchanged netlist, though without
  a counterexample that points at the change.
* Refutation: ``make eco-equiv-bad`` runs the same job on a copy of the ECO
  netlist in which the old-D input of eco_mbist_stop_read is taken from the D
  net of the controller's start_in register (_058920_) in place of _059188_.
  tests/cases/eco_wrong_net.tcl writes the copy and stops if that pin is not
  found exactly once. The equivalence check refuted the copy with a
  counterexample (NOT-EQUIVALENT, exit 1) after 426 s on four threads, and
  the whole target took 7 min 8 s. The good netlist was proved again in the
  same build folder (EQUIVALENT, exit 0, 65 s).

  The failing compare point is the port mbist_fail in frame 20, at 0 in the
  RTL and at 1 in the copy. A frame is half a clock period, and both clocks
  tick together. In the waves, core_rst_n and cfg_rst_n are held low for
  four rising edges (frames 0 to 7), mbist_en is high from frame 3 except in
  frame 14, and mbist_start is high in frames 9 to 14 and in frame 17. In
  the RTL start_in rises in frame 13, and the low mbist_en blocks the start
  at the next edge, so the controller never runs and no compare strobe is
  sent. In the copy the same pulse passes through the wrong gate input into
  read_d1 and read_d2 (the check strobe), and the free macro outputs let a
  collar set its fail flag, which reaches mbist_fail through fail_any::

    eco_mbist_stop_read/A: _059188_ replaced by _058920_, the D net of u_memories.u_mbist.start_in$_SDFF_PP0_
    Found difference for PO: mbist_fail (index 0)
    diagnosis: suspect: _124062_ (NAND2xp33_ASAP7_75t_L) net _049366_
    diagnosis: 1039 registers have no partner
    Verdict: NOT-EQUIVALENT (exit 1)
    difference at mbist_fail in frame 20
    refuted as expected: NOT-EQUIVALENT, exit 1

  The report marks the witness as incomplete. Its port values are the input
  sequence above, but the internal values in the waves
  (build/eco/equiv/eco_wrong_net/difference.vcd) are not a consistent
  simulation, and the waves were not replayed in the simulator. The
  diagnosis suspects the logic of cand_ready, as in the inconclusive run on
  release 1.0's netlist, so it does not point at the changed gate. An
  INCONCLUSIVE verdict, a proof or a crash fails the target, because it
  requires the verdict, exit 1 and a difference in the report.
* Change list: ``make eco-diff`` (tests/eco_diff.py) reads both routed DEFs
  and requires that every cell and pin that differs is in
  eco/mbist_stop_changes.txt, that every listed change is made, that no
  start cell moved and that no net with unchanged pins was routed again. It
  passed, and it failed with 10 listed changes not made when given the 1.0
  layout as the ECO.
* Sign-off's frozen check compares the ECO layout with the routed DEF of
  release 1.0: ports, pins, pin order, outline, clock tree and placement,
  and the wires, vias and fill on V6, M7, V7, M8, V8 and M9.

Parasitics against release 1.0
------------------------------

Sign-off's extraction of the ECO layout holds the two new nets and 842 nets
whose parasitics differ from those of release 1.0. Three of them are the
nets routed again (_059188_, _057621_ and net7463). The other 839 lie beside
the wires that the ECO changed. The copy of mbist_en, net7463, feeds 16 loads
over 43 um of the logic region, from (24.4, 192.6) to (67.5, 207.2) um, and
the router replaced 108 of its 185 wire and via shapes on M1 to M6. The
neighbourhood of the ECO is therefore that whole span and not only the
25 x 20 um around the two gates.

Both layouts were extracted with ``signoff run --only parasitics`` and
compared with tests/spef_compare.py. The script maps each net through the
name map and compares its total and ground capacitance, its coupling to
every other net and its resistors. With both routed DEFs it measures the
least distance in plan from the net's wires and vias to the wires of the
five nets in either layout. The kit's extraction rules give lateral
coupling out to 0.24 um of spacing on M1 to M7, and the extractor grounds a
coupling capacitor below 0.1 fF. A net counts as within coupling distance
when one of its wires comes within 0.3 um of a wire of the five nets on the
same or a next metal layer.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - nets whose parasitics differ, SS and FF alike
     - 842
   * - the three nets routed again
     - 3
   * - others within 0.3 um on the same or a next layer
     - 788
   * - others that cross over or under those wires two or more layers away
       (within 0.08 um in plan), and lie 0.34 to 5.7 um away on the same or
       a next layer
     - 50
   * - others farther away on every layer (_021608_, 1.89 um)
     - 1
   * - others sharing a 0.57 um gcell with the five nets
     - 838
   * - others with a coupling capacitor to one of the five nets
     - 188
   * - others whose values are equal and only the order or numbering of the
       entries differs
     - 22

Least distance in plan from each of the 839 other nets to the wires of the
five nets:

==============  ==========  ==================  =========
distance (um)   same layer  same or next layer  any layer
==============  ==========  ==================  =========
0 to 0.3        303         788                 838
0.3 to 1        237         20                  0
1 to 5          218         27                  1
5 to 20         80          4                   0
over 20         1           0                   0
==============  ==========  ==================  =========

The median least distance is 0.55 um on the same layer and 0 on any layer.
Measured against the changed wires alone, 831 of the 839 lie within 0.3 um
in plan. Seven of the other eight are among the 22 nets whose values are
equal, and each lies on or beside a stretch of net7463 that the router laid
again in the same place, whose nodes were numbered afresh (_028797_ keeps
its two coupling capacitors to net7463, now on nodes 192 and 198 in place
of 98 and 104). The eighth is _021608_. In the other direction, 1,118 nets
have a wire within 0.3 um in plan of a changed wire, and 831 of them differ.

The changes are small away from the rerouted nets. Net7463 went from 9.782
to 11.386 fF, _059188_ from 0.402 to 0.380 fF and _057621_ from 0.0948 to
0.0947 fF, and the two new nets carry 0.020 and 0.035 fF. Among the others
the median change of total capacitance is 0.0007 fF (0.01%), the largest is
0.32 fF (net5697, 4.56 fF), and 7 nets change by more than 0.1 fF.
Sign-off's wire capacitance of the block went from 218.0251 to 218.0275 pF.

_021608_ lies on M1 to M4, 1.89 um from the new M5 and M6 wires of net7463.
Its total grew by 0.0001 fF through the ground capacitance of two nodes. The
cause was not determined, because how far the extractor's context window
reaches beyond its coupling tables was not examined.

Extraction repeats exactly. The release 1.0 layout was extracted twice by
the same command, from the same database (the exported final.odb is the
same byte for byte, and build/imr/final.def matches
eco/release_1.0.digest). The two SPEF files differ only in their ``*DATE``
line, and the script finds no differing net at SS or at FF. The SS and FF
files of each run are the same byte for byte, as one set of RC rules serves
both corners. The 842 nets are therefore the ECO's own effect and not noise
of the extraction.

Runs, each started alone with at least 22 GB of memory free:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - command
     - result
   * - ``signoff run signoff/imr.toml --only parasitics --out build/spef_study/imr_a -j 2``
     - PASS parasitics, 3 of 3, 2,545 s
   * - ``signoff run signoff/imr_eco.toml --only parasitics --out build/spef_study/eco_a -j 2``
     - PASS parasitics, 3 of 3, 2,755 s
   * - ``signoff run signoff/imr.toml --only parasitics --out build/spef_study/imr_b -j 2``
     - PASS parasitics, 3 of 3, 2,856 s
   * - ``python3 tests/spef_compare.py build/spef_study/imr_a/parasitics/SS.spef build/spef_study/eco_a/parasitics/SS.spef --def build/imr/final.def --def build/eco/final.def --lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef``
     - 842 nets differ, 199 s
   * - ``tests/spef_compare.py`` on the FF files of imr_a and eco_a
     - 842 nets differ, 68 s
   * - ``tests/spef_compare.py`` on the SS and FF files of imr_a and imr_b
     - 0 nets differ, 54 and 68 s
   * - ``tests/spef_compare.py`` on an SS file cut off after 400,000 lines
     - ``ERROR cannot read SPEF: truncated.spef: the last net is not closed by *END``, exit 2

The first run of imr_b was ended from outside by SIGTERM after 133 s,
during extraction, and was started again. The extraction of the ECO layout
was run once and not repeated. The slack check was not run on these
parasitics, so the slack of the ECO stands as recorded above, and crosstalk
on the changed nets and their neighbours remains unchecked. Distances are
taken between routed wires and vias only, without pin shapes inside the
cells.

Timing before and after
-----------------------

Sign-off's worst slack in ps, release 1.0 from the closure run of commit
3835221 and the ECO from the recorded sign-off run of commit bc22e54; the
release run of commit 5f17cb8 gave the same figures. Setup is the worse of
register and output setup, hold the worse of register and output hold:

======  ======  ===========  ===========  ==========  ==========
mode    corner  setup, 1.0   setup, ECO   hold, 1.0   hold, ECO
======  ======  ===========  ===========  ==========  ==========
func    SS      +9.7         +9.7         +28.6       +26.1
func    TT      +193.0       +193.0       +17.0       +17.0
func    FF      +256.0       +256.0       +9.0        +9.0
mbist   SS      +9.7         +9.7         +28.6       +26.1
mbist   TT      +193.0       +193.0       +17.0       +17.0
mbist   FF      +256.0       +256.0       +9.0        +9.0
shift   SS      +162.4       +162.4       +28.6       +26.1
shift   TT      +259.2       +259.2       +17.0       +17.0
shift   FF      +312.9       +312.9       +9.0        +9.0
======  ======  ===========  ===========  ==========  ==========

The hold change at SS is on scan_in[4] into a lane's s3_fraction[0]. Port
budgets count from the mean clock arrival at the registers on port paths,
which fell from 321.2 to 318.7 ps. The two read-pipeline registers now lie
behind the port mbist_en, and that is the likely cause. No path of the
block changed otherwise.

The changed endpoints themselves, in the mbist mode on sign-off's
parasitics (ps):

=====================  ============  ============  ==========  ==========
endpoint               setup SS 1.0  setup SS ECO  hold FF 1.0 hold FF ECO
=====================  ============  ============  ==========  ==========
read_d1/D              +552.1        +523.4        +43.7       +56.4
read_tpl_d1/D          +553.9        +525.0        +67.0       +79.8
=====================  ============  ============  ==========  ==========

In the func and shift modes mbist_en is held at 0, so both gates give a
constant and the endpoints are not timed.

Sign-off of the ECO layout
--------------------------

The recorded run of commit bc22e54 (``make signoff`` on a clean checkout)
gave ``SIGNOFF PASS imr_eco: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record`` and wrote the imr_eco rows of runs/signoff.csv. The
release run of commit 5f17cb8 (runs/release_1.1.rst) gave, among its lines::

  PASS  frozen       12 of 12 items passed, 321 s
  PASS  equiv        6 of 6 items passed, 931 s
  PASS  slack        63 of 63 items passed, 961 s
  PASS  drc          3 of 3 items passed, 1966 s
  PASS  routing      5 of 5 items passed, 1982 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS imr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check read ports, pins, pin_order, outline, clock_tree and
placement, and the layers V6, M7, V7, M8, V8 and M9, with 0 changes in each
against the routed DEF of release 1.0 that the same run rebuilt; the keep
list has no except. Its figures: cells_added 2, cells_removed 0,
cells_resized 0, cells_moved 0, nets_rerouted 5, each within its goal.

Not checked
-----------

* Crosstalk on the five rerouted nets, as for the rest of the block.
* The ECO netlist's scan chains are those of release 1.0, since the gates
  are not on them; ``make check-scan`` traces and shifts them again on the
  ECO layout.

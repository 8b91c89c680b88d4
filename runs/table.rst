Runs
====

============================  ============  ========  ========  =======  ========  ====  ==========  =======
run                           stage         WNS (ps)  TNS (ns)  hold     overflow  DRC   area (um2)  cells
============================  ============  ========  ========  =======  ========  ====  ==========  =======
synth_lanes4                  synthesis     -384      -113.8    not run  n/a       n/a   32,179      95,375
synth_lanes4 (second)         synthesis     -125      -15.3     not run  n/a       n/a   31,744      91,411
first_placement               placement     -282      -94.7     +1.2     7.6%      n/a   31,675      90,926
synth (placement run)         synthesis     -208      n/a       not run  n/a       n/a   31,530      88,826
place_194x292                 placement     +2.4      0         +4.1     310 trk   n/a   31,530      101,960
first_route                   clock tree    -118.3    -17.88    -2.4     n/a       n/a   34,312      106,705
first_route                   global route  -69.6     -8.71     +9.6     270 trk   n/a   34,468      107,935
first_route                   routed        -49.0     -3.77     +9.6     n/a       0     34,468      107,935
synth (be6369f)               synthesis     -249      n/a       not run  n/a       n/a   31,494      87,193
place_be6369f                 placement     -30.1     -0.19     +1.9     734 trk   n/a   31,494      98,332
r7 (flow modes)               routed        +21.4     0         +15.5    380 trk   0     34,716      106,696
r7, sign-off slack            routed        +27.2     0         +16.1    n/a       n/a   34,716      106,696
synth (4bdc5c1, frozen)       synthesis     -365      -62.7     not run  n/a       n/a   31,425      86,821
r8                            routed        +28.2     0         +14.7    252 trk   0     34,561      105,564
r8, whole sign-off            routed        +36.2     0         +15.4    n/a       pass  34,561      105,564
r9 (IR only)                  routed        n/a       n/a       n/a      244 trk   pass  34,514      n/a
r10 (IR only)                 routed        n/a       n/a       n/a      215 trk   n/a   34,594      n/a
r11 (IR only)                 routed        n/a       n/a       n/a      230 trk   n/a   34,575      n/a
r12 (IR and DRC only)         routed        n/a       n/a       n/a      391 trk   pass  34,580      105,673
release 1, whole sign-off     routed        +28.4     0         +16.0    n/a       fail  n/a         n/a
synth (release, d8d11ee RTL)  synthesis     -257      -95.2     not run  n/a       n/a   31,476      87,501
release, whole sign-off       routed        +28.0     0         +13.1    391 trk   pass  34,580      105,651
r13 (2 um M9 pairs)           routed        +38.8     n/a       +15.1    n/a       pass  n/a         n/a
r13b (IR only, both straps)   routed        n/a       n/a       n/a      n/a       n/a   n/a         n/a
r14 (pairs, hold margin 10)   routed        +9.0      0         +10.0    333 trk   n/a   34,326      102,199
r14, sign-off IR, DRC, slack  routed        +24.0     0         +9.3     n/a       pass  34,326      102,199
synth (3835221, reset fixes)  synthesis     -225      n/a       not run  n/a       n/a   31,445      87,073
r15 (reset fixes)             routed        -3.7      -0.007    +9.2     285 trk   n/a   34,413      102,914
r15, sign-off slack           routed        +9.7      0         +9.0     n/a       n/a   34,413      102,914
closure (3835221), sign-off   routed        +9.7      0         +9.0     285 trk   pass  34,413      102,914
release 1.0 (4bb91b0, v1.0)   routed        +9.7      0         +9.0     285 trk   pass  34,413      102,914
synth (1.1, patched RTL)      synthesis     -252      -23.2     not run  n/a       n/a   31,480      87,262
ECO 1.1 (bc22e54), sign-off   routed        +9.7      0         +9.0     n/a       pass  34,413      102,916
release 1.1 (5f17cb8)         routed        +9.7      0         +9.0     n/a       pass  34,413      102,916
release 1.1 (5ea4d5c, G5)     routed        +9.7      0         +9.0     n/a       pass  34,413      102,916
release 1.0 (7d8a6ea)         routed        +9.7      0         +9.0     n/a       pass  34,413      102,914
grade synth (0.909 ns)        synthesis     -437      n/a       not run  n/a       n/a   n/a         87,235
grade trial                   routed        -34.7     -1.49     -1.3     455 trk   0     34,552      105,157
grade 2 (SLVT)                routed        -37.1     -0.04     +9.4     686 trk   0     34,357      103,588
grade 3 (chain 15 ends)       routed        +22.1     0         +9.5     514 trk   0     34,231      102,118
grade 3, sign-off slack       routed        +37.9     0         +11.0    n/a       n/a   34,231      102,118
grade 4 (1.0 pins, placed)    routed        +19.7     0         +9.0     n/a       0     n/a         102,175
grade 5 (1.0 pins, firm)      routed        +10.9     0         +6.0     492 trk   0     34,159      101,402
grade 5, sign-off (f21b1e2)   routed        +8.3      0         +9.1     n/a       pass  34,159      101,380
release 2.0 (5ea4d5c)         routed        +8.3      0         +9.1     n/a       pass  34,159      101,380
spare 1 (nearest leaf)        ECO routed    +10.7     0         +6.5     n/a       0     n/a         103,524
spare 4 (clusters, 12 ps)     ECO routed    +10.7     0         -4.8     n/a       0     n/a         103,524
spare 5, sign-off slack       ECO routed    +10.6     0         +7.2     n/a       n/a   n/a         103,524
spare 6 (45ff942), sign-off   ECO routed    +9.6      0         +9.1     n/a       n/a   n/a         103,524
spare 7 (0df2e08), sign-off   ECO routed    +7.9      0         +6.9     n/a       n/a   n/a         103,524
spare 8, sign-off (slew)      ECO routed    +7.9      0         +8.5     n/a       n/a   n/a         103,524
spare 9 (acadaea), sign-off   ECO routed    +7.0      0         +8.4     n/a       pass  34,438      103,524
synth 3.0 (F1 to F5)          synthesis     -276      n/a       not run  n/a       n/a   n/a         87,176
3.0 run 1 (F1 to F5)          routed        +12.7     0         n/a      n/a       0     n/a         n/a
synth 3.0 (F1 to F6)          synthesis     -234      n/a       not run  n/a       n/a   n/a         86,391
3.0 run 2 (F1 to F6)          routed        +21.4     0         +8.3     3291 trk  0     33,970      101,794
3.0 spares A, sign-off        ECO routed    +13.8     0         +9.5     n/a       n/a   n/a         n/a
3.0 spares B, sign-off slack  ECO routed    +14.1     0         +8.7     n/a       n/a   n/a         n/a
3.0 run 2, whole sign-off     routed        +13.8     0         +9.2     n/a       pass  33,970      101,794
release 3.0 (3e5b6b1)         routed        +13.8     0         +9.2     n/a       pass  33,970      101,794
============================  ============  ========  ========  =======  ========  ====  ==========  =======

Area includes the macros. Synthesis slack uses ideal clocks and wires by
fan-out, before any repair. Routed rows give the flow's own extraction (setup
at SS, hold the worse of SS and FF) unless they name sign-off. Overflow is the
last global route's, which detailed routing then cleared. Cells count every
instance but fill, decap and tap cells, so routed counts include the clock
tree, repair and hold buffers.

The release 1.1 rows: the patched RTL synthesized as in the recorded run of
commit bc22e54 (worst slack -252.4 ps), the ECO layout's recorded sign-off
in that run (runs/eco_1.1.rst), the release run (runs/release_1.1.rst), and
the release run with the fixed bench patch of design review G5 on a clean
clone of commit 5ea4d5c (the same figures).
The ECO stage routed five nets incrementally, so it has no overflow figure of
its own; its area adds two AND2 cells to release 1.0's.

The grade rows are the 1.1 GHz grade of release 2.0 (runs/grade_1g1.rst),
each a whole run from synthesis at 0.909 ns to GDS in build/1g1 with the
flow's extraction at 0.909 ns. The row of attempt 4 lost its area and
overflow figures when attempt 5 was built in the same folder. The release 2.0 row is the
release run on a clean checkout of commit 5ea4d5c (runs/release_2.0.rst),
whose routed DEF is byte for byte that of attempt 5; its figures are
sign-off's.
The row "release 1.0 (7d8a6ea)" is release 1.0's whole release run on a
clean clone of commit 7d8a6ea (runs/release_1.0.rst), with sign-off's
figures, equal to the release's.

The spare rows are the spare ECO of release 2.1 on release 2.0's routed
layout (runs/spare_2.1.rst), numbered as the attempts of that record. Each
adds the same 2,144 cells of 278.7 um2 to release 2.0's area.
The ECO routes only the spares' nets incrementally, so it has no overflow
figure of its own. The flow rows (1 and 4) give the flow's extraction, the
others sign-off's.

The 3.0 rows are release 3.0 (runs/release_3.0.rst): synthesis and layout
runs of the fixed RTL in build/fix with the flow's extraction, run 1 without
and run 2 with mbist_en flopped and timed, the spare ECO tried on run 2 with
two leaf rules (sign-off's slack, both failing its clocks check), and run
2's recorded sign-off, whose DEF a rebuild gave byte for byte, and the
release run on a clean checkout of commit 3e5b6b1, with the same figures. Run 1's hold
and area were not read before run 2 replaced it.

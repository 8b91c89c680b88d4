Runs
====

=========================  ============  ========  ==========  ========  ========  =====  ==========  =======
run                        stage         WNS (ps)  TNS (ns)    hold      overflow  DRC    area (um2)  cells
=========================  ============  ========  ==========  ========  ========  =====  ==========  =======
synth_lanes4               synthesis     -384      -113.8      not run   n/a       n/a    32,179      95,375
synth_lanes4 (second)      synthesis     -125      -15.3       not run   n/a       n/a    31,744      91,411
first_placement            placement     -282      -94.7       +1.2      7.6%      n/a    31,675      90,926
synth (placement run)      synthesis     -208      n/a         not run   n/a       n/a    31,530      88,826
place_194x292              placement     +2.4      0           +4.1      310 trk   n/a    31,530      101,960
first_route                clock tree    -118.3    -17.88      -2.4      n/a       n/a    34,312      106,705
first_route                global route  -69.6     -8.71       +9.6      270 trk   n/a    34,468      107,935
first_route                routed        -49.0     -3.77       +9.6      n/a       0      34,468      107,935
synth (be6369f)            synthesis    -249      n/a         not run   n/a       n/a    31,494      87,193
place_be6369f              placement    -30.1     -0.19       +1.9      734 trk   n/a    31,494      98,332
=========================  ============  ========  ==========  ========  ========  =====  ==========  =======

Area includes the macros. Synthesis slack uses ideal clocks and wires by
fan-out, before any repair.

Runs
====

=========================  ===========  ========  ==========  ========  ========  =====  ==========  =======
run                        stage        WNS (ps)  TNS (ns)    hold      overflow  DRC    area (um2)  cells
=========================  ===========  ========  ==========  ========  ========  =====  ==========  =======
synth_lanes4               synthesis    -384      -113.8      not run   n/a       n/a    32,179      95,375
synth_lanes4 (second)      synthesis    -125      -15.3       not run   n/a       n/a    31,744      91,411
=========================  ===========  ========  ==========  ========  ========  =====  ==========  =======

Area includes the macros. Synthesis slack uses ideal clocks and wires by
fan-out, before any repair.

Power
=====

Sign-off computes power at TT in func mode from the activity of the workload
run of the testbench (86.9 us at 1 GHz), with the routed parasitics. The
closure run of commit 3835221 gave 152.3 mW (the release run of commit
4c68815 151.7 mW). The table splits it from the run's per-instance power
(power/instances.tsv of the sign-off folder), summed by kind of cell, with
the specification's per-macro power added to the macros as sign-off adds
it.

====================  =======  ============  ==================  ==========
kind                  count    Liberty (mW)  specification (mW)  total (mW)
====================  =======  ============  ==================  ==========
fakeram_256x64        15       42.29         30.0                72.29
fakeram_256x128       6        17.21         21.0                38.21
fakeregfile_64x64     1        5.59          1.2                 6.79
macros                22       65.09         52.2                117.29
clock tree            703      9.01                              9.01
other standard cells  102,211  26.03                             26.03
total                                                            152.32
====================  =======  ============  ==================  ==========

The macro figure is conservative. The macros' Liberty views carry their own
internal power, which the workload's read and write activity drives to
65.1 mW, and sign-off adds the specification's per-macro power at full rate
(52.2 mW for all 22) on top of it. The specification's figure already stands
for the macros' whole power, so the macros are counted about twice. The static IR
drop of runs/ir_grid.rst is computed from this power and is conservative for
the same reason. Both are estimates, since the macros have typical-only views
and no layout.

Not analysed: glitch power (the activity comes from a simulation without
cell delays), and power in the mbist and shift modes.

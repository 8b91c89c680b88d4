Power
=====

Sign-off computes power at TT in func mode from the activity of the workload
run of the testbench (86.9 us at 1 GHz), with the routed parasitics. The
release run of commit 4c68815 gave 151.7 mW. The table splits it from the
run's per-instance power (power/instances.tsv of the sign-off folder), summed
by kind of cell, with the specification's per-macro power added to the
macros as sign-off adds it.

==========================  =======  ==============  =====================  ==========
kind                        count    Liberty (mW)    specification (mW)     total (mW)
==========================  =======  ==============  =====================  ==========
fakeram_256x64              15       42.29           30.0                   72.29
fakeram_256x128             6        17.21           21.0                   38.21
fakeregfile_64x64           1        5.57            1.2                    6.77
macros                      22       65.07           52.2                   117.27
clock tree                  504      8.42                                   8.42
other standard cells        105,147  26.06                                  26.06
total                                                                       151.74
==========================  =======  ==============  =====================  ==========

The macro figure is conservative. The macros' Liberty views carry their own
internal power, which the workload's read and write activity drives to
65.1 mW, and sign-off adds the specification's per-macro power at full rate
(52.2 mW for all 22) on top of it. Either part alone is an estimate for all
macros running at once, so the macros are counted about twice. The static IR
drop of runs/ir_grid.rst is computed from this power and is conservative for
the same reason. Both are estimates, since the macros have typical-only views
and no layout.

Not analysed: glitch power (the activity comes from a simulation without
cell delays), and power in the mbist and shift modes.

Layout constraints for every mode
=================================

The first route missed timing in all three modes (runs/layout_first_route.rst)
because the layout flow timed the functional mode only. Its constraints held
mbist_en at 0, so the March controller's paths to the 22 macros were never
repaired, and they treated core_clk and cfg_clk as asynchronous, so the two
clock trees were never balanced for shift. They also left scan_en free as an
input with a 550 ps budget, and its fan-out to every scan flop then led each
repair.

The flow now has a mode of its own in constraints/imr_common.sdc. It leaves
test_mode, scan_en and mbist_en free, so that every path that func, mbist or
shift selects is timed and repaired at the functional clock, and it sets a
false path from these three pins, since each is static within a mode. Hold
between the two clocks is kept, because scan shift and capture drive both
clock pins from the tester clock. Sign-off still times each mode with its own
constraints.

Run r7 took the netlist of be6369f to a GDS in the outline of 194.4 x 291.6
um (``make BUILD=build/r7 gds``, 3 min 53 s). Figures are the flow's own
extraction at SS for setup and the worse of SS and FF for hold
(``make routed-report``), and sign-off's slack and electrical checks on the
same layout (``signoff run --only slack,electrical``).

=====================  ==================  ===================================
figure                 first route         r7
=====================  ==================  ===================================
func setup             -49.0 ps            +21.4 ps
mbist setup            -693 ps             +21.4 ps
shift setup            not reported        +230.5 ps
hold, every mode       -94.6 ps (shift)    +15.5 ps
electrical violators   20 slew pins        0
sign-off slack         -37.7 ps            PASS, setup +27.2 ps, hold +16.1 ps
sign-off electrical    not run             PASS
=====================  ==================  ===================================

The same flow on the frozen RTL in the frozen outline of 193.32 x 289.98 um
(run r8, 3 min 31 s) gave setup +28.2 ps in func and mbist, +222.2 ps in
shift, and hold +14.7 ps, again with no electrical violator. Two runs of the
flow on the same inputs at eight threads gave identical reports.

The project's capture check (tests/capture_hold.tcl) was first run on r7:
at FF the worst hold between the two trees was +59.5 ps from cfg_clk to
core_clk, and with 300 ps of extra latency on core_clk, a bad input made for
the purpose, it failed with -240.5 ps on all 26 ends.

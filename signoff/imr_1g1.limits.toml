# Bryozoan-IMR intra mode-list reorder unit, 1.1 GHz speed grade: the limits of the 1.0 GHz block
# with core_clk at 1.1 GHz in the functional and memory test modes, and the macros' full-rate
# power scaled with the clock; outline, pins' budgets, layers, drop and cycle counts unchanged
kind = "block"
kit = "asap7"
cells = 100000              # ceiling: twice the sheet's estimate of 50,000 standard cells

[limits]
ir_drop_pct = 3.0           # static drop per rail

[routing]
top_layer = "M7"            # signals on M1 to M7; M8 and M9 carry the chip's grid

[power]
macro_mw.fakeram_256x64 = 2.2      # per 256x64 at full rate: the sheet's 2.0 mW at 1.0 GHz, times 1.1
macro_mw.fakeram_256x128 = 3.85    # per 256x128: 3.5 mW times 1.1
macro_mw.fakeregfile_64x64 = 1.32  # the 64x64 1R1W: 1.2 mW times 1.1

# clocks: core_clk 1.1 GHz (0.909 ns) in func and in the memory test, cfg_clk 200 MHz asynchronous;
# scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.150]

# port budgets: the neighbours' absolute delays of the 1.0 GHz block, unchanged at 1.1 GHz
# west: reconstruction block, adjacent
[[timing.port]]
name = "rec_*"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# north: syntax parser, across the core
[[timing.port]]
name = "cand_*"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "sort_*"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# south: register port on cfg_clk
[[timing.port]]
name = "cfg_*"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 2.750]
output_ns = [0.0, 2.750]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

# south: BIST and scan control
[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = "test_mode"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

# clocks, resets and any other port: driver and load only, so every timed port is named above
[[timing.port]]
name = "*"
modes = ["func", "mbist", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

# throughput, latency and memory test in core_clk cycles, from the testbench's FIGURE lines
[[goal]]
figure = "bench_cu16_interval_cycles"   # independent 16x16 CUs back to back: ceil(22/4) rounds of 32 cycles
max = 192

[[goal]]
figure = "bench_latency16_cycles"       # last neighbour sample accepted to sorted list valid, 16x16, no contention
max = 240

[[goal]]
figure = "bench_mbist_cycles"           # March C- on all 22 macros, under 6,000 cycles
max = 5999

# the outline of the 1.0 GHz block, which the grade replaces in place: fixed at RTL freeze, 1.5:1
# portrait at 56% starting utilization of the frozen synthesis (12,230 um2 of cells and 19,195 um2
# of macros), 193.32 x 289.98 um on the site grid
[[goal]]
figure = "die_area_um2"
min = 56000
max = 56120

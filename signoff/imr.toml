include = "signoff/imr.limits.toml"
design = "design.json"

[files]
synth = "build/imr/synth.v"
def = "build/imr/final.def"
gds = "build/imr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/imr_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/imr_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/imr_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; functional mode holds scan and test mode off"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no field of the register map lies in these write-data bits"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func", "mbist"]
reason = "outside resets, asserted asynchronously and released through two flops of their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in shift the tester holds both resets inactive and test_mode bypasses the reset synchronizers"

[[crossing]]
scheme = "other"
from = ["u_regs.*"]
to = ["scan_out"]
modes = ["func", "mbist"]
reason = "a chain may end on a cfg_clk flop of the register port; its scan output carries data only in shift, where both clocks are the tester's clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.copy_req", "u_regs.copy_ack", "u_regs.core_configured", "u_regs.status_req", "u_regs.status_ack"]
reason = "request and acknowledge of the configuration copy and of the status loop, and the core's call for a full copy, each through imr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.copy_enable", "u_regs.copy_width4", "u_regs.copy_height4", "u_regs.copy_pic_start"]
reason = "configuration words, held still while copy_req is high and taken on core_clk once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_events", "u_regs.status_count", "u_regs.status_fail", "u_regs.status_done", "u_regs.status_configured"]
reason = "status words, held still while status_req is high and taken on cfg_clk once the synchronized request arrives"

# supply bumps 50 um apart on each rail, VDD and VSS staggered by 25 um, each on its own
# M9 strap (VDD at x = 25 + 50k, VSS at x = 50 + 50k); three feed points span a bump's pad
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 25.0, 19.0], ["M9", 25.0, 25.0], ["M9", 25.0, 31.0],
  ["M9", 25.0, 69.0], ["M9", 25.0, 75.0], ["M9", 25.0, 81.0],
  ["M9", 25.0, 119.0], ["M9", 25.0, 125.0], ["M9", 25.0, 131.0],
  ["M9", 25.0, 169.0], ["M9", 25.0, 175.0], ["M9", 25.0, 181.0],
  ["M9", 25.0, 219.0], ["M9", 25.0, 225.0], ["M9", 25.0, 231.0],
  ["M9", 25.0, 269.0], ["M9", 25.0, 275.0], ["M9", 25.0, 281.0],
  ["M9", 75.0, 19.0], ["M9", 75.0, 25.0], ["M9", 75.0, 31.0],
  ["M9", 75.0, 69.0], ["M9", 75.0, 75.0], ["M9", 75.0, 81.0],
  ["M9", 75.0, 119.0], ["M9", 75.0, 125.0], ["M9", 75.0, 131.0],
  ["M9", 75.0, 169.0], ["M9", 75.0, 175.0], ["M9", 75.0, 181.0],
  ["M9", 75.0, 219.0], ["M9", 75.0, 225.0], ["M9", 75.0, 231.0],
  ["M9", 75.0, 269.0], ["M9", 75.0, 275.0], ["M9", 75.0, 281.0],
  ["M9", 125.0, 19.0], ["M9", 125.0, 25.0], ["M9", 125.0, 31.0],
  ["M9", 125.0, 69.0], ["M9", 125.0, 75.0], ["M9", 125.0, 81.0],
  ["M9", 125.0, 119.0], ["M9", 125.0, 125.0], ["M9", 125.0, 131.0],
  ["M9", 125.0, 169.0], ["M9", 125.0, 175.0], ["M9", 125.0, 181.0],
  ["M9", 125.0, 219.0], ["M9", 125.0, 225.0], ["M9", 125.0, 231.0],
  ["M9", 125.0, 269.0], ["M9", 125.0, 275.0], ["M9", 125.0, 281.0],
  ["M9", 175.0, 19.0], ["M9", 175.0, 25.0], ["M9", 175.0, 31.0],
  ["M9", 175.0, 69.0], ["M9", 175.0, 75.0], ["M9", 175.0, 81.0],
  ["M9", 175.0, 119.0], ["M9", 175.0, 125.0], ["M9", 175.0, 131.0],
  ["M9", 175.0, 169.0], ["M9", 175.0, 175.0], ["M9", 175.0, 181.0],
  ["M9", 175.0, 219.0], ["M9", 175.0, 225.0], ["M9", 175.0, 231.0],
  ["M9", 175.0, 269.0], ["M9", 175.0, 275.0], ["M9", 175.0, 281.0],
]
sources.VSS = [
  ["M9", 50.0, 44.0], ["M9", 50.0, 50.0], ["M9", 50.0, 56.0],
  ["M9", 50.0, 94.0], ["M9", 50.0, 100.0], ["M9", 50.0, 106.0],
  ["M9", 50.0, 144.0], ["M9", 50.0, 150.0], ["M9", 50.0, 156.0],
  ["M9", 50.0, 194.0], ["M9", 50.0, 200.0], ["M9", 50.0, 206.0],
  ["M9", 50.0, 244.0], ["M9", 50.0, 250.0], ["M9", 50.0, 256.0],
  ["M9", 100.0, 44.0], ["M9", 100.0, 50.0], ["M9", 100.0, 56.0],
  ["M9", 100.0, 94.0], ["M9", 100.0, 100.0], ["M9", 100.0, 106.0],
  ["M9", 100.0, 144.0], ["M9", 100.0, 150.0], ["M9", 100.0, 156.0],
  ["M9", 100.0, 194.0], ["M9", 100.0, 200.0], ["M9", 100.0, 206.0],
  ["M9", 100.0, 244.0], ["M9", 100.0, 250.0], ["M9", 100.0, 256.0],
  ["M9", 150.0, 44.0], ["M9", 150.0, 50.0], ["M9", 150.0, 56.0],
  ["M9", 150.0, 94.0], ["M9", 150.0, 100.0], ["M9", 150.0, 106.0],
  ["M9", 150.0, 144.0], ["M9", 150.0, 150.0], ["M9", 150.0, 156.0],
  ["M9", 150.0, 194.0], ["M9", 150.0, 200.0], ["M9", 150.0, 206.0],
  ["M9", 150.0, 244.0], ["M9", 150.0, 250.0], ["M9", 150.0, 256.0],
]

include = "signoff/imr_1g1.limits.toml"
design = "fix/design.json"

[files]
synth = "build/fix/synth.v"
def = "build/fix/final.def"
gds = "build/fix/final.gds"

# release 3.0 is laid out anew and replaces release 2.1 in place
[frozen]
start = "build/1g1/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "a drop-in replacement of releases 2.0 and 2.1: the chip keeps their outline, pins in their order and the supply grid on M8 and M9 at the boundary"

[[mode]]
name = "func"
sdc = ["constraints/imr_fix_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/imr_fix_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/imr_fix_shift.sdc"]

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
scheme = "synchroniser"
from = ["u_regs.copy_req", "u_regs.copy_ack", "u_regs.copy_need", "u_regs.status_req", "u_regs.status_ack"]
reason = "request and acknowledge of the configuration copy and of the status loop, and the core's registered call for a full copy, each through imr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.copy_enable", "u_regs.copy_width4", "u_regs.copy_height4", "u_regs.copy_pic_start"]
reason = "configuration words, held still while copy_req is high and taken on core_clk once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_events", "u_regs.status_count", "u_regs.status_fail", "u_regs.status_done", "u_regs.status_configured"]
reason = "status words, held still while status_req is high and taken on cfg_clk once the synchronized request arrives"

# supply bumps 50 um apart on each rail, VDD and VSS staggered by 25 um; each bump column
# lies over a pair of 2 um M9 straps centred 1.6 um either side of it (VDD at x = 25 + 50k,
# VSS at x = 50 + 50k), and each bump's pad feeds both straps at three points 6 um apart
[power]
workload = "period_ns=0.90625,test=workload"
sources.VDD = [
  ["M9", 23.4, 19.0], ["M9", 23.4, 25.0], ["M9", 23.4, 31.0], ["M9", 26.6, 19.0], ["M9", 26.6, 25.0], ["M9", 26.6, 31.0],
  ["M9", 23.4, 69.0], ["M9", 23.4, 75.0], ["M9", 23.4, 81.0], ["M9", 26.6, 69.0], ["M9", 26.6, 75.0], ["M9", 26.6, 81.0],
  ["M9", 23.4, 119.0], ["M9", 23.4, 125.0], ["M9", 23.4, 131.0], ["M9", 26.6, 119.0], ["M9", 26.6, 125.0], ["M9", 26.6, 131.0],
  ["M9", 23.4, 169.0], ["M9", 23.4, 175.0], ["M9", 23.4, 181.0], ["M9", 26.6, 169.0], ["M9", 26.6, 175.0], ["M9", 26.6, 181.0],
  ["M9", 23.4, 219.0], ["M9", 23.4, 225.0], ["M9", 23.4, 231.0], ["M9", 26.6, 219.0], ["M9", 26.6, 225.0], ["M9", 26.6, 231.0],
  ["M9", 23.4, 269.0], ["M9", 23.4, 275.0], ["M9", 23.4, 281.0], ["M9", 26.6, 269.0], ["M9", 26.6, 275.0], ["M9", 26.6, 281.0],
  ["M9", 73.4, 19.0], ["M9", 73.4, 25.0], ["M9", 73.4, 31.0], ["M9", 76.6, 19.0], ["M9", 76.6, 25.0], ["M9", 76.6, 31.0],
  ["M9", 73.4, 69.0], ["M9", 73.4, 75.0], ["M9", 73.4, 81.0], ["M9", 76.6, 69.0], ["M9", 76.6, 75.0], ["M9", 76.6, 81.0],
  ["M9", 73.4, 119.0], ["M9", 73.4, 125.0], ["M9", 73.4, 131.0], ["M9", 76.6, 119.0], ["M9", 76.6, 125.0], ["M9", 76.6, 131.0],
  ["M9", 73.4, 169.0], ["M9", 73.4, 175.0], ["M9", 73.4, 181.0], ["M9", 76.6, 169.0], ["M9", 76.6, 175.0], ["M9", 76.6, 181.0],
  ["M9", 73.4, 219.0], ["M9", 73.4, 225.0], ["M9", 73.4, 231.0], ["M9", 76.6, 219.0], ["M9", 76.6, 225.0], ["M9", 76.6, 231.0],
  ["M9", 73.4, 269.0], ["M9", 73.4, 275.0], ["M9", 73.4, 281.0], ["M9", 76.6, 269.0], ["M9", 76.6, 275.0], ["M9", 76.6, 281.0],
  ["M9", 123.4, 19.0], ["M9", 123.4, 25.0], ["M9", 123.4, 31.0], ["M9", 126.6, 19.0], ["M9", 126.6, 25.0], ["M9", 126.6, 31.0],
  ["M9", 123.4, 69.0], ["M9", 123.4, 75.0], ["M9", 123.4, 81.0], ["M9", 126.6, 69.0], ["M9", 126.6, 75.0], ["M9", 126.6, 81.0],
  ["M9", 123.4, 119.0], ["M9", 123.4, 125.0], ["M9", 123.4, 131.0], ["M9", 126.6, 119.0], ["M9", 126.6, 125.0], ["M9", 126.6, 131.0],
  ["M9", 123.4, 169.0], ["M9", 123.4, 175.0], ["M9", 123.4, 181.0], ["M9", 126.6, 169.0], ["M9", 126.6, 175.0], ["M9", 126.6, 181.0],
  ["M9", 123.4, 219.0], ["M9", 123.4, 225.0], ["M9", 123.4, 231.0], ["M9", 126.6, 219.0], ["M9", 126.6, 225.0], ["M9", 126.6, 231.0],
  ["M9", 123.4, 269.0], ["M9", 123.4, 275.0], ["M9", 123.4, 281.0], ["M9", 126.6, 269.0], ["M9", 126.6, 275.0], ["M9", 126.6, 281.0],
  ["M9", 173.4, 19.0], ["M9", 173.4, 25.0], ["M9", 173.4, 31.0], ["M9", 176.6, 19.0], ["M9", 176.6, 25.0], ["M9", 176.6, 31.0],
  ["M9", 173.4, 69.0], ["M9", 173.4, 75.0], ["M9", 173.4, 81.0], ["M9", 176.6, 69.0], ["M9", 176.6, 75.0], ["M9", 176.6, 81.0],
  ["M9", 173.4, 119.0], ["M9", 173.4, 125.0], ["M9", 173.4, 131.0], ["M9", 176.6, 119.0], ["M9", 176.6, 125.0], ["M9", 176.6, 131.0],
  ["M9", 173.4, 169.0], ["M9", 173.4, 175.0], ["M9", 173.4, 181.0], ["M9", 176.6, 169.0], ["M9", 176.6, 175.0], ["M9", 176.6, 181.0],
  ["M9", 173.4, 219.0], ["M9", 173.4, 225.0], ["M9", 173.4, 231.0], ["M9", 176.6, 219.0], ["M9", 176.6, 225.0], ["M9", 176.6, 231.0],
  ["M9", 173.4, 269.0], ["M9", 173.4, 275.0], ["M9", 173.4, 281.0], ["M9", 176.6, 269.0], ["M9", 176.6, 275.0], ["M9", 176.6, 281.0],
]
sources.VSS = [
  ["M9", 48.4, 44.0], ["M9", 48.4, 50.0], ["M9", 48.4, 56.0], ["M9", 51.6, 44.0], ["M9", 51.6, 50.0], ["M9", 51.6, 56.0],
  ["M9", 48.4, 94.0], ["M9", 48.4, 100.0], ["M9", 48.4, 106.0], ["M9", 51.6, 94.0], ["M9", 51.6, 100.0], ["M9", 51.6, 106.0],
  ["M9", 48.4, 144.0], ["M9", 48.4, 150.0], ["M9", 48.4, 156.0], ["M9", 51.6, 144.0], ["M9", 51.6, 150.0], ["M9", 51.6, 156.0],
  ["M9", 48.4, 194.0], ["M9", 48.4, 200.0], ["M9", 48.4, 206.0], ["M9", 51.6, 194.0], ["M9", 51.6, 200.0], ["M9", 51.6, 206.0],
  ["M9", 48.4, 244.0], ["M9", 48.4, 250.0], ["M9", 48.4, 256.0], ["M9", 51.6, 244.0], ["M9", 51.6, 250.0], ["M9", 51.6, 256.0],
  ["M9", 98.4, 44.0], ["M9", 98.4, 50.0], ["M9", 98.4, 56.0], ["M9", 101.6, 44.0], ["M9", 101.6, 50.0], ["M9", 101.6, 56.0],
  ["M9", 98.4, 94.0], ["M9", 98.4, 100.0], ["M9", 98.4, 106.0], ["M9", 101.6, 94.0], ["M9", 101.6, 100.0], ["M9", 101.6, 106.0],
  ["M9", 98.4, 144.0], ["M9", 98.4, 150.0], ["M9", 98.4, 156.0], ["M9", 101.6, 144.0], ["M9", 101.6, 150.0], ["M9", 101.6, 156.0],
  ["M9", 98.4, 194.0], ["M9", 98.4, 200.0], ["M9", 98.4, 206.0], ["M9", 101.6, 194.0], ["M9", 101.6, 200.0], ["M9", 101.6, 206.0],
  ["M9", 98.4, 244.0], ["M9", 98.4, 250.0], ["M9", 98.4, 256.0], ["M9", 101.6, 244.0], ["M9", 101.6, 250.0], ["M9", 101.6, 256.0],
  ["M9", 148.4, 44.0], ["M9", 148.4, 50.0], ["M9", 148.4, 56.0], ["M9", 151.6, 44.0], ["M9", 151.6, 50.0], ["M9", 151.6, 56.0],
  ["M9", 148.4, 94.0], ["M9", 148.4, 100.0], ["M9", 148.4, 106.0], ["M9", 151.6, 94.0], ["M9", 151.6, 100.0], ["M9", 151.6, 106.0],
  ["M9", 148.4, 144.0], ["M9", 148.4, 150.0], ["M9", 148.4, 156.0], ["M9", 151.6, 144.0], ["M9", 151.6, 150.0], ["M9", 151.6, 156.0],
  ["M9", 148.4, 194.0], ["M9", 148.4, 200.0], ["M9", 148.4, 206.0], ["M9", 151.6, 194.0], ["M9", 151.6, 200.0], ["M9", 151.6, 206.0],
  ["M9", 148.4, 244.0], ["M9", 148.4, 250.0], ["M9", 148.4, 256.0], ["M9", 151.6, 244.0], ["M9", 151.6, 250.0], ["M9", 151.6, 256.0],
]

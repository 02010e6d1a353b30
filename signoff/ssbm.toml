include = "signoff/ssbm.limits.toml"
design = "design.json"

# The ECO stage's result is signed off with -D stage_dir=build/ssbm/eco.
[vars]
stage_dir = "build/ssbm"

[files]
synth = "build/ssbm/1_synth.v"
odb = "$stage_dir/6_final.odb"
gds = "$stage_dir/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and drive scan_out, which the RTL ties low"

[power]
workload = "test=workload"

# BUMPS
# The chip's bumps stand on a 50 um grid for each supply, centred on the die, with the VSS grid
# shifted by 25 um in x and y. Each 16 um pad feeds the M9 straps of its net that it covers, and
# every such strap is a source point at -6, -2, 2 and 6 um from the pad centre.
sources.VDD = [
  ["M9", 24.27, 34.94], ["M9", 24.27, 38.94], ["M9", 24.27, 42.94], ["M9", 24.27, 46.94], ["M9", 12.27, 34.94], ["M9", 12.27, 38.94], ["M9", 12.27, 42.94], ["M9", 12.27, 46.94],
  ["M9", 24.27, 84.94], ["M9", 24.27, 88.94], ["M9", 24.27, 92.94], ["M9", 24.27, 96.94], ["M9", 12.27, 84.94], ["M9", 12.27, 88.94], ["M9", 12.27, 92.94], ["M9", 12.27, 96.94],
  ["M9", 24.27, 134.94], ["M9", 24.27, 138.94], ["M9", 24.27, 142.94], ["M9", 24.27, 146.94], ["M9", 12.27, 134.94], ["M9", 12.27, 138.94], ["M9", 12.27, 142.94], ["M9", 12.27, 146.94],
  ["M9", 24.27, 184.94], ["M9", 24.27, 188.94], ["M9", 24.27, 192.94], ["M9", 24.27, 196.94], ["M9", 12.27, 184.94], ["M9", 12.27, 188.94], ["M9", 12.27, 192.94], ["M9", 12.27, 196.94],
  ["M9", 24.27, 234.94], ["M9", 24.27, 238.94], ["M9", 24.27, 242.94], ["M9", 24.27, 246.94], ["M9", 12.27, 234.94], ["M9", 12.27, 238.94], ["M9", 12.27, 242.94], ["M9", 12.27, 246.94],
  ["M9", 72.27, 34.94], ["M9", 72.27, 38.94], ["M9", 72.27, 42.94], ["M9", 72.27, 46.94],
  ["M9", 72.27, 84.94], ["M9", 72.27, 88.94], ["M9", 72.27, 92.94], ["M9", 72.27, 96.94],
  ["M9", 72.27, 134.94], ["M9", 72.27, 138.94], ["M9", 72.27, 142.94], ["M9", 72.27, 146.94],
  ["M9", 72.27, 184.94], ["M9", 72.27, 188.94], ["M9", 72.27, 192.94], ["M9", 72.27, 196.94],
  ["M9", 72.27, 234.94], ["M9", 72.27, 238.94], ["M9", 72.27, 242.94], ["M9", 72.27, 246.94],
  ["M9", 120.27, 34.94], ["M9", 120.27, 38.94], ["M9", 120.27, 42.94], ["M9", 120.27, 46.94],
  ["M9", 120.27, 84.94], ["M9", 120.27, 88.94], ["M9", 120.27, 92.94], ["M9", 120.27, 96.94],
  ["M9", 120.27, 134.94], ["M9", 120.27, 138.94], ["M9", 120.27, 142.94], ["M9", 120.27, 146.94],
  ["M9", 120.27, 184.94], ["M9", 120.27, 188.94], ["M9", 120.27, 192.94], ["M9", 120.27, 196.94],
  ["M9", 120.27, 234.94], ["M9", 120.27, 238.94], ["M9", 120.27, 242.94], ["M9", 120.27, 246.94],
  ["M9", 168.27, 34.94], ["M9", 168.27, 38.94], ["M9", 168.27, 42.94], ["M9", 168.27, 46.94],
  ["M9", 168.27, 84.94], ["M9", 168.27, 88.94], ["M9", 168.27, 92.94], ["M9", 168.27, 96.94],
  ["M9", 168.27, 134.94], ["M9", 168.27, 138.94], ["M9", 168.27, 142.94], ["M9", 168.27, 146.94],
  ["M9", 168.27, 184.94], ["M9", 168.27, 188.94], ["M9", 168.27, 192.94], ["M9", 168.27, 196.94],
  ["M9", 168.27, 234.94], ["M9", 168.27, 238.94], ["M9", 168.27, 242.94], ["M9", 168.27, 246.94],
  ["M9", 216.27, 34.94], ["M9", 216.27, 38.94], ["M9", 216.27, 42.94], ["M9", 216.27, 46.94],
  ["M9", 216.27, 84.94], ["M9", 216.27, 88.94], ["M9", 216.27, 92.94], ["M9", 216.27, 96.94],
  ["M9", 216.27, 134.94], ["M9", 216.27, 138.94], ["M9", 216.27, 142.94], ["M9", 216.27, 146.94],
  ["M9", 216.27, 184.94], ["M9", 216.27, 188.94], ["M9", 216.27, 192.94], ["M9", 216.27, 196.94],
  ["M9", 216.27, 234.94], ["M9", 216.27, 238.94], ["M9", 216.27, 242.94], ["M9", 216.27, 246.94],
]
sources.VSS = [
  ["M9", 44.27, 9.94], ["M9", 44.27, 13.94], ["M9", 44.27, 17.94], ["M9", 44.27, 21.94],
  ["M9", 44.27, 59.94], ["M9", 44.27, 63.94], ["M9", 44.27, 67.94], ["M9", 44.27, 71.94],
  ["M9", 44.27, 109.94], ["M9", 44.27, 113.94], ["M9", 44.27, 117.94], ["M9", 44.27, 121.94],
  ["M9", 44.27, 159.94], ["M9", 44.27, 163.94], ["M9", 44.27, 167.94], ["M9", 44.27, 171.94],
  ["M9", 44.27, 209.94], ["M9", 44.27, 213.94], ["M9", 44.27, 217.94], ["M9", 44.27, 221.94],
  ["M9", 44.27, 259.94], ["M9", 44.27, 263.94], ["M9", 44.27, 267.94], ["M9", 44.27, 271.94],
  ["M9", 92.27, 9.94], ["M9", 92.27, 13.94], ["M9", 92.27, 17.94], ["M9", 92.27, 21.94],
  ["M9", 92.27, 59.94], ["M9", 92.27, 63.94], ["M9", 92.27, 67.94], ["M9", 92.27, 71.94],
  ["M9", 92.27, 109.94], ["M9", 92.27, 113.94], ["M9", 92.27, 117.94], ["M9", 92.27, 121.94],
  ["M9", 92.27, 159.94], ["M9", 92.27, 163.94], ["M9", 92.27, 167.94], ["M9", 92.27, 171.94],
  ["M9", 92.27, 209.94], ["M9", 92.27, 213.94], ["M9", 92.27, 217.94], ["M9", 92.27, 221.94],
  ["M9", 92.27, 259.94], ["M9", 92.27, 263.94], ["M9", 92.27, 267.94], ["M9", 92.27, 271.94],
  ["M9", 140.27, 9.94], ["M9", 140.27, 13.94], ["M9", 140.27, 17.94], ["M9", 140.27, 21.94],
  ["M9", 140.27, 59.94], ["M9", 140.27, 63.94], ["M9", 140.27, 67.94], ["M9", 140.27, 71.94],
  ["M9", 140.27, 109.94], ["M9", 140.27, 113.94], ["M9", 140.27, 117.94], ["M9", 140.27, 121.94],
  ["M9", 140.27, 159.94], ["M9", 140.27, 163.94], ["M9", 140.27, 167.94], ["M9", 140.27, 171.94],
  ["M9", 140.27, 209.94], ["M9", 140.27, 213.94], ["M9", 140.27, 217.94], ["M9", 140.27, 221.94],
  ["M9", 140.27, 259.94], ["M9", 140.27, 263.94], ["M9", 140.27, 267.94], ["M9", 140.27, 271.94],
  ["M9", 200.27, 9.94], ["M9", 200.27, 13.94], ["M9", 200.27, 17.94], ["M9", 200.27, 21.94], ["M9", 188.27, 9.94], ["M9", 188.27, 13.94], ["M9", 188.27, 17.94], ["M9", 188.27, 21.94],
  ["M9", 200.27, 59.94], ["M9", 200.27, 63.94], ["M9", 200.27, 67.94], ["M9", 200.27, 71.94], ["M9", 188.27, 59.94], ["M9", 188.27, 63.94], ["M9", 188.27, 67.94], ["M9", 188.27, 71.94],
  ["M9", 200.27, 109.94], ["M9", 200.27, 113.94], ["M9", 200.27, 117.94], ["M9", 200.27, 121.94], ["M9", 188.27, 109.94], ["M9", 188.27, 113.94], ["M9", 188.27, 117.94], ["M9", 188.27, 121.94],
  ["M9", 200.27, 159.94], ["M9", 200.27, 163.94], ["M9", 200.27, 167.94], ["M9", 200.27, 171.94], ["M9", 188.27, 159.94], ["M9", 188.27, 163.94], ["M9", 188.27, 167.94], ["M9", 188.27, 171.94],
  ["M9", 200.27, 209.94], ["M9", 200.27, 213.94], ["M9", 200.27, 217.94], ["M9", 200.27, 221.94], ["M9", 188.27, 209.94], ["M9", 188.27, 213.94], ["M9", 188.27, 217.94], ["M9", 188.27, 221.94],
  ["M9", 200.27, 259.94], ["M9", 200.27, 263.94], ["M9", 200.27, 267.94], ["M9", 200.27, 271.94], ["M9", 188.27, 259.94], ["M9", 188.27, 263.94], ["M9", 188.27, 267.94], ["M9", 188.27, 271.94],
]

# SHIFT PORT BUDGETS
# The scan ports run at the 10 ns shift clock; the tester's budget is the project's own.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [1.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

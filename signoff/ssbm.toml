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

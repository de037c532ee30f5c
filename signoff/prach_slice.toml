include = "signoff/prach_slice.limits.toml"
design = "designs/prach_slice.json"

[files]
synth = "build/flow/prach_slice/synth/prach_slice.v"
def = "build/flow/prach_slice/prach_slice.place.def"

[[mode]]
name = "func"
sdc = ["constraints/prach_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_slice.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first placement"

# Partition port budgets: every port is registered on both sides, and the top's side takes 70% of the period
[[timing.port]]
name = "*"
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

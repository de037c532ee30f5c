include = "signoff/prach_combiner.limits.toml"
design = "designs/prach_combiner.json"

[files]
synth = "build/flow/prach_combiner/synth/prach_combiner.v"
def = "build/flow/prach_combiner/prach_combiner.place.def"

[[mode]]
name = "func"
sdc = ["constraints/prach_combiner.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_combiner.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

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

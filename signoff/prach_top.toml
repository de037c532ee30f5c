include = "signoff/prach_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/prach_top/synth/prach_top.v"
def = "build/flow/prach_top/prach_top.place.def"

[[mode]]
name = "func"
sdc = ["constraints/prach_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_top.sdc"]

# HARDENED PARTITIONS
[[macro]]
name = "prach_slice"
lef = "build/flow/prach_slice/views/prach_slice.lef"
gds = "build/flow/prach_slice/results/asap7/prach_slice/base/6_final.gds"
lib = { slow = "build/flow/prach_slice/views/prach_slice_slow.lib", typical = "build/flow/prach_slice/views/prach_slice_typical.lib", fast = "build/flow/prach_slice/views/prach_slice_fast.lib" }

[[macro]]
name = "prach_combiner"
lef = "build/flow/prach_combiner/views/prach_combiner.lef"
gds = "build/flow/prach_combiner/results/asap7/prach_combiner/base/6_final.gds"
lib = { slow = "build/flow/prach_combiner/views/prach_combiner_slow.lib", typical = "build/flow/prach_combiner/views/prach_combiner_typical.lib", fast = "build/flow/prach_combiner/views/prach_combiner_fast.lib" }

# SRAMS INSIDE THE PARTITIONS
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

# PORT BUDGETS BEYOND THE LOCKED ONES
# Shift mode keeps the functional shares of its 10 ns clocks, and the test ports take 40% of theirs
[[timing.port]]
name = "fft*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "hresetn"
input_pct = [0, 50]

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "test_mode"
input_pct = [0, 40]

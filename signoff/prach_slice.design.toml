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

# The partition has no reset synchronizer, so test_mode has nothing to bypass here; the port keeps the
# scan interface of every partition alike
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no reset synchronizer in the partition for test_mode to bypass; the port completes the common scan interface"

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

# The top bench that tests the combiner in place also builds the slices, whose lag-sum store needs this model
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# The partition has no reset synchronizer, so test_mode has nothing to bypass here; the port keeps the
# scan interface of every partition alike
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no reset synchronizer in the partition for test_mode to bypass; the port completes the common scan interface"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "prach_twiddle_rom"
text = ["default: {tone_re, tone_im}"]
reason = "with U and C in the ranges that software must keep, every tone and rotator phase is reduced modulo 839, so the codes 839 to 1023 never reach the table"

[[coverage.exclude]]
module = "prach_normalizer"
text = ["end else if (exponent > 9'sd31) begin"]
reason = "|S(d)| is at most 24 * (E / 2^12) plus rounding, so no metric exceeds about 576 (a noise-free peak, exponent 25) and the exponent never passes 31 for any input"

[[coverage.exclude]]
module = "prach_peak_pair"
text = ["end else if (fraction_total[12] && sum_exponent == 5'd31) begin"]
reason = "a paired metric adds two metrics below 2^10, so no sum carries out of exponent 31"

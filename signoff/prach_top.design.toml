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

[[coverage.exclude]]
module = "prach_occasion_sequencer"
text = ["end else if (open_count != 4'd15) begin"]
reason = "at most two occasions are in flight, one in the slices and one in the combiner, so the count of open occasions never reaches its ceiling of 15"

# UNREAD AHB BITS
# The registers take only 32-bit word accesses and hold no field above bit 25, as the interface document
# states, so the byte address, the size, the sequential bit of htrans and hwdata[31:26] are not decoded
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[26]", "ahb_hwdata[27]",
  "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "word accesses only, and no register field above bit 25"

# CROSSINGS
# The configuration crossing: four-phase handshakes through two-flop synchronizers, and the hold set and
# status word, which are copied only once a synchronized request shows them stable
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request", "u_config_cdc.acknowledge", "u_config_cdc.status_request",
  "u_config_cdc.status_acknowledge", "u_config_cdc.config_taken", "u_config_cdc.want"]
reason = "handshake and flag signals of the configuration crossing, each through a prach_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.hold_set", "u_config_cdc.hold_empty"]
to = ["u_config_cdc.shadow_set"]
reason = "the hold set is stable while the request is high; the shadow set's clock gate opens on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.status_data"]
to = ["u_config_cdc.core_status_hclk"]
reason = "the status word reloads only once the acknowledge has echoed the status request, and is copied on a change of the synchronized request"

# rst_n enters the core's reset synchronizer and the port stages' and the crossing's own, each of which
# passes it on through a falling-edge stage. No other entry takes rst_n, so a register that it reaches
# past these stages fails the check.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["*u_reset_sync.first_stage", "*u_reset_sync.second_stage"]
modes = ["func"]
reason = "rst_n into the two-stage reset synchronizers"

# Functional mode never captures a scan input: scan_en is low, so every scan flop takes its data input
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs are captured only in shift mode"

# BUMPS
# Each rail's bumps on its own 50 um grid, VDD from (15, 15) and VSS offset by half a pitch both ways; each
# bump feeds the M9 straps of its rail under its 16 um pad. Generated: written by flow/bumps.py, which
# defines the bumps, from the top's final DEF.
[power]
sources.VDD = [["M9", 22.540, 8.000], ["M9", 22.540, 15.000], ["M9", 22.540, 22.000], ["M9", 14.540, 8.000], ["M9", 14.540, 15.000], ["M9", 14.540, 22.000], ["M9", 70.540, 8.000], ["M9", 70.540, 15.000], ["M9", 70.540, 22.000], ["M9", 62.540, 8.000], ["M9", 62.540, 15.000], ["M9", 62.540, 22.000], ["M9", 118.540, 8.000], ["M9", 118.540, 15.000], ["M9", 118.540, 22.000], ["M9", 110.540, 8.000], ["M9", 110.540, 15.000], ["M9", 110.540, 22.000], ["M9", 166.540, 8.000], ["M9", 166.540, 15.000], ["M9", 166.540, 22.000], ["M9", 158.540, 8.000], ["M9", 158.540, 15.000], ["M9", 158.540, 22.000], ["M9", 222.540, 8.000], ["M9", 222.540, 15.000], ["M9", 222.540, 22.000], ["M9", 214.540, 8.000], ["M9", 214.540, 15.000], ["M9", 214.540, 22.000], ["M9", 270.540, 8.000], ["M9", 270.540, 15.000], ["M9", 270.540, 22.000], ["M9", 262.540, 8.000], ["M9", 262.540, 15.000], ["M9", 262.540, 22.000], ["M9", 318.540, 8.000], ["M9", 318.540, 15.000], ["M9", 318.540, 22.000], ["M9", 310.540, 8.000], ["M9", 310.540, 15.000], ["M9", 310.540, 22.000], ["M9", 366.540, 8.000], ["M9", 366.540, 15.000], ["M9", 366.540, 22.000], ["M9", 358.540, 8.000], ["M9", 358.540, 15.000], ["M9", 358.540, 22.000], ["M9", 422.540, 8.000], ["M9", 422.540, 15.000], ["M9", 422.540, 22.000], ["M9", 414.540, 8.000], ["M9", 414.540, 15.000], ["M9", 414.540, 22.000], ["M9", 470.540, 8.000], ["M9", 470.540, 15.000], ["M9", 470.540, 22.000], ["M9", 462.540, 8.000], ["M9", 462.540, 15.000], ["M9", 462.540, 22.000], ["M9", 518.540, 8.000], ["M9", 518.540, 15.000], ["M9", 518.540, 22.000], ["M9", 510.540, 8.000], ["M9", 510.540, 15.000], ["M9", 510.540, 22.000], ["M9", 566.540, 8.000], ["M9", 566.540, 15.000], ["M9", 566.540, 22.000], ["M9", 558.540, 8.000], ["M9", 558.540, 15.000], ["M9", 558.540, 22.000], ["M9", 622.540, 8.000], ["M9", 622.540, 15.000], ["M9", 622.540, 22.000], ["M9", 614.540, 8.000], ["M9", 614.540, 15.000], ["M9", 614.540, 22.000], ["M9", 22.540, 58.000], ["M9", 22.540, 65.000], ["M9", 22.540, 72.000], ["M9", 14.540, 58.000], ["M9", 14.540, 65.000], ["M9", 14.540, 72.000], ["M9", 70.540, 58.000], ["M9", 70.540, 65.000], ["M9", 70.540, 72.000], ["M9", 62.540, 58.000], ["M9", 62.540, 65.000], ["M9", 62.540, 72.000], ["M9", 118.540, 58.000], ["M9", 118.540, 65.000], ["M9", 118.540, 72.000], ["M9", 110.540, 58.000], ["M9", 110.540, 65.000], ["M9", 110.540, 72.000], ["M9", 166.540, 58.000], ["M9", 166.540, 65.000], ["M9", 166.540, 72.000], ["M9", 158.540, 58.000], ["M9", 158.540, 65.000], ["M9", 158.540, 72.000], ["M9", 222.540, 58.000], ["M9", 222.540, 65.000], ["M9", 222.540, 72.000], ["M9", 214.540, 58.000], ["M9", 214.540, 65.000], ["M9", 214.540, 72.000], ["M9", 270.540, 58.000], ["M9", 270.540, 65.000], ["M9", 270.540, 72.000], ["M9", 262.540, 58.000], ["M9", 262.540, 65.000], ["M9", 262.540, 72.000], ["M9", 318.540, 58.000], ["M9", 318.540, 65.000], ["M9", 318.540, 72.000], ["M9", 310.540, 58.000], ["M9", 310.540, 65.000], ["M9", 310.540, 72.000], ["M9", 366.540, 58.000], ["M9", 366.540, 65.000], ["M9", 366.540, 72.000], ["M9", 358.540, 58.000], ["M9", 358.540, 65.000], ["M9", 358.540, 72.000], ["M9", 422.540, 58.000], ["M9", 422.540, 65.000], ["M9", 422.540, 72.000], ["M9", 414.540, 58.000], ["M9", 414.540, 65.000], ["M9", 414.540, 72.000], ["M9", 470.540, 58.000], ["M9", 470.540, 65.000], ["M9", 470.540, 72.000], ["M9", 462.540, 58.000], ["M9", 462.540, 65.000], ["M9", 462.540, 72.000], ["M9", 518.540, 58.000], ["M9", 518.540, 65.000], ["M9", 518.540, 72.000], ["M9", 510.540, 58.000], ["M9", 510.540, 65.000], ["M9", 510.540, 72.000], ["M9", 566.540, 58.000], ["M9", 566.540, 65.000], ["M9", 566.540, 72.000], ["M9", 558.540, 58.000], ["M9", 558.540, 65.000], ["M9", 558.540, 72.000], ["M9", 622.540, 58.000], ["M9", 622.540, 65.000], ["M9", 622.540, 72.000], ["M9", 614.540, 58.000], ["M9", 614.540, 65.000], ["M9", 614.540, 72.000], ["M9", 22.540, 108.000], ["M9", 22.540, 115.000], ["M9", 22.540, 122.000], ["M9", 14.540, 108.000], ["M9", 14.540, 115.000], ["M9", 14.540, 122.000], ["M9", 70.540, 108.000], ["M9", 70.540, 115.000], ["M9", 70.540, 122.000], ["M9", 62.540, 108.000], ["M9", 62.540, 115.000], ["M9", 62.540, 122.000], ["M9", 118.540, 108.000], ["M9", 118.540, 115.000], ["M9", 118.540, 122.000], ["M9", 110.540, 108.000], ["M9", 110.540, 115.000], ["M9", 110.540, 122.000], ["M9", 166.540, 108.000], ["M9", 166.540, 115.000], ["M9", 166.540, 122.000], ["M9", 158.540, 108.000], ["M9", 158.540, 115.000], ["M9", 158.540, 122.000], ["M9", 222.540, 108.000], ["M9", 222.540, 115.000], ["M9", 222.540, 122.000], ["M9", 214.540, 108.000], ["M9", 214.540, 115.000], ["M9", 214.540, 122.000], ["M9", 270.540, 108.000], ["M9", 270.540, 115.000], ["M9", 270.540, 122.000], ["M9", 262.540, 108.000], ["M9", 262.540, 115.000], ["M9", 262.540, 122.000], ["M9", 318.540, 108.000], ["M9", 318.540, 115.000], ["M9", 318.540, 122.000], ["M9", 310.540, 108.000], ["M9", 310.540, 115.000], ["M9", 310.540, 122.000], ["M9", 366.540, 108.000], ["M9", 366.540, 115.000], ["M9", 366.540, 122.000], ["M9", 358.540, 108.000], ["M9", 358.540, 115.000], ["M9", 358.540, 122.000], ["M9", 422.540, 108.000], ["M9", 422.540, 115.000], ["M9", 422.540, 122.000], ["M9", 414.540, 108.000], ["M9", 414.540, 115.000], ["M9", 414.540, 122.000], ["M9", 470.540, 108.000], ["M9", 470.540, 115.000], ["M9", 470.540, 122.000], ["M9", 462.540, 108.000], ["M9", 462.540, 115.000], ["M9", 462.540, 122.000], ["M9", 518.540, 108.000], ["M9", 518.540, 115.000], ["M9", 518.540, 122.000], ["M9", 510.540, 108.000], ["M9", 510.540, 115.000], ["M9", 510.540, 122.000], ["M9", 566.540, 108.000], ["M9", 566.540, 115.000], ["M9", 566.540, 122.000], ["M9", 558.540, 108.000], ["M9", 558.540, 115.000], ["M9", 558.540, 122.000], ["M9", 622.540, 108.000], ["M9", 622.540, 115.000], ["M9", 622.540, 122.000], ["M9", 614.540, 108.000], ["M9", 614.540, 115.000], ["M9", 614.540, 122.000]]
sources.VSS = [["M9", 42.540, 33.000], ["M9", 42.540, 40.000], ["M9", 42.540, 47.000], ["M9", 34.540, 33.000], ["M9", 34.540, 40.000], ["M9", 34.540, 47.000], ["M9", 90.540, 33.000], ["M9", 90.540, 40.000], ["M9", 90.540, 47.000], ["M9", 82.540, 33.000], ["M9", 82.540, 40.000], ["M9", 82.540, 47.000], ["M9", 146.540, 33.000], ["M9", 146.540, 40.000], ["M9", 146.540, 47.000], ["M9", 138.540, 33.000], ["M9", 138.540, 40.000], ["M9", 138.540, 47.000], ["M9", 194.540, 33.000], ["M9", 194.540, 40.000], ["M9", 194.540, 47.000], ["M9", 186.540, 33.000], ["M9", 186.540, 40.000], ["M9", 186.540, 47.000], ["M9", 242.540, 33.000], ["M9", 242.540, 40.000], ["M9", 242.540, 47.000], ["M9", 234.540, 33.000], ["M9", 234.540, 40.000], ["M9", 234.540, 47.000], ["M9", 290.540, 33.000], ["M9", 290.540, 40.000], ["M9", 290.540, 47.000], ["M9", 282.540, 33.000], ["M9", 282.540, 40.000], ["M9", 282.540, 47.000], ["M9", 346.540, 33.000], ["M9", 346.540, 40.000], ["M9", 346.540, 47.000], ["M9", 338.540, 33.000], ["M9", 338.540, 40.000], ["M9", 338.540, 47.000], ["M9", 394.540, 33.000], ["M9", 394.540, 40.000], ["M9", 394.540, 47.000], ["M9", 386.540, 33.000], ["M9", 386.540, 40.000], ["M9", 386.540, 47.000], ["M9", 442.540, 33.000], ["M9", 442.540, 40.000], ["M9", 442.540, 47.000], ["M9", 434.540, 33.000], ["M9", 434.540, 40.000], ["M9", 434.540, 47.000], ["M9", 490.540, 33.000], ["M9", 490.540, 40.000], ["M9", 490.540, 47.000], ["M9", 482.540, 33.000], ["M9", 482.540, 40.000], ["M9", 482.540, 47.000], ["M9", 546.540, 33.000], ["M9", 546.540, 40.000], ["M9", 546.540, 47.000], ["M9", 538.540, 33.000], ["M9", 538.540, 40.000], ["M9", 538.540, 47.000], ["M9", 594.540, 33.000], ["M9", 594.540, 40.000], ["M9", 594.540, 47.000], ["M9", 586.540, 33.000], ["M9", 586.540, 40.000], ["M9", 586.540, 47.000], ["M9", 642.540, 33.000], ["M9", 642.540, 40.000], ["M9", 642.540, 47.000], ["M9", 634.540, 33.000], ["M9", 634.540, 40.000], ["M9", 634.540, 47.000], ["M9", 42.540, 83.000], ["M9", 42.540, 90.000], ["M9", 42.540, 97.000], ["M9", 34.540, 83.000], ["M9", 34.540, 90.000], ["M9", 34.540, 97.000], ["M9", 90.540, 83.000], ["M9", 90.540, 90.000], ["M9", 90.540, 97.000], ["M9", 82.540, 83.000], ["M9", 82.540, 90.000], ["M9", 82.540, 97.000], ["M9", 146.540, 83.000], ["M9", 146.540, 90.000], ["M9", 146.540, 97.000], ["M9", 138.540, 83.000], ["M9", 138.540, 90.000], ["M9", 138.540, 97.000], ["M9", 194.540, 83.000], ["M9", 194.540, 90.000], ["M9", 194.540, 97.000], ["M9", 186.540, 83.000], ["M9", 186.540, 90.000], ["M9", 186.540, 97.000], ["M9", 242.540, 83.000], ["M9", 242.540, 90.000], ["M9", 242.540, 97.000], ["M9", 234.540, 83.000], ["M9", 234.540, 90.000], ["M9", 234.540, 97.000], ["M9", 290.540, 83.000], ["M9", 290.540, 90.000], ["M9", 290.540, 97.000], ["M9", 282.540, 83.000], ["M9", 282.540, 90.000], ["M9", 282.540, 97.000], ["M9", 346.540, 83.000], ["M9", 346.540, 90.000], ["M9", 346.540, 97.000], ["M9", 338.540, 83.000], ["M9", 338.540, 90.000], ["M9", 338.540, 97.000], ["M9", 394.540, 83.000], ["M9", 394.540, 90.000], ["M9", 394.540, 97.000], ["M9", 386.540, 83.000], ["M9", 386.540, 90.000], ["M9", 386.540, 97.000], ["M9", 442.540, 83.000], ["M9", 442.540, 90.000], ["M9", 442.540, 97.000], ["M9", 434.540, 83.000], ["M9", 434.540, 90.000], ["M9", 434.540, 97.000], ["M9", 490.540, 83.000], ["M9", 490.540, 90.000], ["M9", 490.540, 97.000], ["M9", 482.540, 83.000], ["M9", 482.540, 90.000], ["M9", 482.540, 97.000], ["M9", 546.540, 83.000], ["M9", 546.540, 90.000], ["M9", 546.540, 97.000], ["M9", 538.540, 83.000], ["M9", 538.540, 90.000], ["M9", 538.540, 97.000], ["M9", 594.540, 83.000], ["M9", 594.540, 90.000], ["M9", 594.540, 97.000], ["M9", 586.540, 83.000], ["M9", 586.540, 90.000], ["M9", 586.540, 97.000], ["M9", 642.540, 83.000], ["M9", 642.540, 90.000], ["M9", 642.540, 97.000], ["M9", 634.540, 83.000], ["M9", 634.540, 90.000], ["M9", 634.540, 97.000], ["M9", 42.540, 133.000], ["M9", 42.540, 140.000], ["M9", 42.540, 147.000], ["M9", 34.540, 133.000], ["M9", 34.540, 140.000], ["M9", 34.540, 147.000], ["M9", 90.540, 133.000], ["M9", 90.540, 140.000], ["M9", 90.540, 147.000], ["M9", 82.540, 133.000], ["M9", 82.540, 140.000], ["M9", 82.540, 147.000], ["M9", 146.540, 133.000], ["M9", 146.540, 140.000], ["M9", 146.540, 147.000], ["M9", 138.540, 133.000], ["M9", 138.540, 140.000], ["M9", 138.540, 147.000], ["M9", 194.540, 133.000], ["M9", 194.540, 140.000], ["M9", 194.540, 147.000], ["M9", 186.540, 133.000], ["M9", 186.540, 140.000], ["M9", 186.540, 147.000], ["M9", 242.540, 133.000], ["M9", 242.540, 140.000], ["M9", 242.540, 147.000], ["M9", 234.540, 133.000], ["M9", 234.540, 140.000], ["M9", 234.540, 147.000], ["M9", 290.540, 133.000], ["M9", 290.540, 140.000], ["M9", 290.540, 147.000], ["M9", 282.540, 133.000], ["M9", 282.540, 140.000], ["M9", 282.540, 147.000], ["M9", 346.540, 133.000], ["M9", 346.540, 140.000], ["M9", 346.540, 147.000], ["M9", 338.540, 133.000], ["M9", 338.540, 140.000], ["M9", 338.540, 147.000], ["M9", 394.540, 133.000], ["M9", 394.540, 140.000], ["M9", 394.540, 147.000], ["M9", 386.540, 133.000], ["M9", 386.540, 140.000], ["M9", 386.540, 147.000], ["M9", 442.540, 133.000], ["M9", 442.540, 140.000], ["M9", 442.540, 147.000], ["M9", 434.540, 133.000], ["M9", 434.540, 140.000], ["M9", 434.540, 147.000], ["M9", 490.540, 133.000], ["M9", 490.540, 140.000], ["M9", 490.540, 147.000], ["M9", 482.540, 133.000], ["M9", 482.540, 140.000], ["M9", 482.540, 147.000], ["M9", 546.540, 133.000], ["M9", 546.540, 140.000], ["M9", 546.540, 147.000], ["M9", 538.540, 133.000], ["M9", 538.540, 140.000], ["M9", 538.540, 147.000], ["M9", 594.540, 133.000], ["M9", 594.540, 140.000], ["M9", 594.540, 147.000], ["M9", 586.540, 133.000], ["M9", 586.540, 140.000], ["M9", 586.540, 147.000], ["M9", 642.540, 133.000], ["M9", 642.540, 140.000], ["M9", 642.540, 147.000], ["M9", 634.540, 133.000], ["M9", 634.540, 140.000], ["M9", 634.540, 147.000]]

# Deliberate test bug: the lag lane's gate closes at the pass's last bin and drops its four-cycle drain, so
# the last products and the sum never reach the lane's output.
from pathlib import Path

lane = Path("rtl/prach_lag_lane.sv")
text = lane.read_text()
enable = "assign active = !rst_n || bin_first || running || drain_count != 3'd0;"
if text.count(enable) != 1:
    raise SystemExit(f"{lane} does not hold the lane gate's drain")
lane.write_text(text.replace(enable, "assign active = !rst_n || bin_first || running;"))

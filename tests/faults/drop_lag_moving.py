# Deliberate test bug: the rotator lane's gate no longer follows the lag registers that move while the
# transform is idle, so the lane's products hold stale lags at the next root.
from pathlib import Path

rotator = Path("rtl/prach_rotator_lane.sv")
text = rotator.read_text()
enable = "assign lane_enable = feed_valid | (|valid_delay) | lag_moving | reset_window;"
if text.count(enable) != 1:
    raise SystemExit(f"{rotator} does not hold the lane gate's lag term")
rotator.write_text(text.replace(enable, "assign lane_enable = feed_valid | (|valid_delay) | reset_window;"))

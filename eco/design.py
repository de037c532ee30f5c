"""Writes a level's design description for the ECO's sign-off: the base's, with the main clock at the
ECO period.

    python3 eco/design.py BASE.json PERIOD_PS OUT.json
"""
import json
import sys
from pathlib import Path

base, period_ps, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
design = json.loads(Path(base).read_text())
clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
if len(clocks) != 1:
    sys.exit(f"{base} describes no single clock clk")
clocks[0]["period_ns"] = clocks[0]["target_ns"] = period_ps / 1000.0
Path(out).parent.mkdir(parents=True, exist_ok=True)
Path(out).write_text(json.dumps(design, indent=2) + "\n")

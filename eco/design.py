"""Writes a level's design description for the ECO's sign-off: the base's, with the main clock at the
ECO period, and with its RTL taken from a patched copy where one is given.

    python3 eco/design.py BASE.json PERIOD_PS OUT.json [--rtl COPY]
"""
import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("period_ps", type=float)
parser.add_argument("out")
parser.add_argument("--rtl", help="folder holding the patched copy of rtl/")
args = parser.parse_args()

design = json.loads(Path(args.base).read_text())
clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
if len(clocks) != 1:
    sys.exit(f"{args.base} describes no single clock clk")
clocks[0]["period_ns"] = clocks[0]["target_ns"] = args.period_ps / 1000.0

# Every RTL file comes from the copy, so that the frozen and patched files never mix
if args.rtl:
    files = []
    for name in design["files"]:
        copy = Path(args.rtl) / name
        if not copy.is_file():
            sys.exit(f"{copy} is missing from the patched copy")
        files.append(str(copy))
    design["files"] = files

Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(json.dumps(design, indent=2) + "\n")

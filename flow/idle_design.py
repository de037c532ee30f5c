"""Writes a level's design description for the idle power run: the given one, with its bench replaced by
the idle bench, whose one run prints the idle window.

    python3 flow/idle_design.py BASE.json OUT.json
"""
import argparse
import json
from pathlib import Path

IDLE_BENCH = ["tb/prach_tb_ahb_master.sv", "tb/prach_idle_tb.sv"]

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("out")
args = parser.parse_args()

design = json.loads(Path(args.base).read_text())
bench = design["bench"]
released = [name for name in bench["files"] if name.startswith("tb/")]
if not released:
    raise SystemExit(f"{args.base}: its bench lists no testbench file")
bench["files"] = [name for name in bench["files"] if not name.startswith("tb/")] + IDLE_BENCH
bench.update(top="prach_idle_tb", data=[], seconds=5, plusargs=["+test=idle"])
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(json.dumps(design, indent=2) + "\n")

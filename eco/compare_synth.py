"""Sets the synthesis of the patched RTL beside the frozen top's: the registers of both, which must be the same,
and the cells by master, so that the record shows where the patch lies.

    python3 eco/compare_synth.py --frozen FROZEN.v --new NEW.v --out REPORT.txt
"""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def read_cells(path):
    text = Path(path).read_text()
    if "module prach_top" not in text:
        raise ValueError(f"{path}: no module prach_top")
    body = text[text.index("module prach_top"):]
    body = body[:body.index("endmodule")]
    cells = {}
    for master, name in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cells[name.lstrip("\\")] = master
    if not cells:
        raise ValueError(f"{path}: no cells in prach_top")
    return cells


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        frozen = read_cells(args.frozen)
        new = read_cells(args.new)
    except (OSError, ValueError) as error:
        print(f"SYNTH COMPARE FAIL: {error}")
        return 1

    frozen_registers = {name for name, master in frozen.items() if is_register(master)}
    new_registers = {name for name, master in new.items() if is_register(master)}
    lost = sorted(frozen_registers - new_registers)
    gained = sorted(new_registers - frozen_registers)
    frozen_masters = Counter(frozen.values())
    new_masters = Counter(new.values())
    moved = sorted(master for master in set(frozen_masters) | set(new_masters)
                   if frozen_masters[master] != new_masters[master])

    lines = [f"frozen netlist: {args.frozen}", f"new netlist: {args.new}",
             f"cells: {len(frozen)} frozen, {len(new)} new ({len(new) - len(frozen):+d})",
             f"registers and clock gates: {len(frozen_registers)} frozen, {len(new_registers)} new",
             f"registers only in the frozen netlist: {len(lost)}", *[f"  {name}" for name in lost],
             f"registers only in the new netlist: {len(gained)}", *[f"  {name}" for name in gained],
             "cells by master where the counts differ (frozen, new):",
             *[f"  {master} {frozen_masters[master]} {new_masters[master]}" for master in moved]]
    verdict = "SYNTH COMPARE PASS" if not lost and not gained else "SYNTH COMPARE FAIL: the register sets differ"
    lines.append(verdict)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:5] + [verdict]))
    return 0 if not lost and not gained else 1


if __name__ == "__main__":
    sys.exit(main())

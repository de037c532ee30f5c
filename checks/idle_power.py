"""Idle power against busy power, both less the SRAMs' stated power (the plan, Power recovery; review
finding P5). The busy figure is sign-off's power of the whole top; the idle figure is the top's own idle
run with each partition's idle run added as often as the top holds it, as sign-off adds partitions.

    python3 checks/idle_power.py --busy TOP.json --idle-top TOP_IDLE.json
        --partition NAME=IDLE.json:COUNT:DEF:LIMITS ... [--limit-pct 20]
"""
import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"IDLE POWER FAIL: {message}")
    sys.exit(1)


def power_of(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"no report: {path} ({error})")
    value = report.get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
        fail(f"no power figure in {path}")
    return float(value)


def stated_power(def_path, limits_path):
    try:
        limits = tomllib.loads(Path(limits_path).read_text())
        text = Path(def_path).read_text()
    except (OSError, ValueError) as error:
        fail(f"cannot read {def_path} or {limits_path} ({error})")
    stated = limits.get("power", {}).get("macro_mw", {})
    if not stated:
        fail(f"{limits_path} states no SRAM power")
    components = text.split("\nCOMPONENTS", 1)[-1].split("END COMPONENTS", 1)[0]
    total = 0.0
    for macro, mw in stated.items():
        count = len(re.findall(rf"^\s*- \S+ {re.escape(macro)} ", components, re.M))
        if count == 0:
            fail(f"{def_path} holds no {macro}")
        total += count * mw
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--busy", required=True)
    parser.add_argument("--idle-top", required=True)
    parser.add_argument("--partition", action="append", required=True)
    parser.add_argument("--limit-pct", type=float, default=20.0)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    busy = power_of(args.busy)
    idle = power_of(args.idle_top)
    stated = 0.0
    rows = [("prach_top (own cells)", 1, power_of(args.idle_top), 0.0)]
    for entry in args.partition:
        match = re.fullmatch(r"([\w-]+)=([^:]+):(\d+):([^:]+):([^:]+)", entry)
        if not match:
            fail(f"unparsed partition entry: {entry}")
        name, report, count, def_path, limits = match.groups()
        part_idle = power_of(report)
        part_stated = stated_power(def_path, limits)
        idle += int(count) * part_idle
        stated += int(count) * part_stated
        rows.append((name, int(count), part_idle, part_stated))

    print(f"{'level':<24}{'count':>6}{'idle mW':>10}{'stated mW':>11}")
    for name, count, part_idle, part_stated in rows:
        print(f"{name:<24}{count:>6}{part_idle:>10.2f}{part_stated:>11.2f}")
    busy_net = busy - stated
    idle_net = idle - stated
    if busy_net <= 0:
        fail(f"busy power {busy:.2f} mW is not above the stated SRAM power {stated:.2f} mW")
    share = 100.0 * idle_net / busy_net
    summary = (f"{args.label}idle {idle:.2f} mW, busy {busy:.2f} mW, stated SRAM {stated:.2f} mW; "
               f"idle less stated {idle_net:.2f} mW is {share:.1f}% of busy less stated {busy_net:.2f} mW "
               f"(limit {args.limit_pct:g}%)")
    if share > args.limit_pct:
        fail(summary)
    print(f"IDLE POWER PASS: {summary}")


if __name__ == "__main__":
    main()

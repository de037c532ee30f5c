"""Worst slack, total negative slack and failing endpoints of each path class of a level at a period.

    python3 eco/path_classes.py LEVEL --netlist final.v --spef SS.spef --lefs ... --libs ... --period-ps 940
"""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# A path belongs to the first class whose pattern its startpoint or endpoint matches
CLASSES = {
    "prach_slice": [
        ("SRAM reads", r"^u_(bank|store)\.g_\w+.*u_sram|^u_(bank|store)\..*fakeram"),
        ("lag lanes", r"u_lane\."),
        ("energy", r"energy"),
        ("tone bus", r"^tone_"),
        ("gather link", r"^gather_"),
        ("port stages", r"^(fft_|seq_|scan_)"),
    ],
    "prach_combiner": [
        ("SRAM reads", r"u_power_store\..*u_sram"),
        ("normalizer", r"u_normalizer\."),
        ("rotators", r"u_rotator\.|u_twiddle\."),
        ("peak-pairing loop", r"^u_peak_pair\."),
        ("gather link", r"^u_gather\.|^gather\d_|^response_"),
        ("port stages", r"^(rpt_|seq_|cfg_|scan_)|^u_report_queue\."),
    ],
    "prach_top": [
        ("tone bus", r"^u_tone_generator\."),
        ("gather link", r"^u_(request|response)_stage\d"),
        ("port stages", r"^u_(fft|command|status|report)_stage\d?\.|^(fft\d|rpt_|ahb_)|^u_slice\d/|^u_combiner/"),
    ],
}
PATH = re.compile(r"^(\S+)(?: \([^)]*\))?\s+(\S+)(?: \([^)]*\))?\s+(-?\d+\.\d+)\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CLASSES))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--period-ps", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.netlist, args.spef, args.sdc, *args.lefs, *args.libs]:
        if not Path(path).is_file() or not Path(path).stat().st_size:
            print(f"PATH CLASSES FAIL: missing or empty input {path}")
            return 1
    Path(args.out).mkdir(parents=True, exist_ok=True)
    report = Path(args.out) / f"{args.level}.paths.txt"
    environment = dict(os.environ, CLASS_LEVEL=args.level, CLASS_NETLIST=args.netlist, CLASS_SPEF=args.spef,
                       CLASS_LEFS=" ".join(args.lefs), CLASS_LIBS=" ".join(args.libs), CLASS_SDC=args.sdc,
                       CLASS_REPORT=str(report), CLK_PERIOD_PS=args.period_ps, SIGNOFF_MODE="func",
                       SIGNOFF_CORNER="SS", SIGNOFF_ROLE="slow")
    log = Path(args.out) / f"{args.level}.log"
    with open(log, "w") as stream:
        done = subprocess.run(args.timer.split() + [str(Path(__file__).parent / "path_classes.tcl")],
                              env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=1800)
    if done.returncode or "CLASS DONE" not in log.read_text():
        print(f"PATH CLASSES FAIL: the timing session ended with {done.returncode}; see {log}")
        return 1

    rows = {name: [] for name, _ in CLASSES[args.level]}
    rows["other"] = []
    unparsed = 0
    for line in report.read_text().splitlines():
        if not line.strip() or line.startswith(("Startpoint", "---")):
            continue
        match = PATH.match(line.strip())
        if not match:
            unparsed += 1
            continue
        start, end, slack = match.group(1), match.group(2), float(match.group(3))
        name = next((name for name, pattern in CLASSES[args.level]
                     if re.search(pattern, start) or re.search(pattern, end)), "other")
        rows[name].append(slack)
    if unparsed or not any(rows.values()):
        print(f"PATH CLASSES FAIL: {unparsed} unparsed lines in {report}")
        return 1
    print(f"{args.level} at {args.period_ps} ps, func SS, worst path to each endpoint")
    print(f"{'class':20} {'endpoints':>9} {'WNS ps':>8} {'TNS ps':>9} {'failing':>7}")
    for name, slacks in rows.items():
        if not slacks:
            print(f"{name:20} {0:>9} {'-':>8} {'-':>9} {'-':>7}")
            continue
        worst = min(slacks)
        total = sum(value for value in slacks if value < 0)
        failing = sum(value < 0 for value in slacks)
        print(f"{name:20} {len(slacks):>9} {worst:8.1f} {total:9.1f} {failing:>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

TOP = "prach_top"
PARTITIONS = {"u_slice0": "prach_slice", "u_slice1": "prach_slice", "u_slice2": "prach_slice",
              "u_slice3": "prach_slice", "u_combiner": "prach_combiner"}
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
SLACK = re.compile(r"^FLAT SLACK (\w+) (\w+) setup (\S+) hold (\S+)$", re.M)
UNANNOTATED = re.compile(r"^Found (\d+) unannotated drivers", re.M)


class Missing(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"missing input: {path} ({what})")
    if path.stat().st_size == 0:
        raise Missing(f"empty input: {path} ({what})")
    return path


def inputs(signoff):
    """Each level's final netlist and parasitics, as its whole sign-off run wrote them."""
    levels = [TOP, *sorted(set(PARTITIONS.values()))]
    netlists = {}
    spefs = {}
    for level in levels:
        folder = Path(signoff.format(level=level))
        netlists[level] = need(folder / "layout" / "final.v", f"the final netlist of {level}'s sign-off run")
        for corner in CORNERS:
            spefs[level, corner] = need(folder / "parasitics" / f"{corner}.spef",
                                        f"{level}'s {corner} parasitics from its sign-off run")
    return levels, netlists, spefs


def session(arguments, levels, netlists, spefs, mode, corner):
    report = Path(arguments.out) / f"{mode}_{corner}"
    environment = dict(os.environ)
    environment.update({
        "SIGNOFF_MODE": mode,
        "SIGNOFF_CORNER": corner,
        "SIGNOFF_ROLE": "slow" if corner == "SS" else "fast",
        "FLAT_LEFS": " ".join(arguments.lefs),
        "FLAT_LIBS": " ".join(arguments.slow_libs if corner == "SS" else arguments.fast_libs),
        "FLAT_NETLISTS": " ".join(str(netlists[level]) for level in levels),
        "FLAT_TOP": TOP,
        "FLAT_TOP_SPEF": str(spefs[TOP, corner]),
        "FLAT_PARTITION_SPEFS": " ".join(f"{instance} {spefs[level, corner]}" for instance, level in PARTITIONS.items()),
        "FLAT_SDC": arguments.sdc,
        "FLAT_REPORT": str(report),
    })
    command = shlex.split(arguments.timer) + [str(Path(__file__).parent / "flat_timing.tcl")]
    with open(f"{report}.log", "w") as log:
        done = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                              timeout=arguments.minutes * 60)
    text = Path(f"{report}.log").read_text()
    found = [match for match in SLACK.finditer(text) if match.group(1) == mode and match.group(2) == corner]
    if done.returncode or len(found) != 1:
        tail = " | ".join(text.strip().splitlines()[-3:])
        raise Missing(f"the {mode} {corner} session ended with {done.returncode} and no slack line: {tail}")
    unannotated = UNANNOTATED.search(text)
    try:
        setup, hold = float(found[0].group(3)), float(found[0].group(4))
    except ValueError:
        raise Missing(f"the {mode} {corner} session timed no path: {found[0].group(0)}")
    if unannotated is None:
        raise Missing(f"the {mode} {corner} session gave no parasitic annotation summary")
    if "FLAT UNPARSED" in text:
        raise Missing(f"the {mode} {corner} session could not place an unannotated driver: "
                      f"{text[text.index('FLAT UNPARSED'):].splitlines()[0]}")
    listing = need(f"{report}.unannotated.tsv", "the list of unannotated drivers").read_text().splitlines()
    rows = [line.split("\t") for line in listing[1:]]
    if len(rows) != int(unannotated.group(1)) or any(len(row) != 6 for row in rows):
        raise Missing(f"{report}.unannotated.tsv lists {len(rows)} drivers, the summary {unannotated.group(1)}")
    return setup / 1000.0, hold / 1000.0, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff-results/{level}", help="sign-off folder of each level")
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--sdc", default="constraints/prach_top.sdc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--minutes", type=float, default=30)
    arguments = parser.parse_args()

    try:
        levels, netlists, spefs = inputs(arguments.signoff)
        for view in arguments.lefs + arguments.slow_libs + arguments.fast_libs:
            need(view, "a cell or macro view")
        Path(arguments.out).mkdir(parents=True, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
            futures = {(mode, corner): pool.submit(session, arguments, levels, netlists, spefs, mode, corner)
                       for mode in MODES for corner in CORNERS}
            slacks = {key: future.result() for key, future in futures.items()}
    except (Missing, subprocess.TimeoutExpired) as error:
        print(f"FLAT TIMING FAIL: {error}")
        return 1

    # The top's sign-off times the partitions by their views; its slack is set beside the flat one. Inside
    # the top's own run only the report of its run of parasitics, power and ir is in place, which gives
    # no slack.
    figures = {}
    summary = Path(arguments.signoff.format(level=TOP)) / "report.json"
    try:
        report = json.loads(need(summary, "the top's sign-off report").read_text())
    except json.JSONDecodeError as error:
        print(f"FLAT TIMING FAIL: {summary} is no JSON report: {error}")
        return 1
    except Missing as error:
        print(f"FLAT TIMING FAIL: {error}")
        return 1
    if "slack" in report.get("checks", {}):
        figures = report.get("figures", {})
    else:
        print(f"note: {summary} is of a run without the slack check, so no sign-off slack to compare with")
    failures = []
    differences = []
    print(f"{'mode':6} {'corner':6} {'setup ns':>9} {'hold ns':>9} {'top setup':>10} {'top hold':>9} {'unannotated':>11}")
    timed = []
    for (mode, corner), (setup, hold, rows) in slacks.items():
        top = [figures.get(f"{word}_slack_{mode}_{corner}_ns") for word in ("setup", "hold")]
        shown = [f"{value:.4f}" if isinstance(value, (int, float)) else "none" for value in top]
        print(f"{mode:6} {corner:6} {setup:9.4f} {hold:9.4f} {shown[0]:>10} {shown[1]:>9} {len(rows):>11}")
        if setup < 0 or hold < 0:
            failures.append(f"{mode} {corner}")
        if figures and None in top:
            differences.append(f"{mode} {corner}")
        timed += [f"{row[0]} ({mode} {corner})" for row in rows if row[5] == "1"]

    # Drivers without parasitics, by class; one that carries a timed path is a gap in the inputs
    classes = {}
    for row in next(iter(slacks.values()))[2]:
        classes[row[4]] = classes.get(row[4], 0) + 1
    print("unannotated drivers by class: " + (", ".join(f"{name} {count}" for name, count in sorted(classes.items()))
                                             or "none"))
    if timed:
        print(f"FLAT TIMING FAIL: {len(timed)} unannotated drivers carry timed paths, such as {', '.join(timed[:3])}")
        return 1
    if differences:
        print(f"FLAT TIMING FAIL: the top's sign-off report gives no slack for {', '.join(differences)}")
        return 1
    if failures:
        print(f"FLAT TIMING FAIL: negative slack in {', '.join(failures)}; paths in {arguments.out}")
        return 1
    print(f"FLAT TIMING PASS: {len(slacks)} modes and corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())

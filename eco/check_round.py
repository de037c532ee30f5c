import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from check_targets import Findings  # noqa: E402
from layout_view import COMPONENT_KEYS, ORIENTATIONS, CheckError, groups, open_text, plain, point  # noqa: E402

LEVELS = ("prach_slice", "prach_combiner", "prach_top")
MAX_CHANGE_PCT = 2.0
MAX_SLVT_PCT = 28.0
STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

# Fill cells (FILLER* and DECAP* masters) are left out of every count, because each round removes and
# redoes the fill. Tap cells count as placed instances and as standard cells. SRAM and partition macros
# count as placed instances but not as standard cells.
FILL = ("FILLER", "DECAP")


def threshold_voltage(master):
    """The master's base name and Vt suffix, or None for a macro."""
    match = STANDARD_CELL.match(master)
    if match:
        return match.groups()
    if "_ASAP7_" in master:
        raise ValueError(f"master {master} has no R, L or SL suffix")
    return None


def instance(words):
    if words[0] != "-":
        raise ValueError("a statement must start with '-'")
    name, master = plain(words[1]), words[2]
    threshold_voltage(master)
    place = None
    for key, arguments in groups(words[3:]):
        if key not in COMPONENT_KEYS:
            raise ValueError(f"unknown component keyword {key}")
        if key in ("PLACED", "FIXED", "COVER"):
            if arguments[4] not in ORIENTATIONS:
                raise ValueError(f"orientation {arguments[4]}")
            place = (*point(arguments, 0), arguments[4])
    return name, master, place


def read_instances(path, level):
    """Placed instances of a DEF other than fill, as name -> (master, x, y, orientation)."""
    instances = {}
    design = None
    declared = None
    statements = 0
    section = None
    statement = []
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            if section == "done":
                if line.startswith("END DESIGN"):
                    break
                continue
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    section = "components"
                elif words[:2] == ["END", "DESIGN"]:
                    break
                continue
            if words == ["END", "COMPONENTS"] and not statement:
                section = "done"
                continue
            for word in words:
                if word.endswith(";") and word != ";":
                    statement.append(word[:-1])
                    word = ";"
                if word != ";":
                    statement.append(word)
                    continue
                try:
                    name, master, place = instance(statement)
                except (ValueError, IndexError) as error:
                    raise CheckError(f"{path}:{number}: unparsed component ({error}): {' '.join(statement[:8])}")
                statements += 1
                statement = []
                if master.startswith(FILL):
                    continue
                if name in instances:
                    raise CheckError(f"{path}:{number}: instance {name} is given twice")
                if place is None:
                    raise CheckError(f"{path}:{number}: instance {name} is not placed, so this is no routed layout")
                instances[name] = (master, *place)
        else:
            raise CheckError(f"{path}: no END DESIGN, the file is cut short")

    if design != level:
        raise CheckError(f"{path}: DESIGN is {design}, not the level {level}")
    if section != "done":
        raise CheckError(f"{path}: no COMPONENTS section with an END")
    if statements != declared:
        raise CheckError(f"{path}: COMPONENTS declares {declared} components but holds {statements}")
    if not instances:
        raise CheckError(f"{path}: no placed instance other than fill")
    return instances


def slvt_share(instances):
    cells = slvt = 0
    for master, *_ in instances.values():
        vt = threshold_voltage(master)
        if vt:
            cells += 1
            slvt += vt[1] == "SL"
    if not cells:
        raise CheckError("the round holds no standard cell")
    return slvt, cells


def percent(part, whole):
    return 100.0 * part / whole


def compare(args, findings):
    if args.level not in LEVELS:
        raise CheckError(f"unknown level {args.level}, expected one of {', '.join(LEVELS)}")
    for option, value, limit in (("--max-change-pct", args.max_change_pct, MAX_CHANGE_PCT),
                                 ("--max-slvt-pct", args.max_slvt_pct, MAX_SLVT_PCT)):
        if not 0 <= value <= limit:
            raise CheckError(f"{option} {value:g} is outside 0 to {limit:g}%, and a limit can only be tightened")

    start = read_instances(args.start, args.level)
    result = read_instances(args.round, args.level)

    # CHANGES
    added = result.keys() - start.keys()
    removed = start.keys() - result.keys()
    common = start.keys() & result.keys()
    resized = [name for name in common if start[name][0] != result[name][0]]
    swaps = 0
    for name in resized:
        before, after = threshold_voltage(start[name][0]), threshold_voltage(result[name][0])
        swaps += bool(before and after and before[0] == after[0])
    moved = sum(start[name][1:] != result[name][1:] for name in common)

    findings.note(f"placed instances: start {len(start)}, round {len(result)} (fill left out)")
    findings.note(f"changes: {len(added)} added, {len(removed)} removed, {len(resized)} resized "
                  f"({swaps} Vt swaps), {moved} moved")
    changed_pct = percent(len(added) + moved, len(start))
    findings.result("changed share", changed_pct <= args.max_change_pct,
                    f"{changed_pct:.2f}% ({len(added) + moved} added or moved of {len(start)}), "
                    f"limit {args.max_change_pct:g}%")
    resized_pct = percent(len(resized), len(start))
    findings.note(f"resized share: {resized_pct:.2f}% ({len(resized)} of {len(start)}), not limited")

    # SLVT
    start_slvt, start_cells = slvt_share(start)
    slvt, cells = slvt_share(result)
    slvt_pct = percent(slvt, cells)
    findings.note(f"slvt share of the start: {percent(start_slvt, start_cells):.2f}% ({start_slvt} of {start_cells})")
    findings.result("slvt share", slvt_pct <= args.max_slvt_pct,
                    f"{slvt_pct:.2f}% ({slvt} of {cells} standard cells), limit {args.max_slvt_pct:g}%")

    args.remastered = [{"inst": name, "from": start[name][0], "to": result[name][0]} for name in sorted(resized)]
    return {
        "start_instances": len(start),
        "round_instances": len(result),
        "added": len(added),
        "removed": len(removed),
        "resized": len(resized),
        "vt_swaps": swaps,
        "moved": moved,
        "changed_pct": round(changed_pct, 4),
        "max_change_pct": args.max_change_pct,
        "resized_pct": round(resized_pct, 4),
        "start_slvt_pct": round(percent(start_slvt, start_cells), 4),
        "slvt_cells": slvt,
        "standard_cells": cells,
        "slvt_pct": round(slvt_pct, 4),
        "max_slvt_pct": args.max_slvt_pct,
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description="Change and SLVT budget of one timing-ECO round at one level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--start", required=True, help="routed DEF the round started from")
    parser.add_argument("--round", required=True, help="routed DEF of the round")
    parser.add_argument("--max-change-pct", type=float, default=MAX_CHANGE_PCT)
    parser.add_argument("--max-slvt-pct", type=float, default=MAX_SLVT_PCT)
    parser.add_argument("--report")
    parser.add_argument("--json")
    parser.add_argument("--changes", help="writes the round's resized cells as a declared change list "
                        "(remastered) that the netlist comparison reads")
    args = parser.parse_args(argv)
    args.remastered = None

    findings = Findings(args.level, args.report, title="ECO ROUND")
    figures = {"level": args.level, "start": args.start, "round": args.round}
    try:
        figures.update(compare(args, findings))
    except (CheckError, OSError, ValueError) as error:
        findings.result("input", False, str(error))
    status = findings.finish()

    if args.changes:
        if args.remastered is None:
            # no change list from a round that could not be read
            Path(args.changes).unlink(missing_ok=True)
        else:
            Path(args.changes).parent.mkdir(parents=True, exist_ok=True)
            Path(args.changes).write_text(json.dumps({"remastered": args.remastered}, indent=2) + "\n")

    if args.json:
        figures.update(verdict="FAIL" if status else "PASS", failures=findings.failures, lines=findings.lines)
        Path(args.json).parent.mkdir(parents=True, exist_ok=True)
        Path(args.json).write_text(json.dumps(figures, indent=2) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())

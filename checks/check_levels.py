import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_targets import TARGETS, Findings, channels, macro_places, utilization  # noqa: E402
from layout_view import CheckError, Design, need_file, read_library, read_settings  # noqa: E402

TOP = "prach_top"
PARTITIONS = ("prach_slice", "prach_combiner")
SLVT_LIMIT_PCT = 28.0
SLVT_BASE_PCT = 15.0
IR_RAIL_PCT = 3.0
RAILS = ("VDD", "VSS")
# Bumps of each rail stand on their own 50 um grid, the two rails half a pitch apart both ways, and each
# bump feeds the straps under its 16 um pad
BUMP_PITCH_UM = 50.0
PAD_UM = 16.0
UTILIZATION_AGREEMENT_PCT = 0.05


def slvt_share(design):
    library = design.library
    cells = slvt = 0
    for component in design.components.values():
        master = library.master(component.master)
        if master.is_block or master.klass == "CORE SPACER":
            continue
        cells += 1
        slvt += master.name.endswith("_SL")
    if not cells:
        raise CheckError(f"{design.path} holds no standard cell")
    return 100.0 * slvt / cells, slvt, cells


def signoff_report(folder, level):
    """A level's sign-off report, or None while its run has not finished."""
    path = Path(folder.format(level=level)) / "report.json"
    if not path.is_file():
        return None
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is no JSON report: {error}")


def supply_volts(liberty):
    with open(need_file(liberty)) as stream:
        for line in stream:
            match = re.match(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", line)
            if match:
                return float(match.group(1))
    raise CheckError(f"{liberty} gives no nom_voltage")


def rail_drop(folder, level, rail, volts, layout):
    """The worst static drop of a rail at any cell's supply pin, in percent of the supply, from the voltages
    that the level's sign-off ir check wrote."""
    path = need_file(Path(folder.format(level=level)) / "ir" / f"{rail}.voltage.csv")
    if path.stat().st_mtime < Path(layout).stat().st_mtime:
        raise CheckError(f"{path} is older than {layout}: the level's sign-off run predates its layout")
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows or "Voltage" not in rows[0]:
        raise CheckError(f"{path} holds no voltages")
    try:
        values = [float(row["Voltage"]) for row in rows]
    except ValueError as error:
        raise CheckError(f"{path}: unparsed voltage ({error})")
    drop = volts - min(values) if rail == "VDD" else max(values)
    return 100.0 * drop / volts


def ir_sum(folder, volts, layouts, findings):
    drops = {}
    for level in (TOP, *PARTITIONS):
        try:
            drops[level] = {rail: rail_drop(folder, level, rail, volts, layouts[level]) for rail in RAILS}
        except CheckError as error:
            findings.result(f"ir {level}", False, f"{error} (a whole sign-off run of {level} writes it)")
    if len(drops) != 1 + len(PARTITIONS):
        findings.result("ir sum", False, "missing input: the drop of every level is needed for the sum")
        return
    for rail in RAILS:
        worst = max(PARTITIONS, key=lambda level: drops[level][rail])
        total = drops[TOP][rail] + drops[worst][rail]
        findings.result(f"ir sum {rail}", total <= IR_RAIL_PCT,
                        f"{total:.3f}% = top {drops[TOP][rail]:.3f}% + {worst} {drops[worst][rail]:.3f}%, "
                        f"limit {IR_RAIL_PCT:g}%")


# REVIEW FINDING B1

def circular_offset(values):
    """Offset on the bump grid that the points share, and the farthest point from it (um)."""
    angles = [2 * math.pi * (value % BUMP_PITCH_UM) / BUMP_PITCH_UM for value in values]
    mean = math.atan2(sum(math.sin(angle) for angle in angles), sum(math.cos(angle) for angle in angles))
    offset = (mean / (2 * math.pi) * BUMP_PITCH_UM) % BUMP_PITCH_UM
    spread = max(abs((value - offset + BUMP_PITCH_UM / 2) % BUMP_PITCH_UM - BUMP_PITCH_UM / 2) for value in values)
    return offset, spread


def configuration(path):
    """A sign-off configuration with the files it includes."""
    merged = {}
    pending = [Path(path)]
    while pending:
        current = need_file(pending.pop())
        with open(current, "rb") as stream:
            try:
                data = tomllib.load(stream)
            except tomllib.TOMLDecodeError as error:
                raise CheckError(f"{current}: {error}")
        for key, value in data.items():
            if key == "include":
                pending += [Path(item) for item in ([value] if isinstance(value, str) else value)]
            elif isinstance(value, dict):
                merged.setdefault(key, {}).update(value)
            else:
                merged[key] = value
    return merged


def review_b1(findings):
    shares = {}
    for level in (TOP, *PARTITIONS):
        limits = configuration(f"signoff/{level}.toml").get("limits", {})
        if "ir_drop_pct" not in limits:
            raise CheckError(f"signoff/{level}.toml sets no ir_drop_pct")
        shares[level] = float(limits["ir_drop_pct"])
    total = shares[TOP] + max(shares[level] for level in PARTITIONS)
    findings.result("B1 shares", total <= IR_RAIL_PCT,
                    f"top {shares[TOP]:g}% + partition {max(shares[level] for level in PARTITIONS):g}% = {total:g}% "
                    f"of {IR_RAIL_PCT:g}% a rail")

    sources = configuration(f"signoff/{TOP}.toml").get("power", {}).get("sources", {})
    offsets = {}
    problems = []
    for rail in RAILS:
        points = sources.get(rail) or []
        if not points:
            problems.append(f"no bump sources for {rail}, so its drop is measured with the grid fed over every strap")
            continue
        x_offset, x_spread = circular_offset([float(point[1]) for point in points])
        y_offset, y_spread = circular_offset([float(point[2]) for point in points])
        offsets[rail] = (x_offset, y_offset)
        if max(x_spread, y_spread) > PAD_UM / 2 + 0.5:
            problems.append(f"{rail} sources stray {max(x_spread, y_spread):.1f} um from a {BUMP_PITCH_UM:g} um grid")
    if len(offsets) == 2:
        for axis in (0, 1):
            apart = (offsets["VDD"][axis] - offsets["VSS"][axis]) % BUMP_PITCH_UM
            apart = min(apart, BUMP_PITCH_UM - apart)
            if abs(apart - BUMP_PITCH_UM / 2) > 1.0:
                problems.append(f"VDD and VSS bumps stand {apart:.1f} um apart in {'xy'[axis]}, not half a pitch")
    findings.result("B1 bumps", not problems,
                    "each rail on its own 50 um grid, half a pitch apart" if not problems else "; ".join(problems))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="LEVEL=DEF of every level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--signoff", default="build/signoff/{level}")
    parser.add_argument("--supply-liberty", required=True, help="Liberty of the power corner, for its supply")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    findings = Findings("prach_top prach_slice prach_combiner", arguments.report, "LEVELS")
    try:
        library = read_library(arguments.lef)
        layouts = dict(specification.split("=", 1) for specification in arguments.defs)
        if sorted(layouts) != sorted((TOP, *PARTITIONS)):
            raise CheckError(f"a DEF of each of {TOP}, {', '.join(PARTITIONS)} is needed")
        designs = {}
        for level, path in layouts.items():
            designs[level] = Design(need_file(path), library)
            findings.note(f"{level}: {path}")

        # UTILIZATION AND SLVT
        for level in (*PARTITIONS, TOP):
            settings = read_settings("flow/common.mk", f"flow/{level}/config.mk")
            share = utilization(designs[level], settings, findings, TARGETS[level]["utilization_pct"])
            slvt, count, cells = slvt_share(designs[level])
            findings.result(f"slvt {level}", slvt <= SLVT_LIMIT_PCT,
                            f"{slvt:.1f}% ({count} of {cells} cells), limit {SLVT_LIMIT_PCT:g}%")
            if slvt > SLVT_BASE_PCT:
                findings.note(f"slvt {level} is above the {SLVT_BASE_PCT:g}% that the plan aims at in the base")

            # B3: the figure is the one sign-off counts, where its report gives it for the same layout
            report = signoff_report(arguments.signoff, level)
            figure = (report or {}).get("figures", {}).get("utilisation_pct")
            summary = Path(arguments.signoff.format(level=level)) / "report.json"
            if figure is None:
                findings.note(f"B3 utilization {level}: no sign-off figure to compare with yet")
            elif summary.stat().st_mtime < Path(layouts[level]).stat().st_mtime:
                findings.note(f"B3 utilization {level}: sign-off's {figure:.2f}% is of an older layout")
            else:
                findings.result(f"B3 utilization {level}", abs(figure - share) <= UTILIZATION_AGREEMENT_PCT,
                                f"{share:.2f}% here, {figure:.2f}% in sign-off")

        # B3: combiner SRAMs in stacks of two at most, and the top's channels
        macro_places(designs["prach_combiner"], "prach_combiner", findings, "B3 combiner stacks")
        channels(designs[TOP], TARGETS[TOP], findings)

        # IR DROP AND B1
        for level in (TOP, *PARTITIONS):
            corner = configuration(f"signoff/{level}.toml").get("power", {}).get("corner")
            if corner != "FF":
                raise CheckError(f"the power corner of {level} is {corner}, and only the FF supply is given here")
        ir_sum(arguments.signoff, supply_volts(arguments.supply_liberty), layouts, findings)
        review_b1(findings)
    except CheckError as error:
        findings.result("input", False, str(error))
    return findings.finish()


if __name__ == "__main__":
    sys.exit(main())

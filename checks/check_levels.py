import argparse
import csv
import json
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
            findings.result(f"ir {level}", False, f"{error} (make keeps it from {level}'s sign-off run)")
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
# The bump centres come from the bump definitions (flow/bumps.py), which also wrote the top's sign-off
# sources; each source must lie under a pad of its own rail's bumps, and each bump must feed some strap

def bump_grid(die):
    sys.path.insert(0, str(Path(__file__).parent.parent / "flow"))
    try:
        import bumps
    except ImportError as error:
        raise CheckError(f"the bump definitions can't be read: {error}")
    return bumps, {rail: bumps.centres(rail, die[0], die[1]) for rail in RAILS}


def expand(text, names):
    """An include path with the configuration's [vars] entries put in, as sign-off puts them in."""
    for name in sorted(names, key=len, reverse=True):
        text = text.replace(f"${name}", str(names[name]))
    return text


def configuration(path):
    """A sign-off configuration with the files it includes."""
    merged = {}
    names = {}
    pending = [Path(path)]
    while pending:
        current = need_file(pending.pop())
        with open(current, "rb") as stream:
            try:
                data = tomllib.load(stream)
            except tomllib.TOMLDecodeError as error:
                raise CheckError(f"{current}: {error}")
        names.update(data.get("vars", {}))
        for key, value in data.items():
            if key == "include":
                pending += [Path(expand(item, names)) for item in ([value] if isinstance(value, str) else value)]
            elif isinstance(value, dict):
                merged.setdefault(key, {}).update(value)
            else:
                merged[key] = value
    return merged


def review_b1(findings, die):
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

    bumps, grid = bump_grid(die)
    problems = []
    for rail in RAILS:
        if not grid[rail]:
            problems.append(f"no {rail} bump fits on the die")
    if not problems:
        for axis in (0, 1):
            apart = (grid["VSS"][0][axis] - grid["VDD"][0][axis]) % BUMP_PITCH_UM
            apart = min(apart, BUMP_PITCH_UM - apart)
            if abs(apart - BUMP_PITCH_UM / 2) > 0.01:
                problems.append(f"VDD and VSS bumps stand {apart:.1f} um apart in {'xy'[axis]}, not half a pitch")
        for rail in RAILS:
            xs = sorted({x for x, _ in grid[rail]})
            ys = sorted({y for _, y in grid[rail]})
            steps = {round(b - a, 3) for a, b in zip(xs, xs[1:])} | {round(b - a, 3) for a, b in zip(ys, ys[1:])}
            if steps - {BUMP_PITCH_UM}:
                problems.append(f"{rail} bumps stand {sorted(steps)} um apart, not on a {BUMP_PITCH_UM:g} um grid")
            if bumps.PAD_UM != PAD_UM:
                problems.append(f"the bump pad is {bumps.PAD_UM:g} um, and the plan gives {PAD_UM:g}")

    sources = configuration(f"signoff/{TOP}.toml").get("power", {}).get("sources", {})
    fed = {}
    for rail in RAILS:
        points = sources.get(rail) or []
        if not points:
            problems.append(f"no bump sources for {rail}, so its drop is measured with the grid fed over every strap")
            continue
        fed[rail] = set()
        for layer, x, y in points:
            under = [index for index, (bx, by) in enumerate(grid[rail])
                     if abs(float(x) - bx) <= PAD_UM / 2 and abs(float(y) - by) <= PAD_UM / 2]
            if not under:
                problems.append(f"{rail} source ({float(x):.3f}, {float(y):.3f}) lies under no {rail} bump")
                break
            fed[rail].update(under)
        unfed = len(grid[rail]) - len(fed[rail])
        if unfed:
            problems.append(f"{unfed} of the {len(grid[rail])} {rail} bumps feed no strap in the sign-off sources")
    counts = ", ".join(f"{len(grid[rail])} {rail}" for rail in RAILS)
    findings.result("B1 bumps", not problems,
                    f"{counts} bumps, each rail on its own {BUMP_PITCH_UM:g} um grid, half a pitch apart, every "
                    f"sign-off source under its own rail's pad" if not problems else "; ".join(problems))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="LEVEL=DEF of every level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--signoff", default="build/signoff-results/{level}")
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
        x0, y0, x1, y1 = designs[TOP].die
        units = designs[TOP].units
        review_b1(findings, ((x1 - x0) / units, (y1 - y0) / units))
    except CheckError as error:
        findings.result("input", False, str(error))
    return findings.finish()


if __name__ == "__main__":
    sys.exit(main())

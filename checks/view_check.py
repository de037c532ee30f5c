import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
TOLERANCE_PS = 2.0
OPTIMISM_PS = 0.5


class Missing(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Missing(f"missing or empty input: {path} ({what})")
    return path


def header(netlist, level):
    """The partition's module header and port declarations, from its sign-off netlist."""
    text = need(netlist, "the partition's final netlist").read_text()
    match = re.search(rf"^module {level} \((.*?)\);(.*?)^\s*(?!input|output|inout)\S", text, re.S | re.M)
    if not match:
        raise Missing(f"no module {level} in {netlist}")
    ports = [name.strip() for name in match.group(1).split(",")]
    declarations = [line.strip() for line in match.group(2).splitlines() if line.strip()]
    if not ports or not all(re.match(r"^(input|output|inout)\b", line) for line in declarations):
        raise Missing(f"unreadable port list of {level} in {netlist}")
    return ports, declarations


def wrapper(level, ports, declarations, path):
    """A top that holds the view alone, its ports named as the partition's."""
    lines = [f"module {level}_view ({', '.join(ports)});"]
    lines += [f"  {line}" for line in declarations]
    lines.append(f"  {level} view ({', '.join(f'.{port}({port})' for port in ports)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def session(arguments, corner, side, netlist, top, spef, libs, lefs, report):
    environment = dict(os.environ)
    environment.update({
        "VIEW_LEFS": " ".join(lefs), "VIEW_LIBS": " ".join(libs), "VIEW_NETLIST": str(netlist),
        "VIEW_TOP": top, "VIEW_LEVEL": arguments.level, "VIEW_SPEF": str(spef or ""),
        "VIEW_SDC": arguments.sdc, "VIEW_CLOCK": "clk", "VIEW_REPORT": str(report),
        "VIEW_SLEWS": f"{arguments.data_slew} {arguments.clock_slew}",
    })
    environment["CLK_PERIOD_PS"] = arguments.period
    command = shlex.split(arguments.timer) + [str(Path(__file__).parent / "view_check.tcl")]
    log = report.with_suffix(".log")
    with open(log, "w") as handle:
        done = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                              timeout=arguments.minutes * 60)
    text = log.read_text()
    if done.returncode or "VIEW CHECK DONE" not in text:
        tail = " | ".join(text.strip().splitlines()[-3:])
        raise Missing(f"the {side} {corner} session ended with {done.returncode}: {tail}")
    rows = {}
    for line in need(report, f"the {side} {corner} report").read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4 and fields[0] != "period" or fields[0] not in ("in", "out", "inside", "period"):
            raise Missing(f"unparsed line in {report}: {line}")
        rows[fields[0], fields[1]] = fields[2:]
    return rows


def number(value):
    return None if value == "none" else float(value)


def period_of(rows, report):
    """The view's minimum period and its slack, from the timer's minimum-period report."""
    text = rows.get(("period", "view"), [""])[0]
    match = re.search(r"view/clk\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)", text)
    if not match:
        raise Missing(f"no minimum-period check of the view in {report}: {text.strip()[:200]}")
    return float(match.group(2)), float(match.group(3))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--results", required=True, help="the partition's kept sign-off results")
    parser.add_argument("--views", required=True, help="folder of LEVEL.lef and LEVEL_CORNER.lib")
    parser.add_argument("--view-names", default="SS=slow,FF=fast")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--period", required=True, help="clock period in ps")
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--data-slew", type=float, default=20.0, help="ps at every input but the clock")
    parser.add_argument("--clock-slew", type=float, default=40.0, help="ps at the clock input")
    parser.add_argument("--out", required=True)
    parser.add_argument("--minutes", type=float, default=20)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    names = dict(item.split("=") for item in arguments.view_names.split(","))
    results = Path(arguments.results)
    views = Path(arguments.views)
    try:
        netlist = need(results / "layout" / "final.v", "the partition's final netlist")
        ports, declarations = header(netlist, arguments.level)
        wrapped = out / f"{arguments.level}_view.v"
        wrapper(arguments.level, ports, declarations, wrapped)
        lef = need(views / f"{arguments.level}.lef", "the view's abstract")
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(4) as pool:
            for corner in CORNERS:
                libs = arguments.slow_libs if corner == "SS" else arguments.fast_libs
                view = need(views / f"{arguments.level}_{names[corner]}.lib", f"the {corner} view")
                spef = need(results / "parasitics" / f"{corner}.spef", f"the {corner} parasitics")
                jobs[corner, "block"] = pool.submit(session, arguments, corner, "block", netlist, arguments.level,
                                                    spef, libs, arguments.cell_lefs, out / f"block_{corner}.tsv")
                jobs[corner, "view"] = pool.submit(session, arguments, corner, "view", wrapped,
                                                   f"{arguments.level}_view", None, [*libs, str(view)],
                                                   [*arguments.cell_lefs, str(lef)], out / f"view_{corner}.tsv")
            rows = {key: job.result() for key, job in jobs.items()}
    except (Missing, subprocess.TimeoutExpired) as error:
        print(f"VIEW CHECK FAIL: {error}")
        return 1

    misses = []
    optimistic = []
    print(f"{'corner':6} {'port path':40} {'block ps':>9} {'view ps':>9} {'view pessimism ps':>8}")
    for corner in CORNERS:
        block, view = rows[corner, "block"], rows[corner, "view"]
        inside = number(block["inside", "registers"][0])
        if inside is None:
            raise SystemExit(f"VIEW CHECK FAIL: no path between registers in the block's {corner} report")
        minimum, slack = period_of(view, out / f"view_{corner}.tsv")
        own_minimum = float(arguments.period) - inside
        lines = []
        for (kind, name), values in block.items():
            if kind not in ("in", "out"):
                continue
            if (kind, name) not in view:
                raise SystemExit(f"VIEW CHECK FAIL: port {name} has no row in the view's {corner} report")
            for index, side in ((0, "setup"), (1, "hold")):
                own, modelled = number(values[index]), number(view[kind, name][index])
                if own is None and modelled is None:
                    continue
                if own is None:
                    # The view is written with the test controls free, for both modes, so it also times
                    # the scan paths that functional mode holds still
                    continue
                if modelled is None:
                    optimistic.append(f"{corner} {side} {name}: timed in the partition but not in its view")
                    continue
                lines.append((own, modelled, f"{side} {kind} {name}"))
        for side in ("setup", "hold"):
            worst = sorted((line for line in lines if line[2].startswith(side)), key=lambda line: line[0])[:5]
            for own, modelled, label in worst:
                print(f"{corner:6} {label:40} {own:9.2f} {modelled:9.2f} {own - modelled:8.2f}")
        for side in ("setup", "hold"):
            gaps = [own - modelled for own, modelled, label in lines if label.startswith(side)]
            if gaps:
                print(f"{corner:6} {side + ' port paths':40} {len(gaps):9d} paths, view pessimism "
                      f"{min(gaps):.2f} to {max(gaps):.2f} ps")
        for own, modelled, label in lines:
            if modelled - own > OPTIMISM_PS:
                optimistic.append(f"{corner} {label} view {modelled:.2f} ps against {own:.2f} ps")
            elif own - modelled > TOLERANCE_PS:
                misses.append(f"{corner} {label} view {own - modelled:.2f} ps pessimistic")
        print(f"{corner:6} {'minimum period':40} {own_minimum:9.2f} {minimum:9.2f} {minimum - own_minimum:8.2f}")
        if own_minimum - minimum > OPTIMISM_PS:
            optimistic.append(f"{corner} minimum period: view {minimum:.2f} ps against {own_minimum:.2f} ps")
        elif minimum - own_minimum > TOLERANCE_PS:
            misses.append(f"{corner} minimum period view {minimum - own_minimum:.2f} ps above the block's")
    if optimistic:
        print(f"VIEW CHECK FAIL: the view is optimistic at {len(optimistic)} paths, such as {'; '.join(optimistic[:3])}")
        return 1
    # A view may be more pessimistic than its partition, never less; the 2 ps is an aim, and the paths that
    # miss it are listed
    if misses:
        print(f"VIEW CHECK PASS: no path optimistic at SS or FF; {len(misses)} paths more than {TOLERANCE_PS} ps "
              f"pessimistic, such as {'; '.join(sorted(misses, key=lambda miss: -float(miss.split(' view ')[1].split()[0]))[:3])}")
        return 0
    print(f"VIEW CHECK PASS: every port path and the minimum period within {TOLERANCE_PS} ps at SS and FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from layout_view import CheckError, Design, macro_pin_side, need_file, overlap, read_library, read_settings  # noqa: E402
from scan_chains import RESET_SYNC, Netlist  # noqa: E402

# FLOORPLAN AND SCAN TARGETS
# Utilization limits and layers come from the requirements, pin sides and macro places from the plan's
# floorplan, chain counts from the Scan section of the interface document.
TARGETS = {
    "prach_slice": {
        "utilization_pct": 50.0,
        "top_layer": "M6",
        "supply_layer": "M6",
        "chains": {index: None for index in range(8)},
        "sides": [("fft_*", "south"), ("seq_*", "south"), ("tone_*", "south"), ("clk", "south"),
                  ("rst_n", "south"), ("scan_*", "south"), ("test_mode", "south"), ("gather_*", "north")],
    },
    "prach_combiner": {
        "utilization_pct": 52.0,
        "top_layer": "M6",
        "supply_layer": "M6",
        "chains": {index: None for index in range(8)},
        "sides": [("gather[0-3]_*", "north"), ("rpt_*", "north"), ("seq_*", "west"), ("cfg_*", "west"),
                  ("clk", "south"), ("rst_n", "south"), ("scan_*", "south"), ("test_mode", "south")],
    },
    "prach_top": {
        "utilization_pct": None,
        "top_layer": "M7",
        "supply_layer": None,
        "channel_um": 12.0,
        "chains": {**{index: (f"u_slice{index // 8}", index % 8) for index in range(32)},
                   **{index: ("u_combiner", index - 32) for index in range(32, 40)},
                   **{index: None for index in range(40, 44)}},
        "fabric_chain": 43,
        "sides": [("fft[0-3]_*", "south"), ("rpt_*", "north"), ("ahb_*", "west"), ("hclk", "west"),
                  ("hresetn", "west"), ("clk", "south"), ("rst_n", "south"), ("scan_*", "east"),
                  ("test_mode", "east")],
    },
}
MAX_CHAIN = 1000
BALANCE = 0.10
# Clock and reset sit at the centre of the south edge: within this share of the die's width from its middle
CENTRE_SHARE = 0.05
# A macro's pins face the logic when this much free core lies in front of them
PIN_ROOM_UM = 10.0
EDGE_UM = 1.0


class Findings:
    def __init__(self, level, report, title="TARGETS"):
        self.level = level
        self.title = title
        self.lines = []
        self.failures = 0
        self.report = report

    def result(self, name, passed, text):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        self.failures += not passed
        return passed

    def note(self, text):
        self.lines.append(f"NOTE {text}")

    def finish(self):
        verdict = (f"{self.title} PASS {self.level}" if not self.failures
                   else f"{self.title} FAIL {self.level}: {self.failures} findings")
        self.lines.append(verdict)
        text = "\n".join(self.lines) + "\n"
        print(text, end="")
        if self.report:
            Path(self.report).parent.mkdir(parents=True, exist_ok=True)
            Path(self.report).write_text(text)
        return 1 if self.failures else 0


def um(design, value):
    return value / design.units


# UTILIZATION

def utilization(design, settings, findings, limit):
    library = design.library
    cell_area = macro_area = 0.0
    cells = 0
    for component in design.components.values():
        master = library.master(component.master)
        area = master.width * master.height
        if master.is_block:
            macro_area += area
        elif master.klass != "CORE SPACER":
            cell_area += area
            cells += 1
    x0, y0, x1, y1 = (um(design, value) for value in design.core())
    core_area = (x1 - x0) * (y1 - y0)
    if core_area <= 0:
        raise CheckError("the core has no area")
    share = 100.0 * (cell_area + macro_area) / core_area
    stated = [float(value) for value in settings["CORE_AREA"].split()]
    drift = max(abs(a - b) for a, b in zip(stated, (x0, y0, x1, y1)))
    findings.result(f"core {design.name}", drift <= 0.3, f"rows span {x0:g} {y0:g} {x1:g} {y1:g} um, CORE_AREA is "
                    f"{settings['CORE_AREA']}")
    text = (f"{share:.1f}% ({cells} cells {cell_area:.0f} um2 with taps, buffers and clock tree, macros "
            f"{macro_area:.0f} um2, core {core_area:.0f} um2; {cell_area / max(cells, 1):.3f} um2 a cell)")
    if limit is None:
        findings.note(f"utilization {design.name} {text}; the top has no limit")
    else:
        findings.result(f"utilization {design.name}", share <= limit, f"{text}, limit {limit:g}%")
    return share


# KEEP-OUTS

def keepouts(design, settings, findings):
    halo_x = halo_y = 0.0
    if "MACRO_PLACE_HALO" in settings:
        values = [float(value) for value in settings["MACRO_PLACE_HALO"].split()]
        halo_x, halo_y = values[0], values[-1]
    halo_x = max(halo_x, float(settings.get("MACRO_ROWS_HALO_X", 0) or 0))
    halo_y = max(halo_y, float(settings.get("MACRO_ROWS_HALO_Y", 0) or 0))
    if not halo_x and not halo_y:
        findings.note("the flow sets no macro halo, so keep-outs are not judged")
        return
    library = design.library
    macros = []
    cells = []
    for component in design.components.values():
        master = library.master(component.master)
        if component.status not in ("PLACED", "FIXED", "COVER"):
            continue
        if master.is_block:
            x0, y0, x1, y1 = design.box(component)
            dx, dy = round(halo_x * design.units), round(halo_y * design.units)
            macros.append((component.name, (x0 - dx, y0 - dy, x1 + dx, y1 + dy)))
        else:
            cells.append((component.name, design.box(component)))
    intruders = []
    for macro, halo in macros:
        for cell, box in cells:
            if overlap(box, halo):
                intruders.append(f"{cell} in the halo of {macro}")
    findings.result("keep-outs", not intruders,
                    f"{len(intruders)} standard cells inside a {halo_x:g} x {halo_y:g} um macro halo"
                    + (f", such as {'; '.join(intruders[:3])}" if intruders else ""))


# PIN SIDES

def pin_sides(design, level, targets, findings):
    rules = targets["sides"]
    wrong = []
    unmatched = []
    checked = 0
    die_x0, _, die_x1, _ = design.die
    for pin in design.pins.values():
        if pin.special or pin.use in ("POWER", "GROUND"):
            continue
        rule = next((side for pattern, side in rules if fnmatch.fnmatchcase(pin.name, pattern)), None)
        if rule is None:
            unmatched.append(pin.name)
            continue
        centre = design.pin_center(pin)
        if centre is None:
            wrong.append(f"{pin.name} is not placed")
            continue
        checked += 1
        side = design.side(*centre)
        if side != rule:
            wrong.append(f"{pin.name} on the {side} edge, not the {rule}")
            continue
        if level != "prach_top":
            continue
        span = None
        match = re.match(r"fft([0-3])_", pin.name)
        if match:
            span = f"u_slice{match.group(1)}"
        elif pin.name.startswith("rpt_"):
            span = "u_combiner"
        if span:
            component = design.components.get(span)
            if component is None:
                raise CheckError(f"the top has no instance {span}")
            x0, _, x1, _ = design.box(component)
            if not x0 <= centre[0] <= x1:
                wrong.append(f"{pin.name} at x {um(design, centre[0]):g} um is not beside {span}")
        if pin.name in ("clk", "rst_n"):
            middle = (die_x0 + die_x1) / 2
            if abs(centre[0] - middle) > CENTRE_SHARE * (die_x1 - die_x0):
                wrong.append(f"{pin.name} at x {um(design, centre[0]):g} um is off the centre")
    findings.result("pin sides", not wrong and not unmatched and checked > 0,
                    f"{checked} ports placed by side"
                    + (f"; {len(wrong)} misplaced: {'; '.join(wrong[:4])}" if wrong else "")
                    + (f"; no side rule for {', '.join(unmatched[:6])}" if unmatched else ""))


# MACRO ORIENTATION

def macro_places(design, level, findings, label="macro orientation"):
    library = design.library
    core = design.core()
    macros = {name: component for name, component in design.components.items()
              if library.master(component.master).is_block}
    edge = EDGE_UM * design.units
    if level == "prach_top":
        findings.note(f"the top holds {len(macros)} partitions and no SRAM, so no macro orientation is set")
        return
    boxes = {name: design.box(component) for name, component in macros.items()}
    sides = {name: macro_pin_side(component, library.master(component.master)) for name, component in macros.items()}
    wrong = []

    if level == "prach_slice":
        bank_a = [name for name in macros if re.match(r"u_bank\.g_sram\[[01]\]", name)]
        bank_b = [name for name in macros if re.match(r"u_bank\.g_sram\[[23]\]", name)]
        stores = [name for name in macros if name.startswith("u_store.")]
        if (len(bank_a), len(bank_b), len(stores), len(macros)) != (2, 2, 2, 6):
            raise CheckError(f"expected banks A and B of two SRAMs and two lag-sum SRAMs, found {sorted(macros)}")
        for name in bank_a:
            if boxes[name][0] - core[0] > edge or sides[name] != "east":
                wrong.append(f"bank A {name} at x {um(design, boxes[name][0]):g} um faces {sides[name]}")
        for name in bank_b:
            if core[2] - boxes[name][2] > edge or sides[name] != "west":
                wrong.append(f"bank B {name} ending at x {um(design, boxes[name][2]):g} um faces {sides[name]}")
        for name in stores:
            box = boxes[name]
            column = [other for other in bank_a + bank_b if boxes[other][0] < box[2] and box[0] < boxes[other][2]]
            inward = "east" if box[0] - core[0] < core[2] - box[2] else "west"
            if (abs(core[3] - box[3]) > edge or not column
                    or any(boxes[other][3] > box[1] for other in column) or sides[name] != inward):
                wrong.append(f"lag-sum SRAM {name} is not at the north end of a bank column facing {inward}")
    else:
        columns = []
        for name in sorted(macros, key=lambda name: boxes[name][0]):
            for column in columns:
                if any(boxes[other][0] < boxes[name][2] and boxes[name][0] < boxes[other][2] for other in column):
                    column.append(name)
                    break
            else:
                columns.append([name])
        for column in columns:
            if len(column) > 2:
                wrong.append(f"a stack of {len(column)} SRAMs: {', '.join(column)}")

    # Pins face the logic: free core in front of the pin edge, up to the core edge or the next macro
    room = PIN_ROOM_UM * design.units
    for name, box in boxes.items():
        side = sides[name]
        x0, y0, x1, y1 = box
        front = {"east": (x1, y0, x1 + room, y1), "west": (x0 - room, y0, x0, y1),
                 "north": (x0, y1, x1, y1 + room), "south": (x0, y0 - room, x1, y0)}[side]
        inside = {"east": front[2] <= core[2], "west": front[0] >= core[0],
                  "north": front[3] <= core[3], "south": front[1] >= core[1]}[side]
        blocked = [other for other, other_box in boxes.items() if other != name and overlap(front, other_box)]
        if not inside or blocked:
            wrong.append(f"{name} faces {side} into {'another macro' if blocked else 'the core edge'}")
    findings.result(label, not wrong,
                    f"{len(macros)} macros" + (f"; {'; '.join(wrong[:4])}" if wrong else ", pins facing the logic"))


# ROUTING LAYERS

def layers(design, settings, targets, findings):
    library = design.library
    top = targets["top_layer"]
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if key not in settings:
            raise CheckError(f"the flow sets no {key}")
    lowest, highest = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    findings.result("routing layers", library.layer_index(highest) <= library.layer_index(top),
                    f"the flow routes {lowest} to {highest}, limit {top}")
    # Signal wires and ports above the top layer are sign-off's to find on the routed layout
    supply_layer = targets["supply_layer"]
    if supply_layer is None:
        findings.note("the top's supplies come from its bumps, so it has no supply pins")
        return
    supplies = {pin.name: pin for pin in design.pins.values() if pin.use in ("POWER", "GROUND")}
    wrong = []
    for net in ("VDD", "VSS"):
        pin = supplies.get(net)
        shapes = [layer for port in pin.ports for layer, *_ in port.rects] if pin else []
        if not shapes:
            wrong.append(f"no {net} pin")
        elif set(shapes) != {supply_layer}:
            wrong.append(f"{net} pins on {', '.join(sorted(set(shapes)))}")
    findings.result("supply pins", not wrong, f"VDD and VSS on {supply_layer}" + (f"; {'; '.join(wrong)}" if wrong else ""))


# CHANNELS

def channels(design, targets, findings):
    limit = targets.get("channel_um")
    if limit is None:
        return
    library = design.library
    parts = sorted((design.box(component) for component in design.components.values()
                    if library.master(component.master).is_block), key=lambda box: box[0])
    if not parts:
        raise CheckError("the top has no partitions")
    x0, y0, x1, y1 = design.die
    widths = {"west": parts[0][0] - x0, "east": x1 - parts[-1][2]}
    for index, (left, right) in enumerate(zip(parts, parts[1:])):
        widths[f"between {index} and {index + 1}"] = right[0] - left[2]
    widths["south"] = max(box[1] for box in parts) - y0
    widths["north"] = y1 - min(box[3] for box in parts)
    wide = {name: um(design, width) for name, width in widths.items() if um(design, width) > limit + 0.001}
    findings.result("channels", not wide,
                    f"{len(widths)} channels, widest {max(um(design, width) for width in widths.values()):g} um, "
                    f"limit {limit:g} um" + (f"; {', '.join(f'{name} {width:g} um' for name, width in wide.items())}"
                                             if wide else ""))


# SCAN CHAINS

def scan(design, level, targets, partitions, findings):
    netlist = Netlist(design, partitions)
    expected = targets["chains"]
    found = netlist.scan_inputs()
    findings.result("chain count", found == sorted(expected),
                    f"{len(found)} scan inputs, the interface gives {len(expected)}")
    chains = netlist.chains()
    problems = []
    for index, chain in chains.items():
        if chain.end != index:
            problems.append(f"chain {index} ends on scan_out[{chain.end}]")
        if not chain.flops:
            problems.append(f"chain {index} holds no flop")
        if len(chain.flops) > MAX_CHAIN:
            problems.append(f"chain {index} holds {len(chain.flops)} flops")
        if len(chain.clocks) > 1:
            problems.append(f"chain {index} mixes {', '.join(sorted(chain.clocks))}")
        if chain.flops and chain.flops[-1] in chain.first_stages:
            problems.append(f"chain {index} ends on synchronizer stage {chain.flops[-1]}")
        route = expected.get(index)
        if route and chain.segments != [route]:
            problems.append(f"chain {index} passes {chain.segments or 'no partition'}, not chain {route[1]} of {route[0]}")
        if not route and chain.segments:
            problems.append(f"chain {index} passes {chain.segments}, though it holds the level's own flops")
        if level == "prach_top":
            clock = "hclk" if index == targets["fabric_chain"] else "clk"
            if chain.clocks != {clock}:
                problems.append(f"chain {index} holds {', '.join(sorted(chain.clocks)) or 'no'} flops, not {clock}")

    # Balance among the level's own chains of one clock
    own = {}
    for index, chain in chains.items():
        if expected.get(index) is None and chain.clocks:
            own.setdefault(tuple(sorted(chain.clocks)), []).append(len(chain.flops))
    for clocks, lengths in own.items():
        if len(lengths) > 1 and (max(lengths) - min(lengths)) > BALANCE * max(lengths):
            problems.append(f"{'/'.join(clocks)} chains hold {min(lengths)} to {max(lengths)} flops, over 10% apart")

    # Every flop of this level but the reset synchronizer is on exactly one chain
    placed = {}
    for chain in chains.values():
        for flop in chain.flops:
            placed[flop] = placed.get(flop, 0) + 1
    twice = [flop for flop, count in placed.items() if count > 1]
    missing = [flop for flop in netlist.storage() if flop not in placed and not RESET_SYNC.search(flop)]
    if twice:
        problems.append(f"{len(twice)} flops on two chains, such as {twice[0]}")
    if missing:
        problems.append(f"{len(missing)} flops on no chain, such as {', '.join(missing[:3])}")
    loose = [flop for flop in placed if flop in design.components
             and netlist.net(flop, "SE") not in netlist.scan_enable_nets]
    if loose:
        problems.append(f"{len(loose)} chained flops without scan_en on SE, such as {loose[0]}")

    for clocks, lengths in sorted(own.items()):
        findings.note(f"own {'/'.join(clocks)} chains: {len(lengths)} of {min(lengths)} to {max(lengths)} flops")
    lengths = [len(chain.flops) for chain in chains.values()]
    findings.result("scan chains", not problems and bool(chains),
                    f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops"
                    + (f"; {'; '.join(problems[:5])}" if problems else ""))
    return chains


def partition_chains(specifications, library):
    partitions = {}
    for specification in specifications:
        name, _, path = specification.partition("=")
        design = Design(need_file(path), library)
        partitions[name] = Netlist(design).chains()
    return partitions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--partition", nargs="*", default=[], help="MASTER=DEF of each hardened partition")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    findings = Findings(arguments.level, arguments.report)
    try:
        targets = TARGETS[arguments.level]
        library = read_library(arguments.lef)
        settings = read_settings(*arguments.settings)
        for key in ("CORE_AREA", "MAX_ROUTING_LAYER"):
            if key not in settings:
                raise CheckError(f"the flow sets no {key} in {', '.join(arguments.settings)}")
        design = Design(need_file(arguments.def_file), library)
        if design.name != arguments.level:
            raise CheckError(f"{arguments.def_file} holds design {design.name}, not {arguments.level}")
        findings.note(f"{arguments.def_file}: {len(design.components)} instances, {len(design.pins)} ports")
        partitions = partition_chains(arguments.partition, library)
        utilization(design, settings, findings, targets["utilization_pct"])
        keepouts(design, settings, findings)
        pin_sides(design, arguments.level, targets, findings)
        macro_places(design, arguments.level, findings)
        layers(design, settings, targets, findings)
        channels(design, targets, findings)
        scan(design, arguments.level, targets, partitions, findings)
    except CheckError as error:
        findings.result("input", False, str(error))
    return findings.finish()


if __name__ == "__main__":
    sys.exit(main())

import argparse
import csv
import math
import re
import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from layout_view import CheckError, Library, open_text  # noqa: E402

# SPARE MODULE
SUFFIX = "_ASAP7_75t_R"
KINDS = {
    "inv_0": "INVx1", "inv_1": "INVx1", "buf": "BUFx4",
    "nand2_0": "NAND2x1", "nand2_1": "NAND2x1", "nor2_0": "NOR2x1", "nor2_1": "NOR2x1",
    "and2_0": "AND2x2", "and2_1": "AND2x2", "or2_0": "OR2x2", "or2_1": "OR2x2",
    "nand3": "NAND3x1", "nor3": "NOR3x1", "or3": "OR3x1", "aoi22": "AOI22x1", "oai22": "OAI22x1",
    "xor2": "XOR2x1", "hold": "HB1xp67", "flop": "SDFHx1", "tielo": "TIELOx1", "tiehi": "TIEHIx1",
}
CLOCKS = ("clk", "hclk")
TIES = ("tielo", "tiehi")
SPARE = re.compile(r"^spare_(m\d+)_(clk|hclk)_(" + "|".join(KINDS) + r")$")
SCAN_PINS = {"SI", "SE", "CLK"}


def kind_type(kind):
    """inv_0 and inv_1 are both inverters to a fix, so coverage is kept by type."""
    return kind[:-2] if kind[-2:] in ("_0", "_1") else kind


TYPES = list(dict.fromkeys(kind_type(kind) for kind in KINDS))

# Cells a clock net may pass on its way from the port, and cells a scan chain may pass between flops
CLOCK_BUFFER = re.compile(r"^(BUF|CKBUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_PASS = re.compile(r"^(BUF|HB|INV|AND)")

HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
          "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
SKIPPED = {"PINS", "VIAS", "SPECIALNETS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "FILLS",
           "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES", "EXTENSION"}
PLACEMENTS = ("PLACED", "FIXED", "COVER", "UNPLACED")


# DEF

@dataclass(slots=True)
class Instance:
    master: str
    status: str
    x: int
    y: int
    orient: str


class Layout:
    """Instances and net connections of a DEF, read line by line; routing and other sections are skipped."""

    def __init__(self, path):
        self.path = Path(path)
        self.name = ""
        self.units = 0
        self.instances = {}
        self.nets = {}          # net -> [(instance or "PIN", pin)]
        self.net_of = {}        # (instance, pin) -> net
        self._read()

    def _fail(self, number, text):
        raise CheckError(f"{self.path}:{number}: {text}")

    def _read(self):
        declared = {}
        section = None
        skipped = None
        statement = []
        statement_line = 0
        net = None
        members = None
        routing = False
        ended = False
        with open_text(self.path) as stream:
            for number, line in enumerate(stream, 1):

                # Connections end at the first '+', and the routing after them is skipped to the closing ';'
                if section == "NETS":
                    if routing:
                        if line.rstrip().endswith(";"):
                            routing = False
                        continue
                    words = line.split()
                    if not words:
                        continue
                    if net is None:
                        if words[0] == "END":
                            if words[1:] != ["NETS"]:
                                self._fail(number, f"unparsed line in NETS: {line.strip()[:80]}")
                            section = None
                            continue
                        if words[0] != "-" or len(words) < 2:
                            self._fail(number, f"a net must start with '- name': {line.strip()[:80]}")
                        net, members, index = words[1], [], 2
                    else:
                        index = 0
                    while index < len(words):
                        word = words[index]
                        if word == "(":
                            try:
                                close = words.index(")", index)
                            except ValueError:
                                self._fail(number, f"connection without ')' in net {net}")
                            if close < index + 3:
                                self._fail(number, f"short connection in net {net}")
                            members.append((words[index + 1], words[index + 2]))
                            index = close + 1
                        elif word == "+" or word == ";" or word.endswith(";"):
                            self.nets[net] = members
                            for member in members:
                                self.net_of[member] = net
                            routing = word == "+" and not line.rstrip().endswith(";")
                            net = None
                            break
                        else:
                            self._fail(number, f"unparsed word {word!r} in the connections of net {net}")
                    continue

                # COMPONENTS
                if section == "COMPONENTS":
                    words = line.split()
                    if not words:
                        continue
                    if not statement and words[0] == "END":
                        if words[1:] != ["COMPONENTS"]:
                            self._fail(number, f"unparsed line in COMPONENTS: {line.strip()[:80]}")
                        section = None
                        continue
                    if not statement:
                        statement_line = number
                    statement.extend(words)
                    if statement[-1].endswith(";"):
                        self._component(statement, statement_line)
                        statement = []
                    continue

                # Sections read past
                if skipped:
                    if "END" in line and line.split()[:2] == ["END", skipped]:
                        skipped = None
                    continue

                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if key in ("COMPONENTS", "NETS"):
                    try:
                        declared[key] = int(words[1])
                    except (IndexError, ValueError):
                        self._fail(number, f"unparsed {key} line")
                    section = key
                elif key in SKIPPED:
                    skipped = key
                elif key in HEADER:
                    try:
                        if key == "DESIGN":
                            self.name = words[1]
                        elif key == "UNITS":
                            self.units = int(words[3])
                    except (IndexError, ValueError):
                        self._fail(number, f"unparsed {key} line")
                elif key == "END" and words[1:2] == ["DESIGN"]:
                    ended = True
                    break
                else:
                    self._fail(number, f"unparsed line: {line.strip()[:80]}")

        if not ended:
            raise CheckError(f"{self.path}: no END DESIGN, the file is cut short")
        if section or skipped or statement or net is not None:
            raise CheckError(f"{self.path}: section {section or skipped} has no END")
        if not self.name or self.units <= 0:
            raise CheckError(f"{self.path}: no DESIGN or UNITS line")
        for key, found in (("COMPONENTS", len(self.instances)), ("NETS", len(self.nets))):
            if key not in declared:
                raise CheckError(f"{self.path}: no {key} section")
            if declared[key] != found or not found:
                raise CheckError(f"{self.path}: {key} declares {declared[key]} and {found} were read")
        for net, members in self.nets.items():
            for instance, _ in members:
                if instance not in self.instances and instance not in ("PIN", "*"):
                    raise CheckError(f"{self.path}: net {net} names {instance}, which COMPONENTS lacks")

    def _component(self, words, number):
        if words[-1] == ";":
            words = words[:-1]
        else:
            words = words[:-1] + [words[-1][:-1]]
        if len(words) < 3 or words[0] != "-":
            self._fail(number, f"unparsed component: {' '.join(words[:8])}")
        name, master = words[1], words[2]
        if len(words) > 3 and words[3] != "+":
            self._fail(number, f"unparsed component {name}: {' '.join(words[:8])}")
        status = "UNPLACED"
        x = y = 0
        orient = "N"
        for index in range(3, len(words)):
            if words[index] in PLACEMENTS and words[index - 1] == "+":
                status = words[index]
                if status != "UNPLACED":
                    try:
                        if words[index + 1] != "(" or words[index + 4] != ")":
                            raise ValueError
                        x, y = int(float(words[index + 2])), int(float(words[index + 3]))
                        orient = words[index + 5]
                    except (IndexError, ValueError):
                        self._fail(number, f"unparsed placement of {name}")
                break
        if name in self.instances:
            self._fail(number, f"instance {name} is listed twice")
        self.instances[name] = Instance(master, status, x, y, orient)


# GEOMETRY

def box(layout, instance, macro):
    """Placed bounding box of an instance, um."""
    width, height = macro.width, macro.height
    if instance.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = instance.x / layout.units, instance.y / layout.units
    return x, y, x + width, y + height


def centre(bounds):
    return (bounds[0] + bounds[2]) / 2, (bounds[1] + bounds[3]) / 2


class Points:
    """Logic cell centres binned on a grid, for the largest nearest-target distance over all of them."""

    def __init__(self, points, pitch=5.0):
        bins = {}
        for point in points:
            bins.setdefault((int(point[0] // pitch), int(point[1] // pitch)), []).append(point)
        self.bins = []
        for members in bins.values():
            xs = [point[0] for point in members]
            ys = [point[1] for point in members]
            middle = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            radius = max(math.dist(middle, point[:2]) for point in members)
            self.bins.append((middle, radius, members))

    def farthest(self, targets):
        """(distance, point) of the point farthest from its nearest target."""
        if not targets:
            return math.inf, None

        def nearest(point):
            return min(math.dist(point, target) for target in targets)

        # A bin whose centre lies within d of a target holds no point farther than d plus its radius
        bounds = sorted(((nearest(middle) + radius, members) for middle, radius, members in self.bins),
                        key=lambda entry: entry[0], reverse=True)
        best, where = -1.0, None
        for bound, members in bounds:
            if bound <= best:
                break
            for point in members:
                distance = nearest(point[:2])
                if distance > best:
                    best, where = distance, point
        return best, where


# SURVEY

@dataclass
class Spare:
    name: str
    module: str
    clock: str
    kind: str
    master: str
    bounds: tuple
    fixed: bool
    status: str = "free"


class Findings:
    def __init__(self, level):
        self.level = level
        self.failures = {}   # title -> [detail]

    def fail(self, title, detail=""):
        self.failures.setdefault(title, [])
        if detail:
            self.failures[title].append(detail)


def module_number(module):
    return int(module[1:])


class Survey:
    def __init__(self, layout, library, blocks, used_ok, findings):
        self.layout = layout
        self.library = library
        self.blocks = set(blocks)
        self.used_ok = used_ok
        self.findings = findings
        self.spares = {}
        self.modules = {}       # module -> {kind: [Spare]}
        self.logic = []         # (x, y, name) of logic cell centres
        self.logic_area = 0.0
        self.whole = {}         # module -> centre
        self.clock_ports = {}

    def macro(self, master):
        if master not in self.library.macros:
            raise CheckError(f"master {master} is in no LEF that was read")
        return self.library.macros[master]

    def run(self):
        self.classify()
        if not self.spares:
            return
        self.check_modules()
        self.check_connections()

    # Instances sorted into spares, logic and the rest
    def classify(self):
        missing = {}
        unplaced = []
        stray = []
        for name, instance in self.layout.instances.items():
            if instance.master in self.blocks and instance.master not in self.library.macros:
                continue
            if instance.master not in self.library.macros:
                missing[instance.master] = missing.get(instance.master, 0) + 1
                continue
            macro = self.library.macros[instance.master]
            if instance.status == "UNPLACED":
                unplaced.append(name)
                continue
            if name.startswith("spare_"):
                match = SPARE.match(name)
                if not match:
                    stray.append(name)
                    continue
                module, clock, kind = match.groups()
                spare = Spare(name, module, clock, kind, instance.master, box(self.layout, instance, macro),
                              instance.status == "FIXED")
                self.spares[name] = spare
                self.modules.setdefault(module, {}).setdefault(kind, []).append(spare)
            elif macro.klass == "CORE" and instance.master not in self.blocks:
                bounds = box(self.layout, instance, macro)
                self.logic.append((*centre(bounds), name))
                self.logic_area += macro.width * macro.height
        if missing:
            listed = ", ".join(f"{master} ({count})" for master, count in sorted(missing.items())[:6])
            raise CheckError(f"masters in no LEF and no --block: {listed}")
        if unplaced:
            raise CheckError(f"{len(unplaced)} instances are unplaced, so no distance can be taken "
                             f"(first {unplaced[0]})")
        for name in stray:
            self.findings.fail("stray spare names", name)
        if not self.spares:
            self.findings.fail("no spare cell", f"no instance named spare_<module>_<clock>_<kind> in "
                                                f"{len(self.layout.instances)} instances")
        if not self.logic:
            raise CheckError("the layout holds no logic cell, so coverage can't be taken")

    # Whole modules
    def check_modules(self):
        for module, kinds in sorted(self.modules.items(), key=lambda item: module_number(item[0])):
            whole = True
            lacking = [kind for kind in KINDS if kind not in kinds]
            doubled = [kind for kind, cells in kinds.items() if len(cells) > 1]
            if lacking:
                self.findings.fail("incomplete modules", f"{module} lacks {' '.join(lacking)}")
                whole = False
            if doubled:
                self.findings.fail("incomplete modules", f"{module} has more than one {' '.join(doubled)}")
                whole = False
            clocks = sorted({spare.clock for cells in kinds.values() for spare in cells})
            if len(clocks) > 1:
                self.findings.fail("modules on two clocks", f"{module} names {' and '.join(clocks)}")
                whole = False
            for kind, cells in kinds.items():
                for spare in cells:
                    if spare.master != KINDS[kind] + SUFFIX:
                        self.findings.fail("wrong masters", f"{spare.name} is {spare.master}, "
                                                            f"not {KINDS[kind]}{SUFFIX}")
                        whole = False
                    if not spare.fixed:
                        self.findings.fail("spares not FIXED", spare.name)
                        whole = False
            if whole:
                cells = [spare.bounds for cells in kinds.values() for spare in cells]
                self.whole[module] = centre((min(cell[0] for cell in cells), min(cell[1] for cell in cells),
                                             max(cell[2] for cell in cells), max(cell[3] for cell in cells)))

    # Ties, open outputs, scan and clock pins
    def check_connections(self):
        layout = self.layout
        loads = {}
        for module, kinds in self.modules.items():
            tie_nets = {}
            for tie in TIES:
                for spare in kinds.get(tie, []):
                    outputs = self.macro(spare.master).outputs()
                    net = layout.net_of.get((spare.name, outputs[0].name)) if outputs else None
                    if net in tie_nets:
                        self.findings.fail("shorted ties", f"{tie_nets[net].name} and {spare.name} on {net}")
                    elif net:
                        tie_nets[net] = spare

            for kind, cells in kinds.items():
                if kind in TIES:
                    continue
                for spare in cells:
                    self.check_spare(spare, tie_nets, loads)

            for net, tie in tie_nets.items():
                others = [member for member in layout.nets[net] if member[0] != tie.name]
                foreign = [member for member in others if loads.get(member) is not tie]
                if foreign:
                    tie.status = "used"
                    if not self.used_ok:
                        shown = " ".join(f"{instance}/{pin}" for instance, pin in foreign[:3])
                        self.findings.fail("tie nets reaching other pins",
                                           f"{tie.name} drives {shown}{' and more' if len(foreign) > 3 else ''}")

    def check_spare(self, spare, tie_nets, loads):
        layout = self.layout
        macro = self.macro(spare.master)
        flop = spare.kind == "flop"
        off = []
        for pin in macro.inputs():
            member = (spare.name, pin.name)
            net = layout.net_of.get(member)
            if flop and pin.name in SCAN_PINS:
                self.check_scan_pin(spare, pin.name, net, tie_nets)
                continue
            if net is None or len(layout.nets[net]) < 2:
                self.findings.fail("floating spare inputs", f"{spare.name}/{pin.name}")
            elif net in tie_nets:
                loads[member] = tie_nets[net]
            else:
                off.append(pin.name)

        connected = []
        for pin in macro.outputs():
            net = layout.net_of.get((spare.name, pin.name))
            others = [member for member in layout.nets[net] if member[0] != spare.name] if net else []
            if flop:
                if not others:
                    self.findings.fail("spare flops off the scan chain", f"{spare.name}/{pin.name} is open")
                elif any(not self.scan_load(member) for member in others):
                    connected.append(pin.name)
            elif others:
                connected.append(pin.name)

        if off or connected:
            spare.status = "used"
        if not self.used_ok:
            if off:
                self.findings.fail("spare inputs off their module's ties", f"{spare.name}/{','.join(off)}")
            if connected:
                self.findings.fail("spare outputs connected", f"{spare.name}/{','.join(connected)}")
        elif off and not connected:
            self.findings.fail("spares taken with the output open", f"{spare.name}/{','.join(off)}")

    def scan_load(self, member):
        """A load a scan chain may pass on the base: a scan input, a port, or a buffer or output gate."""
        instance, pin = member
        if instance == "PIN" or pin == "SI":
            return True
        placed = self.layout.instances.get(instance)
        return placed is not None and bool(SCAN_PASS.match(placed.master))

    def check_scan_pin(self, spare, pin, net, tie_nets):
        members = self.layout.nets.get(net, []) if net else []
        if len(members) < 2 or net in tie_nets:
            self.findings.fail("spare flops off the scan chain", f"{spare.name}/{pin} is "
                                                                  f"{'tied' if net in tie_nets else 'open'}")
            return
        if pin == "CLK":
            port = self.clock_port(net)
            if port != spare.clock:
                self.findings.fail("spare flops on the wrong clock", f"{spare.name} is clocked from {port}")

    def clock_port(self, net):
        """The port that drives a clock net through buffers, inverters and clock gates."""
        start = net
        for _ in range(64):
            if net in self.clock_ports:
                break
            driver = None
            port = None
            for instance, pin in self.layout.nets.get(net, []):
                if instance == "PIN":
                    port = pin
                    continue
                master = self.layout.instances[instance].master
                if master in self.library.macros:
                    lef_pin = self.library.macros[master].pins.get(pin.replace("\\", ""))
                    if lef_pin is not None and lef_pin.direction == "OUTPUT":
                        driver = (instance, master)
            if driver is None:
                self.clock_ports[net] = port or f"undriven net {net}"
                break
            instance, master = driver
            if CLOCK_BUFFER.match(master):
                net = self.layout.net_of.get((instance, "A"))
            elif CLOCK_GATE.match(master):
                net = self.layout.net_of.get((instance, "CLK"))
            else:
                self.clock_ports[net] = f"{instance} ({master})"
                break
            if net is None:
                self.clock_ports[start] = f"{instance} with its input open"
                return self.clock_ports[start]
        else:
            raise CheckError(f"clock net {start} passes more than 64 cells")
        self.clock_ports[start] = self.clock_ports[net]
        return self.clock_ports[start]


# REPORT

def write_inventory(path, level, survey):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    order = {kind: index for index, kind in enumerate(KINDS)}
    spares = sorted(survey.spares.values(), key=lambda spare: (module_number(spare.module), order[spare.kind]))
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["level", "instance", "module", "clock", "kind", "master", "x_um", "y_um", "status"])
        for spare in spares:
            x, y = centre(spare.bounds)
            writer.writerow([level, spare.name, spare.module, spare.clock, spare.kind, spare.master,
                             f"{x:.3f}", f"{y:.3f}", spare.status])


def coverage(survey):
    """Rows of (target, count, distance, worst cell) for whole modules and each kind of free spare."""
    points = Points(survey.logic)
    rows = []
    targets = list(survey.whole.values())
    rows.append(("module", len(targets), *points.farthest(targets)))
    for kind in TYPES:
        free = [centre(spare.bounds) for spare in survey.spares.values()
                if kind_type(spare.kind) == kind and spare.status == "free" and spare.fixed
                and spare.master == KINDS[spare.kind] + SUFFIX]
        rows.append((kind, len(free), *points.farthest(free)))
    return rows


def survey_level(arguments, findings, lines):
    """Survey a DEF into lines of the report, and return the summary for a pass."""
    library = Library()
    for path in arguments.lef:
        library.read(path)
    if not library.macros:
        raise CheckError("no MACRO in the LEFs")
    layout = Layout(arguments.def_file)
    findings.level = layout.name
    survey = Survey(layout, library, arguments.block, arguments.used_ok, findings)
    lines.append(f"{arguments.def_file}: {len(layout.instances)} instances, {len(layout.nets)} nets")
    survey.run()
    lines.append(f"{len(survey.logic)} logic cells of {survey.logic_area:.2f} um2")
    if not survey.spares:
        return ""

    if arguments.inventory:
        write_inventory(arguments.inventory, layout.name, survey)
    area = sum(library.macros[spare.master].width * library.macros[spare.master].height
               for spare in survey.spares.values())
    used = sum(spare.status == "used" for spare in survey.spares.values())
    on_clock = {clock: [module for module in survey.whole
                        if next(iter(survey.modules[module].values()))[0].clock == clock] for clock in CLOCKS}
    lines.append(f"{len(survey.modules)} modules ({len(survey.whole)} whole, {len(on_clock['clk'])} on clk, "
                 f"{len(on_clock['hclk'])} on hclk), {len(survey.spares)} spare cells ({used} used), "
                 f"{area:.2f} um2 ({100 * area / (area + survey.logic_area):.2f}% of logic and spare area)")

    # COVERAGE
    rows = coverage(survey)
    lines.append(f"{'nearest':8} {'free':>5} {'max um':>8}  farthest logic cell")
    for target, count, distance, where in rows:
        lines.append(f"{target:8} {count:5d} {distance:8.2f}  {'-' if where is None else where[2]}")
    _, _, module_distance, farthest = rows[0]
    modules = list(survey.whole.values())
    if modules and survey.logic:
        shares = []
        for reach in (15.0, 30.0, 60.0):
            near = sum(min(math.dist(point[:2], target) for target in modules) <= reach for point in survey.logic)
            shares.append(f"{100.0 * near / len(survey.logic):.1f}% within {reach:g} um")
        lines.append("logic cells near a whole module: " + ", ".join(shares))

    # LIMITS
    if len(survey.whole) < arguments.modules_min:
        findings.fail("too few modules", f"{len(survey.whole)} whole, {arguments.modules_min} needed")
    limit = arguments.module_distance_max
    if limit is not None and module_distance > limit:
        place = f" at {farthest[2]}" if farthest else ""
        findings.fail("module coverage", f"{module_distance:.2f} um{place}, limit {limit:g} um")
    for clock in arguments.expect_clock:
        if not on_clock[clock]:
            findings.fail(f"no whole module on {clock}")
    return (f"{len(survey.whole)} modules, {len(survey.spares)} cells ({used} used), "
                         f"a module within {module_distance:.2f} um of every logic cell")


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, and partition LEFs for the top")
    parser.add_argument("--block", nargs="*", default=[], help="masters without a LEF taken as blocks")
    parser.add_argument("--inventory", help="CSV of every spare cell")
    parser.add_argument("--used-ok", action="store_true", help="spares taken by a metal-only fix are allowed")
    parser.add_argument("--modules-min", type=int, default=0)
    parser.add_argument("--module-distance-max", type=float, help="um from any logic cell to a whole module")
    parser.add_argument("--expect-clock", action="append", default=[], choices=CLOCKS,
                        help="a clock that at least one whole module must be on")
    arguments = parser.parse_args(argv)

    findings = Findings(Path(arguments.def_file).name)
    lines = []
    summary = ""
    try:
        summary = survey_level(arguments, findings, lines)
    except CheckError as error:
        findings.fail("can't run", str(error))

    for title, details in findings.failures.items():
        count = f" ({len(details)})" if len(details) > 1 else ""
        lines.append(f"FAIL {title}{count}" + (": " + "; ".join(details[:8]) if details else ""))
        if len(details) > 8:
            lines.append(f"  and {len(details) - 8} more")
    if findings.failures:
        reasons = "; ".join(title + (f" ({details[0]})" if len(details) == 1 else
                                     f" ({len(details)})" if details else "")
                            for title, details in findings.failures.items())
        lines.append(f"SPARES FAIL {findings.level}: {reasons}")
    else:
        lines.append(f"SPARES PASS {findings.level}: {summary}")
    print("\n".join(lines))
    return 1 if findings.failures else 0


if __name__ == "__main__":
    sys.exit(main())

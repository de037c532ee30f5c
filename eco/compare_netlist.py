"""Compare two flat gate-level netlists of one module and hold their differences to a declared ECO.

The changes file is JSON. Names are written as the layout database has them, without the escape
backslash, and a bit of a bus pin as PIN[3]:

    {"added": ["eco_hold_and"],
     "rewired": [{"inst": "u_seq.aligned_reg", "pin": "D", "from": "_01234_", "to": "eco_settled"}],
     "nets_added": ["eco_settled"]}

The optional lists "removed" (instances), "remastered" ({"inst", "from", "to"} with masters) and
"nets_removed" declare the rarer changes. A null "from" or "to" is an unconnected pin. "nets_routed", the
nets whose wires the ECO rebuilt, is read for the record and judged by nothing here.
"""
import argparse
import fnmatch
import gzip
import json
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILL|DECAP)", re.IGNORECASE)
LISTED_ON_SCREEN = 20

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")
CHANGE_KEYS = {"added", "removed", "remastered", "rewired", "nets_added", "nets_removed", "nets_routed"}


class NetlistError(Exception):
    pass


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)       # bit -> direction
    instances: dict = field(default_factory=dict)   # name -> master
    pins: dict = field(default_factory=dict)        # name -> {pin: net or None}
    assigns: set = field(default_factory=set)       # (left bit, right bit)
    nets: set = field(default_factory=set)


# VERILOG READER

def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: unexpected text {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind == "escaped":
            tokens.append(("name", match.group()[1:], position))
        elif kind not in ("space", "comment"):
            tokens.append((kind, match.group(), position))
        position = match.end()
    return tokens


def constant_bits(text):
    """Bits of a sized or unsized constant, most significant first, as 1'b0 and 1'b1 (1'bx, 1'bz)."""
    width, value = text.replace(" ", "").lower().split("'")
    value = value.lstrip("s")
    base, digits = value[0], value[1:].replace("_", "")
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = "".join(digit * size if digit in "xz?" else format(int(digit, 16), f"0{size}b") for digit in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "x" if bits[0] in "xz?" else "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Reader:
    def __init__(self, text, path):
        self.path = path
        self.text = text
        self.tokens = tokenize(text, path)
        self.index = 0

    def fail(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, position) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.index]

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            wanted = repr(value) if value is not None else f"a {kind}"
            self.fail(f"expected {wanted}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def at(self, value):
        return self.index < len(self.tokens) and self.tokens[self.index][1] == value

    def modules(self):
        modules = {}
        while self.index < len(self.tokens):
            self.take("module")
            module = self.module()
            if module.name in modules:
                self.fail(f"module {module.name} defined twice")
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take(kind="name"))
        widths = {}
        declared = {}
        connections = {}
        assigns = []
        port_names = []
        if self.at("("):
            self.take("(")
            while not self.at(")"):
                port_names.append(self.take(kind="name"))
                if not self.at(")"):
                    self.take(",")
            self.take(")")
        self.take(";")

        while not self.at("endmodule"):
            keyword = self.peek()[1]
            if keyword in DIRECTIONS or keyword == "wire":
                self.declaration(widths, declared)
            elif keyword == "assign":
                self.take("assign")
                left = self.expression()
                self.take("=")
                assigns.append((left, self.expression()))
                self.take(";")
            elif self.peek()[0] == "name":
                self.instance(module, connections)
            else:
                self.fail(f"unexpected {keyword!r}")
        self.take("endmodule")

        # Resolve names once every declaration is known
        for name in port_names:
            if name not in declared:
                self.fail(f"port {name} of {module.name} has no direction")
            for bit in self.bits(("id", name, None), widths):
                module.ports[bit] = declared[name]
        for name in widths:
            module.nets.update(self.bits(("id", name, None), widths))
        for instance, pins in connections.items():
            resolved = {}
            for pin, expression in pins.items():
                bits = self.bits(expression, widths) if expression is not None else [None]
                if len(bits) == 1 and (expression is None or not self.is_vector(expression, widths)):
                    resolved[pin] = bits[0]
                    continue
                for offset, bit in enumerate(bits):
                    resolved[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            module.pins[instance] = resolved
            module.nets.update(bit for bit in resolved.values() if bit and not bit.startswith("1'b"))
        for left, right in assigns:
            left_bits, right_bits = self.bits(left, widths), self.bits(right, widths)
            if len(left_bits) != len(right_bits):
                self.fail(f"assign of {len(right_bits)} bits to {len(left_bits)} in {module.name}")
            module.assigns.update(zip(left_bits, right_bits))
            module.nets.update(bit for bit in left_bits + right_bits if not bit.startswith("1'b"))
        return module

    def declaration(self, widths, declared):
        keyword = self.take()
        if keyword != "wire" and self.at("wire"):
            self.take("wire")
        width = None
        if self.at("["):
            self.take("[")
            most = int(self.take(kind="number"))
            self.take(":")
            least = int(self.take(kind="number"))
            self.take("]")
            width = (most, least)
        while True:
            name = self.take(kind="name")
            if name in widths and widths[name] != width:
                self.fail(f"{name} declared with two widths")
            widths[name] = width
            if keyword != "wire":
                declared[name] = keyword
            if self.at(";"):
                break
            self.take(",")
        self.take(";")

    def instance(self, module, connections):
        master = self.take(kind="name")
        if self.at("#"):
            self.fail(f"parameters on {master} are not part of a gate-level netlist")
        name = self.take(kind="name")
        if name in module.instances:
            self.fail(f"instance {name} appears twice")
        pins = {}
        self.take("(")
        while not self.at(")"):
            if not self.at("."):
                self.fail(f"instance {name} has a connection by position, not by name")
            self.take(".")
            pin = self.take(kind="name")
            if pin in pins:
                self.fail(f"pin {pin} of {name} connected twice")
            self.take("(")
            pins[pin] = None if self.at(")") else self.expression()
            self.take(")")
            if not self.at(")"):
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = master
        connections[name] = pins

    def expression(self):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            parts = [self.expression()]
            while self.at(","):
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("cat", parts)
        if kind == "constant":
            self.take()
            return ("const", constant_bits(value))
        if kind == "number":
            self.fail(f"unsized number {value} in a connection")
        name = self.take(kind="name")
        select = None
        if self.at("["):
            self.take("[")
            select = int(self.take(kind="number"))
            if self.at(":"):
                self.take(":")
                select = (select, int(self.take(kind="number")))
            self.take("]")
        return ("id", name, select)

    @staticmethod
    def is_vector(expression, widths):
        if expression[0] == "cat":
            return True
        if expression[0] == "const":
            return len(expression[1]) > 1
        _, name, select = expression
        return isinstance(select, tuple) or (select is None and widths.get(name) is not None)

    def bits(self, expression, widths):
        kind = expression[0]
        if kind == "cat":
            return [bit for part in expression[1] for bit in self.bits(part, widths)]
        if kind == "const":
            return list(expression[1])
        _, name, select = expression
        if isinstance(select, int):
            return [f"{name}[{select}]"]
        span = select if select is not None else widths.get(name)
        if span is None:
            return [name]
        most, least = span
        step = -1 if most >= least else 1
        return [f"{name}[{index}]" for index in range(most, least + step, step)]


def read_netlist(path, top):
    path = Path(path)
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt") as stream:
                text = stream.read()
        else:
            text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"cannot read {path}: {error}") from None
    if not text.strip():
        raise NetlistError(f"{path} is empty")
    modules = Reader(text, path).modules()
    if top not in modules:
        raise NetlistError(f"{path} has no module {top}")
    module = modules[top]
    if not module.instances:
        raise NetlistError(f"{path}: module {top} has no instances")
    return module


# DECLARED CHANGES

def read_changes(path):
    try:
        changes = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise NetlistError(f"cannot read changes {path}: {error}") from None
    if not isinstance(changes, dict):
        raise NetlistError(f"{path}: expected an object")
    unknown = set(changes) - CHANGE_KEYS
    if unknown:
        raise NetlistError(f"{path}: unknown keys {', '.join(sorted(unknown))}")
    for key in ("added", "removed", "nets_added", "nets_removed"):
        names = changes.setdefault(key, [])
        if not isinstance(names, list) or not all(isinstance(name, str) and name for name in names):
            raise NetlistError(f"{path}: {key} must be a list of names")
        if len(set(names)) != len(names):
            raise NetlistError(f"{path}: {key} names an item twice")
    for key, fields in (("rewired", ("inst", "pin", "from", "to")), ("remastered", ("inst", "from", "to"))):
        entries = changes.setdefault(key, [])
        if not isinstance(entries, list):
            raise NetlistError(f"{path}: {key} must be a list")
        for entry in entries:
            if not isinstance(entry, dict) or set(entry) != set(fields):
                raise NetlistError(f"{path}: each {key} entry has exactly {', '.join(fields)}: {entry}")
            for name in fields:
                nullable = key == "rewired" and name in ("from", "to")
                if not (isinstance(entry[name], str) and entry[name]) and not (nullable and entry[name] is None):
                    raise NetlistError(f"{path}: {key} entry {entry} has a bad {name}")
        keys = [tuple(entry[name] for name in fields[:-2]) for entry in entries]
        if len(set(keys)) != len(keys):
            raise NetlistError(f"{path}: {key} declares one {'pin' if key == 'rewired' else 'instance'} twice")
    return changes


def merge_changes(lists, paths):
    """One change list from several made one after another: a cell remastered twice goes from the first
    master to the last, a cell added and then remastered counts as added, and any other item declared
    twice is refused."""
    merged = {key: [] for key in ("added", "removed", "nets_added", "nets_removed", "rewired", "remastered",
                                  "nets_routed")}
    for changes, path in zip(lists, paths):
        for key in ("added", "removed", "nets_added", "nets_removed", "nets_routed"):
            for name in changes.get(key, []):
                if name in merged[key] and key != "nets_routed":
                    raise NetlistError(f"{path}: {key} {name} is declared in an earlier change list too")
                if name not in merged[key]:
                    merged[key].append(name)
        for entry in changes["rewired"]:
            if any((old["inst"], old["pin"]) == (entry["inst"], entry["pin"]) for old in merged["rewired"]):
                raise NetlistError(f"{path}: pin {entry['inst']}/{entry['pin']} is rewired in an earlier list too")
            merged["rewired"].append(dict(entry))
        for entry in changes["remastered"]:
            if entry["inst"] in merged["added"]:
                # a cell that an earlier list adds is declared as added, whatever its master
                continue
            earlier = [old for old in merged["remastered"] if old["inst"] == entry["inst"]]
            if earlier and earlier[0]["to"] != entry["from"]:
                raise NetlistError(f"{path}: {entry['inst']} goes from {entry['from']}, but an earlier list "
                                   f"left it {earlier[0]['to']}")
            if earlier:
                earlier[0]["to"] = entry["to"]
            else:
                merged["remastered"].append(dict(entry))
    merged["remastered"] = [entry for entry in merged["remastered"] if entry["from"] != entry["to"]]
    return merged


# COMPARISON

@dataclass
class Result:
    found: dict = field(default_factory=dict)       # class -> [(text, declared)]
    missing: list = field(default_factory=list)
    physical: list = field(default_factory=list)    # (text, allowed)


CLASSES = ("instances added", "instances removed", "masters changed", "pins rewired", "nets added",
           "nets removed", "nets renamed", "ports", "assigns")


def net_text(net):
    return net if net is not None else "(unconnected)"


def connections_by_net(module, skip_instances, skip_pins):
    nets = {}
    for instance, pins in module.pins.items():
        if instance in skip_instances:
            continue
        for pin, net in pins.items():
            if net is not None and (instance, pin) not in skip_pins:
                nets.setdefault(net, set()).add((instance, pin))
    for port in module.ports:
        nets.setdefault(port, set()).add(("", port))
    return nets


def find_renames(before, after, removed_nets, added_nets, skip_instances, skip_pins):
    """Vanished nets whose pins, apart from declared rewires, all sit on one new net: old -> (new, pin count)."""
    before_pins = connections_by_net(before, skip_instances, skip_pins)
    after_pins = connections_by_net(after, skip_instances, skip_pins)
    candidates = {}
    for net in added_nets:
        key = frozenset(after_pins.get(net, ()))
        if key:
            candidates.setdefault(key, []).append(net)
    sources = {}
    for net in sorted(removed_nets):
        matches = candidates.get(frozenset(before_pins.get(net, ())), [])
        if len(matches) == 1:
            sources.setdefault(matches[0], []).append(net)
    return {olds[0]: (new, len(before_pins[olds[0]])) for new, olds in sources.items() if len(olds) == 1}


def compare(before, after, changes, allow_physical):
    result = Result(found={name: [] for name in CLASSES})
    found = result.found

    def is_physical(*masters):
        return any(PHYSICAL_MASTER.match(master) for master in masters if master)

    def allowed(*masters):
        return all(any(fnmatch.fnmatchcase(master, pattern) for pattern in allow_physical)
                   for master in masters if master)

    def physical(text, *masters):
        result.physical.append((text, allowed(*masters)))

    # Instances
    added = sorted(set(after.instances) - set(before.instances))
    removed = sorted(set(before.instances) - set(after.instances))
    declared_added = set(changes["added"])
    declared_removed = set(changes["removed"])
    for name in added:
        master = after.instances[name]
        if name not in declared_added and is_physical(master):
            physical(f"added {name} ({master})", master)
        else:
            found["instances added"].append((f"{name} ({master})", name in declared_added))
    for name in removed:
        master = before.instances[name]
        if name not in declared_removed and is_physical(master):
            physical(f"removed {name} ({master})", master)
        else:
            found["instances removed"].append((f"{name} ({master})", name in declared_removed))
    for name in sorted(declared_added - set(added)):
        where = "is in both netlists" if name in before.instances else "is not in the after netlist"
        result.missing.append(f"added instance {name} {where}")
    for name in sorted(declared_removed - set(removed)):
        where = "is in both netlists" if name in after.instances else "is not in the before netlist"
        result.missing.append(f"removed instance {name} {where}")

    # Masters
    declared_masters = {entry["inst"]: (entry["from"], entry["to"]) for entry in changes["remastered"]}
    common = sorted(set(before.instances) & set(after.instances))
    changed_masters = {}
    for name in common:
        old, new = before.instances[name], after.instances[name]
        if old == new:
            continue
        changed_masters[name] = (old, new)
        if name not in declared_masters and is_physical(old, new):
            physical(f"{name} changed from {old} to {new}", old, new)
        else:
            found["masters changed"].append((f"{name} {old} -> {new}", declared_masters.get(name) == (old, new)))
    for name, (old, new) in sorted(declared_masters.items()):
        if changed_masters.get(name) != (old, new):
            actual = " -> ".join(changed_masters[name]) if name in changed_masters else "unchanged or absent"
            result.missing.append(f"master of {name} {old} -> {new}: {actual}")

    # Nets, with renames
    declared_rewires = {(entry["inst"], entry["pin"]): (entry["from"], entry["to"]) for entry in changes["rewired"]}
    new_nets = after.nets - before.nets
    old_nets = before.nets - after.nets
    renames = find_renames(before, after, old_nets, new_nets, set(added) | set(removed), set(declared_rewires))
    declared_new = set(changes["nets_added"])
    declared_gone = set(changes["nets_removed"])
    for old, (new, count) in sorted(renames.items()):
        found["nets renamed"].append((f"{old} -> {new} ({count} pins)", new in declared_new))
    renames = {old: new for old, (new, _) in renames.items()}
    for net in sorted(new_nets - set(renames.values())):
        found["nets added"].append((net, net in declared_new))
    for net in sorted(old_nets - set(renames)):
        found["nets removed"].append((net, net in declared_gone))
    for net in sorted(declared_new - new_nets):
        where = "is in both netlists" if net in before.nets else "is not in the after netlist"
        result.missing.append(f"added net {net} {where}")
    for net in sorted(declared_gone - old_nets):
        where = "is in both netlists" if net in after.nets else "is not in the before netlist"
        result.missing.append(f"removed net {net} {where}")

    # Pins
    seen_rewires = {}
    for name in common:
        old_pins, new_pins = before.pins[name], after.pins[name]
        for pin in sorted(set(old_pins) | set(new_pins)):
            old, new = old_pins.get(pin), new_pins.get(pin)
            if old == new:
                continue
            seen_rewires[(name, pin)] = (old, new)
            text = f"{name}/{pin} {net_text(old)} -> {net_text(new)}"
            if (name, pin) in declared_rewires:
                found["pins rewired"].append((text, declared_rewires[(name, pin)] == (old, new)))
            elif old is not None and renames.get(old) == new:
                continue
            elif is_physical(before.instances[name], after.instances[name]):
                physical(text, before.instances[name], after.instances[name])
            else:
                found["pins rewired"].append((text, False))
    for (name, pin), (old, new) in sorted(declared_rewires.items(), key=lambda item: item[0]):
        if seen_rewires.get((name, pin)) == (old, new):
            continue
        if name not in before.instances or name not in after.instances:
            actual = "the instance is not in both netlists"
        elif (name, pin) in seen_rewires:
            actual = "the pin moved " + " -> ".join(net_text(net) for net in seen_rewires[(name, pin)])
        else:
            actual = f"the pin stays on {net_text(before.pins[name].get(pin))}"
        result.missing.append(f"rewire {name}/{pin} {net_text(old)} -> {net_text(new)}: {actual}")

    # Ports and assigns
    for port in sorted(set(before.ports) | set(after.ports)):
        if before.ports.get(port) != after.ports.get(port):
            change = f"{before.ports.get(port, 'absent')} -> {after.ports.get(port, 'absent')}"
            found["ports"].append((f"{port} {change}", False))
    for left, right in sorted(before.assigns ^ after.assigns):
        side = "removed" if (left, right) in before.assigns else "added"
        found["assigns"].append((f"{side} assign {left} = {right}", False))
    return result


# REPORT

def report_lines(before_path, after_path, top, before, after, result, limit=None):
    lines = [f"NETLIST COMPARE {top}"]
    for label, path, module in (("before", before_path, before), ("after", after_path, after)):
        lines.append(f"{label:7s}{path}: {len(module.instances)} instances, {len(module.nets)} nets")
    lines.append("")
    # A difference is accepted when it is declared, or for a physical cell when its master is allowed
    lines.append(f"{'difference':20s} {'found':>7s} {'accepted':>9s} {'failing':>8s}")
    for name, items in list(result.found.items()) + [("physical cells", result.physical)]:
        accepted = sum(1 for _, ok in items if ok)
        lines.append(f"{name:20s} {len(items):7d} {accepted:9d} {len(items) - accepted:8d}")
    lines.append(f"{'declared, not found':20s} {len(result.missing):7d} {0:9d} {len(result.missing):8d}")

    def listed(heading, texts):
        if not texts:
            return
        lines.append("")
        lines.append(heading)
        shown = texts if limit is None else texts[:limit]
        lines.extend(f"  {text}" for text in shown)
        if len(texts) > len(shown):
            lines.append(f"  ... {len(texts) - len(shown)} more in the report file")

    for name, items in result.found.items():
        listed(f"{name}, undeclared:", [text for text, ok in items if not ok])
        listed(f"{name}, declared:", [text for text, ok in items if ok])
    listed("physical cells, not allowed:", [text for text, ok in result.physical if not ok])
    listed("physical cells, allowed:", [text for text, ok in result.physical if ok])
    listed("declared, not found:", result.missing)
    return lines


def failures(result):
    undeclared = sum(1 for items in result.found.values() for _, ok in items if not ok)
    physical = sum(1 for _, ok in result.physical if not ok)
    reasons = []
    if undeclared:
        reasons.append(f"{undeclared} undeclared differences")
    if physical:
        reasons.append(f"{physical} physical-cell differences not allowed")
    if result.missing:
        reasons.append(f"{len(result.missing)} declared changes not found")
    return reasons


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="netlist before the ECO")
    parser.add_argument("--after", required=True, help="netlist after the ECO")
    parser.add_argument("--top", required=True, help="module to compare")
    parser.add_argument("--changes", required=True, nargs="+",
                        help="the declared ECO, JSON; several files (a fix, then the rounds after it) are merged")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--allow-physical", action="append", default=[], metavar="PATTERN",
                        help="glob of physical-only masters (fill, tap, decap) whose differences are allowed")
    options = parser.parse_args(arguments)

    try:
        changes = merge_changes([read_changes(path) for path in options.changes], options.changes)
        before = read_netlist(options.before, options.top)
        after = read_netlist(options.after, options.top)
    except NetlistError as error:
        message = f"NETLIST COMPARE FAIL: {error}"
        Path(options.out).write_text(message + "\n")
        print(message)
        return 1

    result = compare(before, after, changes, options.allow_physical)
    reasons = failures(result)
    verdict = f"NETLIST COMPARE FAIL: {', '.join(reasons)}" if reasons else "NETLIST COMPARE PASS"
    lines = report_lines(options.before, options.after, options.top, before, after, result)
    Path(options.out).write_text("\n".join(lines + ["", verdict]) + "\n")
    screen = report_lines(options.before, options.after, options.top, before, after, result, LISTED_ON_SCREEN)
    print("\n".join(screen + ["", verdict]))
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())

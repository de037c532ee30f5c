"""Takes unused spare flops off a copy of a flat netlist for the functional equivalence check.

    python3 checks/bypass_spare_flops.py NETLIST OUTPUT --top MODULE

A spare flop (spare_MODULE_CLOCK_flop) has its D on its module's tie and sits on a scan chain, so in
functional mode, with scan_en held low, nothing reads it: its output reaches only the scan-in pins of the
next flops, through buffers or inverters at most. The equivalence check compares the functional design
with the RTL, which has no such register, and cannot pair it. On the copy, each such flop is taken out and
the cells that read its output read its own scan-in net instead, so that the chain skips it; scan-in is
not read in functional mode, so the functional design is unchanged.

A spare flop whose output reaches anything else (a data pin, a gate, a port) serves logic, as after a fix
that took it: it stays, and the equivalence check then has to pair it with a register of the RTL. The
script lists every spare flop with what it did, and fails on an input that it cannot read.
"""
import argparse
import re
import sys
from pathlib import Path

SPARE_FLOP = re.compile(r"^spare_m\d+_(clk|hclk)_flop$")
SCAN_FLOP = re.compile(r"^SDF")
# Cells that a chain may pass between two flops, with their input and output pins
PASS_CELL = re.compile(r"^(BUF|HB|INV)")
PASS_PINS = ("A", "Y")

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^[ \t]*({NAME})[ \t]+({NAME})[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
START = re.compile(rf"^[ \t]*({NAME})[ \t]+({NAME})[ \t]*\(", re.M)
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign", "reg", "endmodule")
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\(\s*([^()]*?)\s*\)")


class NetlistError(Exception):
    pass


def plain(name):
    """The name without its escape, as the layout database writes it."""
    return name[1:] if name.startswith("\\") else name


def read_module(text, top):
    header = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not header:
        raise NetlistError(f"no module {top}")
    end = text.find("\nendmodule", header.end())
    if end < 0:
        raise NetlistError(f"module {top} has no endmodule")
    body_start = text.find(";", header.end()) + 1
    # the body ends after the newline in front of endmodule, so that the last instance's line is whole
    return body_start, end + 1


def read_instances(text, start, end):
    """Every instance of the module's body, with its text span; ports and wires are skipped."""
    instances = []
    for match in INSTANCE.finditer(text, start, end):
        master, name, connections = match.group(1), match.group(2), match.group(3)
        if master in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections)}
        instances.append({"master": master, "name": plain(name.strip()), "pins": pins,
                          "span": match.span(), "text": match.group(0)})
    if not instances:
        raise NetlistError("the module has no instances")
    starts = [match for match in START.finditer(text, start, end) if match.group(1) not in KEYWORDS]
    if len(starts) != len(instances):
        raise NetlistError(f"read {len(instances)} of {len(starts)} instances")
    return instances


def port_nets(text, start, end):
    """Nets that are output ports or that an assign reads or writes."""
    nets = set()
    for line in text[start:end].splitlines():
        words = line.strip().rstrip(";").split()
        if not words:
            continue
        if words[0] in ("output", "inout"):
            nets.add(words[-1])
        elif words[0] == "assign":
            nets.update(word for word in re.split(r"[\s=;]+", line.strip()) if word and word != "assign")
    return nets


def readers_of(instances):
    readers = {}
    for instance in instances:
        for pin, net in instance["pins"].items():
            if net:
                readers.setdefault(net, []).append((instance, pin))
    return readers


def scan_only(net, readers, ports, driver_pins, seen=None):
    """Empty if every load of the net, through pass cells, is a scan flop's SI; else the first other load."""
    seen = seen if seen is not None else set()
    if net in seen:
        return None
    seen.add(net)
    if net in ports:
        return f"port {net}"
    for instance, pin in readers.get(net, []):
        if (instance["name"], pin) in driver_pins:
            continue
        master = instance["master"]
        if pin == "SI" and SCAN_FLOP.match(master):
            continue
        if PASS_CELL.match(master) and pin == PASS_PINS[0] and PASS_PINS[1] in instance["pins"]:
            driver_pins.add((instance["name"], PASS_PINS[1]))
            other = scan_only(instance["pins"][PASS_PINS[1]], readers, ports, driver_pins, seen)
            if other:
                return other
            continue
        return f"{instance['name']}/{pin} ({master})"
    return None


def bypass(text, top):
    start, end = read_module(text, top)
    instances = read_instances(text, start, end)
    ports = port_nets(text, start, end)
    readers = readers_of(instances)
    spares = [instance for instance in instances if SPARE_FLOP.match(instance["name"])]
    report = []
    substitutions = {}
    removed = set()
    for flop in spares:
        pins = flop["pins"]
        missing = [pin for pin in ("QN", "SI") if not pins.get(pin)]
        if missing:
            report.append(f"kept {flop['name']}: pin {', '.join(missing)} not connected")
            continue
        out, scan_in = pins["QN"], pins["SI"]
        load = scan_only(out, readers, ports, {(flop["name"], "QN")})
        if load:
            report.append(f"kept {flop['name']}: its output reaches {load}")
            continue
        substitutions[out] = scan_in
        removed.add(flop["name"])
        report.append(f"bypassed {flop['name']}: readers of {out} read {scan_in}")

    def resolve(net):
        seen = set()
        while net in substitutions:
            if net in seen:
                raise NetlistError(f"spare flops form a loop at {net}")
            seen.add(net)
            net = substitutions[net]
        return net

    # Two bypassed flops in a row resolve to the first one's scan-in; edits go from the end of the text,
    # so that earlier spans stay valid
    edits = []
    for instance in instances:
        if instance["name"] in removed:
            edits.append((instance["span"], ""))
            continue
        changed = instance["text"]
        for pin, net in instance["pins"].items():
            if net in substitutions:
                target = resolve(net)
                # An escaped name ends at white space
                written = f".{pin}({target} )" if target.startswith("\\") else f".{pin}({target})"
                changed = re.sub(rf"\.{pin}\(\s*{re.escape(net)}\s*\)", lambda _: written, changed)
        if changed != instance["text"]:
            edits.append((instance["span"], changed))
    for (left, right), new_text in sorted(edits, reverse=True):
        text = text[:left] + new_text + text[right:]
    return text, spares, report


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    args = parser.parse_args(argv)

    source = Path(args.netlist)
    if not source.is_file() or source.stat().st_size == 0:
        print(f"SPARE FLOPS FAIL: missing input: {source}")
        return 1
    try:
        text, spares, report = bypass(source.read_text(), args.top)
    except NetlistError as error:
        print(f"SPARE FLOPS FAIL: {source}: {error}")
        return 1
    Path(args.output).write_text(text)
    for line in report:
        print(line)
    bypassed = sum(line.startswith("bypassed") for line in report)
    print(f"SPARE FLOPS: {bypassed} of {len(spares)} bypassed on the copy, {len(spares) - bypassed} kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())

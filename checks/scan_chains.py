import re
from dataclasses import dataclass, field

from layout_view import CheckError

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
FIRST_STAGE = re.compile(r"(^|\.)first_stage\b")
RESET_SYNC = re.compile(r"(^|\.)u_reset_sync\.")

# A chain may pass this many buffers, inverters and output gates between two scan cells, hold buffers included
PASS_DEPTH = 64


@dataclass
class Chain:
    index: int
    flops: list = field(default_factory=list)    # names, flat (partition instance prefixed)
    clocks: set = field(default_factory=set)     # clock ports
    inversions: int = 0
    first_stages: set = field(default_factory=set)
    segments: list = field(default_factory=list)  # (partition instance, its chain index)
    end: int = -1                                 # index of the scan output reached

    @property
    def inverting(self):
        return self.inversions % 2 == 1


class Netlist:
    """Drivers, loads and cell kinds of a DEF's nets."""

    def __init__(self, design, partitions=None):
        self.design = design
        self.library = design.library
        self.partitions = partitions or {}   # master name -> {chain index: Chain} of that partition
        self.drivers = {}
        self.loads = {}
        for net, members in design.nets.items():
            for instance, pin in members:
                if instance == "PIN":
                    port = design.pins.get(pin)
                    if port is None:
                        raise CheckError(f"net {net} names port {pin}, which PINS lacks")
                    if port.direction == "INPUT":
                        self.drivers.setdefault(net, []).append((instance, pin))
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))
                    continue
                component = design.components.get(instance)
                if component is None:
                    raise CheckError(f"net {net} names instance {instance}, which COMPONENTS lacks")
                master = self.library.master(component.master)
                lef_pin = master.pins.get(pin)
                if lef_pin is None:
                    raise CheckError(f"net {net} names pin {pin} of {instance}, which {master.name} lacks")
                if lef_pin.direction == "OUTPUT":
                    self.drivers.setdefault(net, []).append((instance, pin))
                elif lef_pin.direction == "INPUT":
                    self.loads.setdefault(net, []).append((instance, pin))
        self._clock_roots = {}
        self.scan_enable_nets = self._scan_enable_nets()

    def master(self, instance):
        return self.library.master(self.design.components[instance].master)

    def net(self, instance, pin):
        return self.design.connection.get((instance, pin))

    def kind(self, instance):
        master = self.master(instance)
        pins = master.pins
        if master.name in self.partitions:
            return "partition"
        if "SI" in pins and "SE" in pins and "CLK" in pins:
            return "scan"
        if "CLK" in pins and "GCLK" not in pins and ("Q" in pins or "QN" in pins):
            return "storage"
        if CLOCK_GATE.match(master.name):
            return "clock_gate"
        if BUFFER.match(master.name) and len(master.inputs()) == 1:
            return "buffer"
        if INVERTER.match(master.name) and len(master.inputs()) == 1:
            return "inverter"
        return "logic"

    def output_net(self, instance):
        outputs = self.master(instance).outputs()
        if len(outputs) != 1:
            return None
        return self.net(instance, outputs[0].name)

    def _scan_enable_nets(self):
        start = self.design.pins.get("scan_en")
        if start is None:
            raise CheckError("the design has no scan_en port")
        found = set()
        pending = [(start.net, 0)]
        while pending:
            net, parity = pending.pop()
            if parity == 0:
                found.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance == "PIN":
                    continue
                kind = self.kind(instance)
                if kind in ("buffer", "inverter"):
                    output = self.output_net(instance)
                    if output and (output not in found or kind == "inverter"):
                        if parity + (kind == "inverter") < 4:
                            pending.append((output, (parity + (kind == "inverter")) % 2))
        return found

    # CLOCKS

    def clock_root(self, net, depth=0):
        """The clock port that reaches a net through buffers, inverters and clock gates."""
        if net in self._clock_roots:
            return self._clock_roots[net]
        if depth > 64:
            raise CheckError(f"clock net {net} is deeper than 64 cells")
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            raise CheckError(f"clock net {net} has {len(drivers)} drivers")
        instance, pin = drivers[0]
        if instance == "PIN":
            root = pin
        else:
            kind = self.kind(instance)
            if kind in ("buffer", "inverter"):
                root = self.clock_root(self.net(instance, self.master(instance).inputs()[0].name), depth + 1)
            elif kind == "clock_gate":
                root = self.clock_root(self.net(instance, "CLK"), depth + 1)
            else:
                raise CheckError(f"clock net {net} is driven by {instance} ({self.master(instance).name}), "
                                 "which is no buffer, inverter or clock gate")
        self._clock_roots[net] = root
        return root

    def flop_clock(self, instance):
        net = self.net(instance, "CLK")
        if net is None:
            raise CheckError(f"flop {instance} has no clock")
        return self.clock_root(net)

    def data_source(self, instance):
        """The flop that drives a flop's D through buffers and inverters alone, if any."""
        net = self.net(instance, "D")
        for _ in range(PASS_DEPTH):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1 or drivers[0][0] == "PIN":
                return None
            source = drivers[0][0]
            kind = self.kind(source)
            if kind in ("scan", "storage"):
                return source
            if kind not in ("buffer", "inverter"):
                return None
            net = self.net(source, self.master(source).inputs()[0].name)
        return None

    def first_stage(self, instance):
        """A synchronizer's first stage, by its name or by a source flop on another clock."""
        if FIRST_STAGE.search(instance):
            return True
        source = self.data_source(instance)
        return source is not None and self.flop_clock(source) != self.flop_clock(instance)

    # CHAINS

    def _chain_sinks(self, net):
        """Scan inputs, partition scan inputs and scan output ports that a net reaches through buffers,
        inverters and output gates that scan_en opens, with the inversions on the way."""
        sinks = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            current, inversions, depth = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance == "PIN":
                    match = SCAN_OUT.match(pin)
                    if match:
                        sinks.append(("port", int(match.group(1)), None, inversions))
                    continue
                kind = self.kind(instance)
                if kind == "scan" and pin == "SI":
                    sinks.append(("flop", instance, None, inversions))
                elif kind == "partition":
                    match = SCAN_IN.match(pin)
                    if match:
                        sinks.append(("partition", instance, int(match.group(1)), inversions))
                elif depth < PASS_DEPTH and kind in ("buffer", "inverter"):
                    output = self.output_net(instance)
                    if output:
                        pending.append((output, inversions + (kind == "inverter"), depth + 1))
                elif depth < PASS_DEPTH and kind == "logic" and self._output_gate(instance, pin):
                    output = self.output_net(instance)
                    if output:
                        pending.append((output, inversions, depth + 1))
        return sinks

    def _output_gate(self, instance, pin):
        """An AND gate whose other input is scan_en: it passes the chain in shift mode."""
        master = self.master(instance)
        if not master.name.startswith("AND2"):
            return False
        others = [other.name for other in master.inputs() if other.name != pin]
        return len(others) == 1 and self.net(instance, others[0]) in self.scan_enable_nets

    def trace(self, index):
        port = self.design.pins.get(f"scan_in[{index}]")
        if port is None:
            raise CheckError(f"no port scan_in[{index}]")
        chain = Chain(index)
        net = port.net
        visited = set()
        while True:
            if net is None:
                raise CheckError(f"chain {index} is open after {len(chain.flops)} flops")
            if net in visited:
                raise CheckError(f"chain {index} runs in a loop at net {net}")
            visited.add(net)
            sinks = self._chain_sinks(net)
            if len(sinks) != 1:
                where = chain.flops[-1] if chain.flops else f"scan_in[{index}]"
                if not sinks:
                    raise CheckError(f"chain {index} is broken after {where}: its output reaches no scan input")
                raise CheckError(f"chain {index} forks after {where} into {len(sinks)} scan inputs")
            kind, target, pin_index, inversions = sinks[0]
            chain.inversions += inversions
            if kind == "port":
                chain.end = target
                return chain
            if kind == "flop":
                chain.flops.append(target)
                chain.clocks.add(self.flop_clock(target))
                if self.first_stage(target):
                    chain.first_stages.add(target)
                outputs = [name for name in ("QN", "Q") if self.net(target, name)]
                if not outputs:
                    raise CheckError(f"chain {index} stops at {target}, whose output is open")
                chain.inversions += outputs[0] == "QN"
                net = self.net(target, outputs[0])
            else:
                segments = self.partitions[self.design.components[target].master]
                if pin_index not in segments:
                    raise CheckError(f"chain {index} enters {target} at scan_in[{pin_index}], which has no chain")
                segment = segments[pin_index]
                chain.segments.append((target, pin_index))
                chain.flops.extend(f"{target}.{flop}" for flop in segment.flops)
                chain.first_stages.update(f"{target}.{flop}" for flop in segment.first_stages)
                for clock in segment.clocks:
                    chain.clocks.add(self.clock_root(self.net(target, clock)))
                chain.inversions += segment.inversions
                net = self.net(target, f"scan_out[{segment.end}]")

    def scan_inputs(self):
        return sorted(int(SCAN_IN.match(name).group(1)) for name in self.design.pins if SCAN_IN.match(name))

    def chains(self):
        return {index: self.trace(index) for index in self.scan_inputs()}

    def storage(self):
        """Every flop and latch of this level, scan or not."""
        return [name for name in self.design.components if self.kind(name) in ("scan", "storage")]

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from layout_view import CheckError, Design, need_file, read_library  # noqa: E402
from scan_chains import Netlist  # noqa: E402

PERIOD_NS = 10
EXTRA_CYCLES = 64
CLOCKS = ("clk", "hclk")
# Inputs held high in shift mode; every other functional input is held low
HIGH = ("scan_en", "test_mode", "rst_n", "hresetn")


def buses(design):
    """Ports by bus name: direction and width."""
    found = {}
    for pin in design.pins.values():
        if pin.special or pin.use in ("POWER", "GROUND"):
            continue
        match = re.match(r"^(\w+)\[(\d+)\]$", pin.name)
        name, index = (match.group(1), int(match.group(2))) if match else (pin.name, None)
        direction, width = found.get(name, (pin.direction, 0))
        found[name] = (direction, max(width, (index + 1) if index is not None else 1))
    return found


def bench(level, design, chains):
    ports = buses(design)
    chain_count = len(chains)
    if ports.get("scan_in", ("", 0))[1] != chain_count or ports.get("scan_out", ("", 0))[1] != chain_count:
        raise CheckError("scan_in and scan_out don't match the traced chains")
    lengths = [len(chains[index].flops) for index in range(chain_count)]
    cycles = max(lengths) + EXTRA_CYCLES
    lines = [
        "`timescale 1ns/1ps",
        "module scan_flush_tb;",
        f"  localparam int CHAINS = {chain_count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
        "  localparam bit INVERTING [CHAINS] = "
        f"'{{{', '.join('1' if chains[index].inverting else '0' for index in range(chain_count))}}};",
        "",
        "  // PORTS",
        "  logic shift_clock = 1'b0;",
    ]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 or name in ("scan_in", "scan_out") else ""
        if direction == "OUTPUT":
            lines.append(f"  wire {vector}{name};")
        elif name in CLOCKS:
            lines.append(f"  wire {name} = shift_clock;")
        else:
            value = "'1" if name in HIGH else "'0"
            lines.append(f"  logic {vector}{name} = {value};")
        connections.append(f"    .{name}({name})")
    lines += [
        "",
        f"  {level} dut (",
        ",\n".join(connections),
        "  );",
        "",
        f"  always #{PERIOD_NS / 2:g} shift_clock = ~shift_clock;",
        "",
        "  // FLUSH",
        "  // Bit b of a chain enters at rising edge b + 1 and leaves its last cell at edge b + LENGTH, so it is",
        "  // seen at the falling edge after that one, before the next bit is driven.",
        "  bit history [CHAINS][CYCLES];",
        "  int errors [CHAINS];",
        "  int first_error [CHAINS];",
        "  logic [31:0] pattern [CHAINS];",
        "  int failed;",
        "",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      pattern[chain] = 32'h1 + 32'(chain) * 32'h9E37_79B9;",
        "      errors[chain] = 0;",
        "      first_error[chain] = -1;",
        "    end",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain] && scan_out[chain] !== (history[chain][cycle - LENGTH[chain]] ^ INVERTING[chain])) begin",
        "          if (errors[chain] == 0) begin",
        "            first_error[chain] = cycle - LENGTH[chain];",
        "            $display(\"chain %0d: bit %0d came out as %b, expected %b\", chain, cycle - LENGTH[chain],",
        "                     scan_out[chain], history[chain][cycle - LENGTH[chain]] ^ INVERTING[chain]);",
        "          end",
        "          errors[chain]++;",
        "        end",
        "        pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};",
        "        history[chain][cycle] = pattern[chain][0];",
        "        scan_in[chain] = pattern[chain][0];",
        "      end",
        "      @(negedge shift_clock);",
        "    end",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (errors[chain] != 0) begin",
        "        failed++;",
        "        $display(\"chain %0d of %0d cells: %0d of %0d bits wrong, the first at bit %0d\", chain, LENGTH[chain],",
        "                 errors[chain], CYCLES - LENGTH[chain], first_error[chain]);",
        "      end",
        "    end",
        "    if (failed != 0) begin",
        f"      $error(\"SCAN FLUSH FAIL {level}: %0d of %0d chains broken\", failed, CHAINS);",
        "    end else begin",
        f"      $display(\"SCAN FLUSH PASS {level}: %0d chains, %0d cycles\", CHAINS, CYCLES);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", nargs="*", default=[], help="MASTER=DEF of each hardened partition")
    parser.add_argument("--bench", required=True)
    arguments = parser.parse_args()
    try:
        library = read_library(arguments.lef)
        partitions = {}
        for specification in arguments.partition:
            name, _, path = specification.partition("=")
            partitions[name] = Netlist(Design(need_file(path), library)).chains()
        design = Design(need_file(arguments.def_file), library)
        if design.name != arguments.level:
            raise CheckError(f"{arguments.def_file} holds design {design.name}, not {arguments.level}")
        chains = Netlist(design, partitions).chains()
        if not chains:
            raise CheckError("the design has no scan_in port")
        if sorted(chains) != list(range(len(chains))):
            raise CheckError(f"scan inputs {sorted(chains)} are not numbered from 0")
        for index, chain in chains.items():
            if chain.end != index or not chain.flops:
                raise CheckError(f"chain {index} ends on scan_out[{chain.end}] after {len(chain.flops)} flops")
        Path(arguments.bench).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.bench).write_text(bench(arguments.level, design, chains))
        for index, chain in sorted(chains.items()):
            print(f"chain {index}: {len(chain.flops)} cells, {'inverting' if chain.inverting else 'not inverting'}")
    except CheckError as error:
        print(f"SCAN FLUSH FAIL {arguments.level}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

import re
import sys
from pathlib import Path

# Liberty gives the clock gates no function, so each size and threshold that a netlist uses is simulated by
# the project's own model of the gate that the RTL instantiates
MODEL = "ICGx1_ASAP7_75t_R"
GATE = re.compile(r"\b(ICG\w*_ASAP7_75t_\w+)\s+\\?\S+\s*\(")


def main():
    if len(sys.argv) < 3:
        print("usage: clock_gate_models.py OUTPUT NETLIST...")
        return 1
    masters = set()
    for netlist in sys.argv[2:]:
        path = Path(netlist)
        if not path.is_file() or path.stat().st_size == 0:
            print(f"missing input: {path}")
            return 1
        masters.update(GATE.findall(path.read_text()))
    lines = []
    for master in sorted(masters - {MODEL}):
        lines += [
            f"module {master} (",
            "  input  logic CLK,",
            "  input  logic ENA,",
            "  input  logic SE,",
            "  output logic GCLK",
            ");",
            "",
            f"  {MODEL} u_gate (",
            "    .CLK  (CLK),",
            "    .ENA  (ENA),",
            "    .SE   (SE),",
            "    .GCLK (GCLK)",
            "  );",
            "",
            "endmodule",
            "",
        ]
    Path(sys.argv[1]).write_text("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

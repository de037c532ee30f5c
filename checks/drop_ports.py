import argparse
import re
import sys
from pathlib import Path

# Output ports of a flat netlist become inner wires, so that a comparison with a reference that lacks them
# can run; the logic that drives them stays.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", nargs="+", required=True)
    arguments = parser.parse_args()

    source = Path(arguments.netlist)
    if not source.is_file() or source.stat().st_size == 0:
        print(f"missing input: {source}")
        return 1
    text = source.read_text()
    header = re.search(rf"^module\s+{re.escape(arguments.top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        print(f"{source}: no module {arguments.top}")
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    for port in arguments.port:
        if port not in names:
            print(f"{source}: {arguments.top} has no port {port}")
            return 1
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)};", re.M)
        if len(declaration.findall(text)) != 1:
            print(f"{source}: no single output declaration of {port}")
            return 1
        text = declaration.sub(rf"\1wire\2{port};", text)
    kept = [name for name in names if name not in arguments.port]
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(kept) + text[end:]
    Path(arguments.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

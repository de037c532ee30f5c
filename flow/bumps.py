import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--pitch", type=float, default=50.0)
parser.add_argument("--pad", type=float, default=16.0)
parser.add_argument("--layer", default="M9")
parser.add_argument("--origin", type=float, nargs=2, default=[15.0, 15.0], help="first VDD bump")
options = parser.parse_args()

# STRAPS
# Vertical straps of each supply on the bump layer, as centre x and extent in y, from the DEF's special nets
text = Path(options.def_file).read_text()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
straps = {"VDD": [], "VSS": []}
net = None
pattern = re.compile(rf"{options.layer} (\d+) .*?\( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)")
for line in section.splitlines():
    heading = re.match(r"\s*-\s+(\S+)", line)
    if heading:
        net = heading.group(1)
    found = pattern.search(line)
    if found and net in straps:
        x1, y1 = float(found.group(2)) / units, float(found.group(3)) / units
        y2 = float(found.group(5)) / units if found.group(5) != "*" else y1
        if found.group(4) in ("*", found.group(2)):
            straps[net].append((x1, min(y1, y2), max(y1, y2)))
if not straps["VDD"] or not straps["VSS"]:
    sys.exit(f"no {options.layer} straps of VDD and VSS in {options.def_file}")

# BUMPS
# Each rail's bumps on its own grid, the other rail offset by half a pitch both ways. A bump feeds every
# strap of its rail under its pad, at the pad's middle and near both of its edges.
half = options.pad / 2
lines = []
for index, rail in enumerate(["VDD", "VSS"]):
    x0 = options.origin[0] + index * options.pitch / 2
    y0 = options.origin[1] + index * options.pitch / 2
    points = []
    y = y0
    while y + half <= die[3]:
        x = x0
        while x + half <= die[2]:
            for centre, bottom, top in straps[rail]:
                if abs(centre - x) > half:
                    continue
                for offset in (-half + 1, 0.0, half - 1):
                    if bottom <= y + offset <= top:
                        points.append(f'["{options.layer}", {centre:.3f}, {y + offset:.3f}]')
            x += options.pitch
        y += options.pitch
    lines.append(f"sources.{rail} = [" + ", ".join(points) + "]")
print("\n".join(lines))

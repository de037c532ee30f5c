"""The top's supply bumps, and the sign-off feed points that they give.

The bump grid is defined here once: the generator below writes the [power] sources of the top's sign-off
configuration from it, and the level check reads the bump centres from it. Run as a script on the top's final DEF, it prints the sources:

    python3 flow/bumps.py build/flow/prach_top/results/asap7/prach_top/base/6_final.def
"""
import argparse
import re
import sys
from pathlib import Path

# Each rail's bumps stand on their own 50 um grid, VDD from (15, 15) um and VSS half a pitch further both
# ways, so that the two rails form a checkerboard (design review, finding B1). A bump's pad is 16 um.
PITCH_UM = 50.0
PAD_UM = 16.0
ORIGIN_UM = {"VDD": (15.0, 15.0), "VSS": (40.0, 40.0)}
LAYER = "M9"
RAILS = ("VDD", "VSS")


def centres(rail, width, height):
    """The centres of a rail's bumps whose pads lie inside a die of this size (um)."""
    half = PAD_UM / 2
    x0, y0 = ORIGIN_UM[rail]
    found = []
    y = y0
    while y + half <= height:
        x = x0
        while x + half <= width:
            found.append((x, y))
            x += PITCH_UM
        y += PITCH_UM
    return found


def read_def(path):
    """The die size and each rail's vertical straps on the bump layer (centre x, bottom y, top y) in um."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {rail: [] for rail in RAILS}
    net = None
    pattern = re.compile(rf"{LAYER} (\d+) .*?\( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)")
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
    return die, straps


def sources(die, straps):
    """A bump feeds every strap of its rail under its pad, at the pad's middle and near both of its edges."""
    half = PAD_UM / 2
    points = {}
    for rail in RAILS:
        points[rail] = []
        for x, y in centres(rail, die[2], die[3]):
            for centre, bottom, top in straps[rail]:
                if abs(centre - x) > half:
                    continue
                for offset in (-half + 1, 0.0, half - 1):
                    if bottom <= y + offset <= top:
                        points[rail].append((LAYER, round(centre, 3), round(y + offset, 3)))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    options = parser.parse_args()
    die, straps = read_def(options.def_file)
    if not straps["VDD"] or not straps["VSS"]:
        sys.exit(f"no {LAYER} straps of VDD and VSS in {options.def_file}")
    points = sources(die, straps)
    for rail in RAILS:
        print(f"sources.{rail} = [" + ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[rail]) + "]")


if __name__ == "__main__":
    main()

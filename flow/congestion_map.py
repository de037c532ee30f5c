"""Picture of a global route's congestion report over the die and its hardened partitions.

    python3 flow/congestion_map.py PLACED.def CONGESTION.rpt PICTURE.png --lef VIEW.lef ... [--scale 2]
"""
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

EDGE = re.compile(r"violation type: (\w+) congestion\n\tsrcs: .*?\n\tcomment: capacity:(\d+) usage:(\d+) "
                  r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def block_sizes(lefs):
    sizes = {}
    for lef in lefs:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", Path(lef).read_text(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def layout(def_file, sizes):
    text = Path(def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (\d+) (\d+) \)", text).groups()]
    blocks = []
    cells = []
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text):
        if master in sizes:
            width, height = sizes[master]
            blocks.append((float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height))
        elif not master.startswith(("TAP", "FILLER", "DECAP")):
            cells.append((float(x) / units, float(y) / units))
    return die, blocks, cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("picture")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--scale", type=float, default=2.0, help="pixels a micron")
    options = parser.parse_args()

    die, blocks, cells = layout(options.def_file, block_sizes(options.lef))
    edges = EDGE.findall(Path(options.report).read_text())
    if "violation type" in Path(options.report).read_text() and not edges:
        sys.exit(f"{options.report}: no congestion entry could be read")
    scale = options.scale
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(width * height * 3)

    def paint(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    # PARTITIONS
    for x0, y0, x1, y1 in blocks:
        paint(x0, y0, x1, y1, (48, 48, 64))

    # STANDARD CELLS
    for x, y in cells:
        paint(x, y, x + 0.5, y + 0.27, (0, 110, 60))

    # OVERFULL EDGES
    # Yellow for one track over, red for four and more; each edge is widened to a visible mark
    total = 0
    for direction, capacity, usage, congestion, x0, y0, x1, y1 in edges:
        over = int(congestion)
        total += over
        shade = max(0, 255 - 64 * (min(over, 4) - 1))
        x0, y0, x1, y1 = (float(v) for v in (x0, y0, x1, y1))
        margin = 1.5 / scale
        paint(x0 - margin, y0 - margin, x1 + margin, y1 + margin, (255, shade, 0))
    write_png(options.picture, width, height, pixels)
    print(f"{len(edges)} overfull gcell edges, {total} tracks over, in {options.picture}")


if __name__ == "__main__":
    main()

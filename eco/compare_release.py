"""Compares the partitions' layouts and views of two builds file by file: byte for byte, except that a GDS
stream may differ in the dates of its library and structure headers and a SPEF in its *DATE line, which the
writers stamp with the time of writing.

    python3 eco/compare_release.py --before OLD_BUILD --after NEW_BUILD --out REPORT.txt
"""
import argparse
import hashlib
import struct
import sys
from pathlib import Path

LEVELS = ["prach_slice", "prach_combiner"]
LAYOUT_FILES = ["6_final.def", "6_final.odb", "6_final.v", "6_final.spef", "6_final.rc.spef", "6_final.gds"]
VARIANTS = {"prach_slice": ["base"], "prach_combiner": ["base", "eco940r1"]}
VIEW_FOLDERS = ["views", "views-980", "views-940"]
VIEW_FILES = ["{level}.lef", "{level}_slow.lib", "{level}_typical.lib", "{level}_fast.lib"]

# GDS record types whose contents are write dates
DATE_RECORDS = (0x0102, 0x0502)
END_OF_LIBRARY = 0x0400


def gds_without_dates(path):
    data = bytearray(Path(path).read_bytes())
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: stream ends inside a record header")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        if kind in DATE_RECORDS:
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
        if kind == END_OF_LIBRARY:
            break
    else:
        raise ValueError(f"{path}: no end of library")
    return hashlib.sha256(data).hexdigest()


def spef_without_dates(path):
    lines = Path(path).read_bytes().splitlines(keepends=True)
    return b"".join(line for line in lines if not line.startswith(b"*DATE "))


def compare(before, after):
    if not before.is_file() or not after.is_file():
        return "missing"
    if before.read_bytes() == after.read_bytes():
        return "identical"
    if before.suffix == ".gds" and gds_without_dates(before) == gds_without_dates(after):
        return "identical but for dates"
    if before.suffix == ".spef" and spef_without_dates(before) == spef_without_dates(after):
        return "identical but for dates"
    return "differs"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="build folder of the earlier release")
    parser.add_argument("--after", required=True, help="build folder of this release")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    pairs = []
    for level in LEVELS:
        for variant in VARIANTS[level]:
            for name in LAYOUT_FILES:
                pairs.append(f"flow/{level}/results/asap7/{level}/{variant}/{name}")
        for folder in VIEW_FOLDERS:
            for name in VIEW_FILES:
                pairs.append(f"flow/{level}/{folder}/{name.format(level=level)}")
    lines = []
    failed = 0
    for relative in pairs:
        try:
            verdict = compare(Path(args.before) / relative, Path(args.after) / relative)
        except (OSError, ValueError) as error:
            verdict = f"unreadable ({error})"
        if verdict not in ("identical", "identical but for dates"):
            failed += 1
        lines.append(f"{verdict:24s} {relative}")
    lines.append(f"RELEASE COMPARE {'PASS' if not failed else 'FAIL'}: {len(pairs) - failed} of {len(pairs)} files "
                 "identical (GDS and SPEF but for dates)")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(lines[-1])
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())

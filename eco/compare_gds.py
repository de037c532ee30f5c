"""Compare two GDS files of one top cell layer by layer, and their cells by content."""
import argparse
import collections
import json
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

PLATFORM_LAYERS = Path("platforms/asap7/KLayout/asap7.lyp")
# Metal and via masks of a metal-only change; every other layer is a base layer, an unnamed one included
METAL_LAYER = re.compile(r"^(M[1-9]|V[1-9]) ")
SOURCE = re.compile(r"^\s*(\d+)\s*/\s*(\d+)")


class CompareError(Exception):
    pass


# LAYER NAMES

def read_layer_names(path):
    """Layer name map of a layer properties file: (layer, datatype) -> name."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read layer properties {path}: {error}") from None
    names = {}
    for properties in root.iter("properties"):
        source = SOURCE.match(properties.findtext("source") or "")
        if not source:
            continue
        name = SOURCE.sub("", properties.findtext("name") or "").strip()
        names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if not names:
        raise CompareError(f"layer properties {path} name no layer")
    return names


def default_layer_names():
    """The platform's own layer names, read where the flow keeps them; none when the flow is not set up."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home or not (Path(flow_home) / PLATFORM_LAYERS).is_file():
        return {}, "none (FLOW_HOME has no ASAP7 layer properties)"
    path = Path(flow_home) / PLATFORM_LAYERS
    return read_layer_names(path), str(path)


# LAYOUTS

def read_layout(path, top):
    path = Path(path)
    if not path.is_file():
        raise CompareError(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {str(error).splitlines()[0]}") from None
    if not layout.has_cell(top):
        raise CompareError(f"{path} has no cell {top}")
    return layout


def cells_under(layout, top):
    cell = layout.cell(top)
    return {layout.cell(index).name: layout.cell(index) for index in [cell.cell_index(), *cell.called_cells()]}


def texts_of(shapes):
    return collections.Counter((shape.text_string, str(shape.text_trans)) for shape in shapes.each(db.Shapes.STexts))


def instances_of(cell, names):
    placements = collections.Counter()
    for instance in cell.each_inst():
        array = instance.cell_inst
        text = str(array)
        placements[names[array.cell_index] + text[text.index(" "):]] += 1
    return placements


def own_differences(before, after, layers, names_before, names_after, base_cells=frozenset()):
    """What differs in a cell's own shapes, labels and placements, not counting its children's content."""
    reasons = []
    shapes, labels = [], []
    for info, (before_layer, after_layer) in layers.items():
        before_shapes, after_shapes = before.shapes(before_layer), after.shapes(after_layer)
        if before_shapes.is_empty() and after_shapes.is_empty():
            continue
        if not (db.Region(before_shapes) ^ db.Region(after_shapes)).is_empty():
            shapes.append(info)
        if texts_of(before_shapes) != texts_of(after_shapes):
            labels.append(info)
    if shapes:
        reasons.append("shapes on " + " ".join(shapes))
    if labels:
        reasons.append("labels on " + " ".join(labels))
    before_placements = instances_of(before, names_before)
    after_placements = instances_of(after, names_after)
    if before_placements != after_placements:
        added = after_placements - before_placements
        removed = before_placements - after_placements
        reasons.append(f"placements ({sum(added.values())} added, {sum(removed.values())} removed)")

        # Vias are placed as cells of their own; a placement counts against a metal-only change only when
        # the placed cell draws on a base layer
        def on_base(counter):
            return sum(count for text, count in counter.items() if text.split(" ", 1)[0] in base_cells)
        if on_base(added) or on_base(removed):
            reasons.append(f"placements of cells on base layers ({on_base(added)} added, {on_base(removed)} removed)")
    return reasons


def compare_cells(before, after, top, layers, base_cells=frozenset()):
    before_cells = cells_under(before, top)
    after_cells = cells_under(after, top)
    names_before = {cell.cell_index(): cell.name for cell in before.each_cell()}
    names_after = {cell.cell_index(): cell.name for cell in after.each_cell()}
    common = set(before_cells) & set(after_cells)
    differing = {}
    identical = []

    # Bottom up, so that a cell's children are judged before the cell
    for index in before.each_cell_bottom_up():
        name = names_before[index]
        if name not in common:
            continue
        reasons = own_differences(before_cells[name], after_cells[name], layers, names_before, names_after,
                                  base_cells)
        children = sorted({names_before[child] for child in before_cells[name].each_child_cell()}
                          | {names_after[child] for child in after_cells[name].each_child_cell()})
        changed = [child for child in children if child not in common or child in differing]
        if changed:
            shown = ", ".join(changed[:5]) + (f" and {len(changed) - 5} more" if len(changed) > 5 else "")
            reasons.append(f"through {shown}")
        if reasons:
            differing[name] = reasons
        else:
            identical.append(name)
    return {
        "identical": sorted(identical),
        "hierarchical_identical": sorted(name for name in identical if before_cells[name].child_cells()),
        "differing": dict(sorted(differing.items())),
        "only_before": sorted(set(before_cells) - common),
        "only_after": sorted(set(after_cells) - common),
    }


def has_texts(cells, layer):
    return any(next(iter(cell.shapes(layer).each(db.Shapes.STexts)), None) is not None for cell in cells)


def bbox_um(box, dbu):
    if box.empty():
        return None
    return [round(value * dbu, 3) for value in (box.left, box.bottom, box.right, box.top)]


def compare_layers(before, after, top, layers, threads):
    """XOR of every layer over the top's whole hierarchy, with labels compared by string and position."""
    store = db.DeepShapeStore()
    store.threads = threads
    before_top, after_top = before.cell(top), after.cell(top)
    before_cells, after_cells = cells_under(before, top).values(), cells_under(after, top).values()
    dbu = before.dbu
    rows = []
    for info, (before_layer, after_layer) in layers.items():
        before_region = db.Region(before_top.begin_shapes_rec(before_layer), store)
        after_region = db.Region(after_top.begin_shapes_rec(after_layer), store)
        xor = before_region ^ after_region
        box = xor.bbox()
        labels = 0

        # Each label becomes a small box that carries its string, and boxes only cancel with the same string
        if has_texts(before_cells, before_layer) or has_texts(after_cells, after_layer):
            before_labels = db.Texts(before_top.begin_shapes_rec(before_layer), store).polygons(1, "text")
            after_labels = db.Texts(after_top.begin_shapes_rec(after_layer), store).polygons(1, "text")
            for first, second in ((before_labels, after_labels), (after_labels, before_labels)):
                missing = first.not_(second, db.Region.SamePropertiesConstraint)
                labels += missing.count()
                box += missing.bbox()
        rows.append({"layer": info, "xor_um2": xor.area() * dbu * dbu, "polygons": xor.count(), "labels": labels,
                     "bbox_um": bbox_um(box, dbu)})
    return rows


# REPORT

def report_lines(result, names):
    lines = [f"GDS COMPARE {result['top']}"]
    for side in ("before", "after"):
        lines.append(f"{side:7s}{result[side]['path']} ({result[side]['cells']} cells under the top)")
    lines.append(f"layer names from {result['layer_names']}")
    lines.append("")
    lines.append(f"{'layer':8s} {'name':18s} {'xor um2':>12s} {'polygons':>9s} {'labels':>7s}  change bbox um")
    for row in result["layers"]:
        box = " ".join(f"{value:.3f}" for value in row["bbox_um"]) if row["bbox_um"] else "-"
        lines.append(f"{row['layer']:8s} {names.get(row['layer'], ''):18s} {row['xor_um2']:12.4f} {row['polygons']:9d} "
                     f"{row['labels']:7d}  {box}")
    totals = result["totals"]
    box = " ".join(f"{value:.3f}" for value in totals["bbox_um"]) if totals["bbox_um"] else "-"
    lines.append(f"{'total':27s} {totals['xor_um2']:12.4f} {totals['polygons']:9d} {totals['labels']:7d}  {box}")

    cells = result["cells"]
    lines.append("")
    lines.append(f"cells in both: {len(cells['identical']) + len(cells['differing'])}, identical "
                 f"{len(cells['identical'])}, differing {len(cells['differing'])}; only before "
                 f"{len(cells['only_before'])}, only after {len(cells['only_after'])}")
    if cells["hierarchical_identical"]:
        lines.append("identical cells with children: " + ", ".join(cells["hierarchical_identical"]))
    for name, reasons in cells["differing"].items():
        lines.append(f"differs: {name}: {'; '.join(reasons)}")
    for side in ("only_before", "only_after"):
        if cells[side]:
            lines.append(f"{side.replace('_', ' ')}: {', '.join(cells[side])}")
    lines.append("")
    seconds = result["seconds"]
    lines.append(f"run time {sum(seconds.values()):.0f} s (reading {seconds['read']:.0f} s, cells "
                 f"{seconds['cells']:.0f} s, layers {seconds['layers']:.0f} s)")
    changed = [row["layer"] for row in result["layers"] if row["polygons"] or row["labels"]]
    if changed or cells["differing"] or cells["only_before"] or cells["only_after"]:
        lines.append(f"GDS COMPARE DONE: {len(changed)} layers and {len(cells['differing'])} cells differ")
    else:
        lines.append("GDS COMPARE DONE: identical")
    return lines


def base_layer_changes(result, names):
    """What a metal-only change may not touch: base layers, and cells or placements anywhere."""
    faults = []
    for row in result["layers"]:
        if not (row["polygons"] or row["labels"]):
            continue
        name = names.get(row["layer"], "")
        if not METAL_LAYER.match(name + " "):
            faults.append(f"base layer {row['layer']} {name or '(unnamed)'}: {row['xor_um2']:.4f} um2, "
                          f"{row['polygons']} polygons, {row['labels']} labels")
    cells = result["cells"]
    for name, reasons in cells["differing"].items():
        for reason in reasons:
            if reason.startswith("placements of cells on base layers"):
                faults.append(f"cell {name}: {reason}")
    for side in ("only_before", "only_after"):
        drawn = [name for name in cells[side] if name in result["base_cells"]]
        if drawn:
            faults.append(f"cells on base layers {side.replace('_', ' ')}: {', '.join(drawn)}")
    return faults


def compare(options):
    started = time.monotonic()
    if options.layers_from:
        names, source = read_layer_names(options.layers_from), options.layers_from
    else:
        names, source = default_layer_names()
    before = read_layout(options.before, options.top)
    after = read_layout(options.after, options.top)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise CompareError(f"database units differ: {before.dbu} and {after.dbu} um")

    read = time.monotonic()
    infos = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    layers = {f"{layer}/{datatype}": (before.layer(layer, datatype), after.layer(layer, datatype))
              for layer, datatype in infos}
    names = {f"{layer}/{datatype}": name for (layer, datatype), name in names.items()}
    base = [info for info in layers if not METAL_LAYER.match(names.get(info, "") + " ")]
    base_cells = {layout.cell(index).name for layout in (before, after) for index in range(layout.cells())
                  if any(not layout.cell(index).begin_shapes_rec(layout.layer(*map(int, info.split("/")))).at_end()
                         for info in base)}
    cells = compare_cells(before, after, options.top, layers, base_cells)
    compared = time.monotonic()
    rows = compare_layers(before, after, options.top, layers, options.threads)

    box = db.Box()
    for row in rows:
        if row["bbox_um"]:
            box += db.DBox(*row["bbox_um"]).to_itype(before.dbu)
    result = {
        "top": options.top,
        "before": {"path": str(options.before), "cells": len(cells_under(before, options.top))},
        "after": {"path": str(options.after), "cells": len(cells_under(after, options.top))},
        "layer_names": source,
        "layers": rows,
        "totals": {"xor_um2": sum(row["xor_um2"] for row in rows), "polygons": sum(row["polygons"] for row in rows),
                   "labels": sum(row["labels"] for row in rows), "bbox_um": bbox_um(box, before.dbu)},
        "cells": cells,
        "base_cells": sorted(base_cells),
        "seconds": {"read": read - started, "cells": compared - read, "layers": time.monotonic() - compared},
    }
    return result, names


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS before the change")
    parser.add_argument("--after", required=True, help="GDS after the change")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--layers-from", help="KLayout layer properties file for layer names (default: the platform's)")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--json", help="the comparison as JSON")
    parser.add_argument("--threads", type=int, default=os.cpu_count() or 1)
    parser.add_argument("--metal-only", action="store_true",
                        help="fail unless every change lies on M1 and above or V1 and above, with no cell placed anew")
    options = parser.parse_args(arguments)

    try:
        result, names = compare(options)
    except (CompareError, RuntimeError) as error:
        message = f"GDS COMPARE FAIL: {error}"
        Path(options.out).write_text(message + "\n")
        print(message)
        return 1

    lines = report_lines(result, names)
    for row in result["layers"]:
        row["name"] = names.get(row["layer"], "")
    Path(options.out).write_text("\n".join(lines) + "\n")
    if options.json:
        Path(options.json).write_text(json.dumps(result, indent=1) + "\n")
    if options.metal_only:
        if not names:
            faults = ["no layer names, so base layers can't be told from metal"]
        else:
            faults = base_layer_changes(result, names)
        if faults:
            lines += [f"  {fault}" for fault in faults]
            lines.append(f"METAL ONLY FAIL: {len(faults)} changes outside M1 and above and V1 and above")
        else:
            lines.append("METAL ONLY PASS: every change lies on M1 and above or V1 and above; no cell placed anew")
    Path(options.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if options.metal_only and faults else 0


if __name__ == "__main__":
    sys.exit(main())

import json
import pathlib
import subprocess
import sys

import klayout.db as db
import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "eco"))

import compare_gds  # noqa: E402

M1 = (19, 0)
M2 = (20, 0)
M5_LABEL = (50, 2)

LAYER_PROPERTIES = """<?xml version="1.0" encoding="utf-8"?>
<layer-properties>
 <properties><name>19    / 0     M1 drawing</name><source>19/0@1</source></properties>
 <properties><name>20    / 0     M2 drawing</name><source>20/0@1</source></properties>
 <properties><name>50    / 2     M5 label</name><source>50/2@1</source></properties>
 <properties><name>11    / 0     Active drawing</name><source>11/0@1</source></properties>
</layer-properties>
"""


def layout(change=None):
    """A top with two placements of one partition cell, as the flow's merged GDS has them."""
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("prach_top")
    slice_cell = layout.create_cell("prach_slice")
    inverter = layout.create_cell("INVx1_ASAP7_75t_R")
    inverter.shapes(layout.layer(*M1)).insert(db.DBox(0.0, 0.0, 0.2, 1.0))
    slice_cell.shapes(layout.layer(*M2)).insert(db.DBox(1.0, 1.0, 9.0, 1.2))
    for x in range(3):
        slice_cell.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(2.0 + x, 3.0)))
    for x in (0.0, 20.0):
        top.insert(db.DCellInstArray(slice_cell.cell_index(), db.DTrans(x, 0.0)))
    top.shapes(layout.layer(*M2)).insert(db.DBox(0.0, 15.0, 40.0, 15.5))
    top.shapes(layout.layer(*M5_LABEL)).insert(db.DText("rpt_valid", db.DTrans(10.0, 15.2)))
    if change:
        change(layout, top, slice_cell)
    return layout


def write(tmp_path, name, change=None):
    path = tmp_path / name
    layout(change).write(str(path))
    return path


def run(tmp_path, before, after, *options, top="prach_top"):
    (tmp_path / "layers.lyp").write_text(LAYER_PROPERTIES)
    code = compare_gds.main(["--before", str(before), "--after", str(after), "--top", top,
                             "--layers-from", str(tmp_path / "layers.lyp"), "--out", str(tmp_path / "report.txt"),
                             "--json", str(tmp_path / "report.json"), "--threads", "2", *options])
    report = (tmp_path / "report.txt").read_text()
    result = json.loads((tmp_path / "report.json").read_text()) if code == 0 else None
    return code, report, result


def rows(result):
    return {row["layer"]: row for row in result["layers"]}


def test_identical_files_compare_clean(tmp_path):
    code, report, result = run(tmp_path, write(tmp_path, "a.gds"), write(tmp_path, "b.gds"))
    assert code == 0
    assert report.splitlines()[-1] == "GDS COMPARE DONE: identical"
    assert all(row["xor_um2"] == 0 and row["polygons"] == 0 and row["labels"] == 0 for row in result["layers"])
    assert set(rows(result)) == {"19/0", "20/0", "50/2"}
    assert "identical cells with children: prach_slice, prach_top" in report
    assert "M1 drawing" in report


def test_added_shape_is_found_on_its_layer(tmp_path):
    def add(layout, top, slice_cell):
        top.shapes(layout.layer(*M1)).insert(db.DBox(30.0, 30.0, 32.0, 31.0))

    code, report, result = run(tmp_path, write(tmp_path, "a.gds"), write(tmp_path, "b.gds", add))
    assert code == 0
    m1 = rows(result)["19/0"]
    assert m1["xor_um2"] == pytest.approx(2.0)
    assert m1["polygons"] == 1
    assert m1["bbox_um"] == [30.0, 30.0, 32.0, 31.0]
    assert rows(result)["20/0"]["polygons"] == 0
    assert result["cells"]["differing"] == {"prach_top": ["shapes on 19/0"]}
    assert "prach_slice" in result["cells"]["hierarchical_identical"]
    assert report.splitlines()[-1] == "GDS COMPARE DONE: 1 layers and 1 cells differ"


def test_removed_shape_in_partition_counts_every_placement(tmp_path):
    def remove(layout, top, slice_cell):
        slice_cell.shapes(layout.layer(*M2)).clear()

    code, _, result = run(tmp_path, write(tmp_path, "a.gds"), write(tmp_path, "b.gds", remove))
    assert code == 0
    m2 = rows(result)["20/0"]
    assert m2["polygons"] == 2
    assert m2["xor_um2"] == pytest.approx(2 * 8.0 * 0.2)
    assert result["cells"]["differing"] == {"prach_slice": ["shapes on 20/0"], "prach_top": ["through prach_slice"]}


def test_changed_label_and_placement_are_found(tmp_path):
    def change(layout, top, slice_cell):
        for shape in top.shapes(layout.layer(*M5_LABEL)).each(db.Shapes.STexts):
            shape.text_string = "rpt_ready"
        inverter = layout.cell("INVx1_ASAP7_75t_R")
        top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(12.0, 20.0)))

    code, _, result = run(tmp_path, write(tmp_path, "a.gds"), write(tmp_path, "b.gds", change))
    assert code == 0
    assert rows(result)["50/2"]["labels"] == 2
    assert rows(result)["19/0"]["polygons"] == 1
    assert result["cells"]["differing"]["prach_top"] == ["labels on 50/2", "placements (1 added, 0 removed)"]


def test_unreadable_file_fails(tmp_path):
    broken = tmp_path / "broken.gds"
    broken.write_bytes(write(tmp_path, "a.gds").read_bytes()[:300])
    code, report, _ = run(tmp_path, tmp_path / "a.gds", broken)
    assert code == 1
    assert report.startswith("GDS COMPARE FAIL: cannot read")


def test_missing_top_cell_fails(tmp_path):
    code, report, _ = run(tmp_path, write(tmp_path, "a.gds"), write(tmp_path, "b.gds"), top="prach_core")
    assert code == 1
    assert "has no cell prach_core" in report


def test_unreadable_layer_properties_fail(tmp_path):
    before = write(tmp_path, "a.gds")
    (tmp_path / "bad.lyp").write_text("<layer-properties>")
    code, report, _ = run(tmp_path, before, before, "--layers-from", str(tmp_path / "bad.lyp"))
    assert code == 1
    assert "layer properties" in report


def test_platform_layer_names_are_read_from_the_flow(tmp_path, monkeypatch):
    platform = tmp_path / "flow" / compare_gds.PLATFORM_LAYERS
    platform.parent.mkdir(parents=True)
    platform.write_text(LAYER_PROPERTIES.replace("M2 drawing", "M2 from flow"))
    monkeypatch.setenv("FLOW_HOME", str(tmp_path / "flow"))
    names, source = compare_gds.default_layer_names()
    assert names[(20, 0)] == "M2 from flow"
    assert source == str(platform)


def test_command_exits_one_on_missing_file(tmp_path):
    command = [sys.executable, str(REPOSITORY / "eco" / "compare_gds.py"), "--before", str(tmp_path / "none.gds"),
               "--after", str(tmp_path / "none.gds"), "--top", "prach_top", "--out", str(tmp_path / "report.txt")]
    completed = subprocess.run(command, capture_output=True, text=True)
    assert completed.returncode == 1
    assert completed.stdout.startswith("GDS COMPARE FAIL")


def test_metal_only_passes_a_new_wire(tmp_path):
    def add(layout, top, slice_cell):
        top.shapes(layout.layer(*M1)).insert(db.DBox(30.0, 30.0, 32.0, 31.0))

    code, report, _ = run(tmp_path, write(tmp_path, "a.gds"), write(tmp_path, "b.gds", add), "--metal-only")
    assert code == 0
    assert report.splitlines()[-1].startswith("METAL ONLY PASS")


def test_metal_only_fails_on_a_base_layer(tmp_path):
    def add(layout, top, slice_cell):
        top.shapes(layout.layer(11, 0)).insert(db.DBox(30.0, 30.0, 32.0, 31.0))

    code, report, _ = run(tmp_path, write(tmp_path, "a.gds"), write(tmp_path, "b.gds", add), "--metal-only")
    assert code == 1
    assert "base layer 11/0 Active drawing" in report
    assert report.splitlines()[-1].startswith("METAL ONLY FAIL: 1 changes")


def test_metal_only_fails_on_a_new_placement(tmp_path):
    def place(layout, top, slice_cell):
        cell = layout.create_cell("TAPCELL_ASAP7_75t_R")
        cell.shapes(layout.layer(11, 0)).insert(db.DBox(0.0, 0.0, 0.1, 0.2))
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(50.0, 50.0)))

    def base_cell(layout, top, slice_cell):
        layout.create_cell("TAPCELL_ASAP7_75t_R").shapes(layout.layer(11, 0)).insert(db.DBox(0.0, 0.0, 0.1, 0.2))

    code, report, _ = run(tmp_path, write(tmp_path, "a.gds", base_cell), write(tmp_path, "b.gds", place), "--metal-only")
    assert code == 1
    assert "cell prach_top: placements of cells on base layers (1 added, 0 removed)" in report


def test_metal_only_passes_a_new_via(tmp_path):
    def via(layout, top, slice_cell):
        cell = layout.create_cell("VIA12")
        cell.shapes(layout.layer(*M1)).insert(db.DBox(0.0, 0.0, 0.1, 0.1))
        cell.shapes(layout.layer(*M2)).insert(db.DBox(0.0, 0.0, 0.1, 0.1))
        return cell

    def place(layout, top, slice_cell):
        top.insert(db.DCellInstArray(via(layout, top, slice_cell).cell_index(), db.DTrans(50.0, 50.0)))

    code, report, _ = run(tmp_path, write(tmp_path, "a.gds", via), write(tmp_path, "b.gds", place), "--metal-only")
    assert code == 0
    assert "placements (1 added, 0 removed)" in report
    assert report.splitlines()[-1].startswith("METAL ONLY PASS")

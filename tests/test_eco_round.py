import json
import pathlib
import subprocess
import sys

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "eco"))

import check_round  # noqa: E402

LEVEL = "prach_slice"
LOGIC = 95
TAPS = 4
FILL = 10
ROW_UM = 270


def start_layout():
    """100 placed instances (95 logic cells, 4 taps, 1 SRAM) and 10 fill cells, name -> [master, x, y, orient]."""
    cells = {}
    for index in range(LOGIC):
        master = ("NAND2x1", "INVx2", "DFFHQNx1", "BUFx2", "AO21x1")[index % 5]
        vt = "L" if index % 3 == 0 else "R"
        cells[f"u_logic/g{index}"] = [f"{master}_ASAP7_75t_{vt}", 20000 + 540 * (index % 10), ROW_UM * (index // 10),
                                      "N" if index // 10 % 2 else "FS"]
    for index in range(TAPS):
        cells[f"TAP_{index}"] = ["TAPCELL_ASAP7_75t_R", 18360, ROW_UM * index, "N"]
    cells["u_bank.g_sram\\[0\\].u_sram.u_ram"] = ["fakeram_256x64", 540, 576, "FN"]
    for index in range(FILL):
        cells[f"FILLER_0_{index}"] = ["DECAPx10_ASAP7_75t_R" if index % 2 else "FILLER_ASAP7_75t_R",
                                      30000 + 540 * index, 0, "N"]
    return cells


def write_def(path, cells, cut=None):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {LEVEL} ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 111456 132000 ) ;",
             f"COMPONENTS {len(cells)} ;"]
    for name, (master, x, y, orient) in cells.items():
        status = "FIXED" if master.startswith(("TAP", "fakeram")) else "PLACED"
        lines.append(f"    - {name} {master} + SOURCE DIST + {status} ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", "NETS 1 ;", "    - clk ( PIN clk ) ( u_logic/g2 CLK ) + USE SIGNAL ;", "END NETS",
              "END DESIGN"]
    text = "\n".join(lines) + "\n"
    path.write_text(text[:cut])
    return path


def run(tmp_path, cells, *options, start=None):
    start = start or write_def(tmp_path / "start.def", start_layout())
    result = write_def(tmp_path / "round.def", cells)
    status = check_round.main(["--level", LEVEL, "--start", str(start), "--round", str(result),
                               "--json", str(tmp_path / "round.json"), *options])
    return status, json.loads((tmp_path / "round.json").read_text())


def add_buffers(cells, count):
    for index in range(count):
        cells[f"eco_buffer_{index}"] = ["BUFx4_ASAP7_75t_R", 60000 + 540 * index, 0, "N"]


# ROUNDS WITHIN BUDGET

def test_unchanged_round_passes(tmp_path):
    status, figures = run(tmp_path, start_layout())
    assert status == 0
    assert figures["start_instances"] == figures["round_instances"] == LOGIC + TAPS + 1
    assert figures["added"] == figures["removed"] == figures["resized"] == figures["moved"] == 0
    assert figures["standard_cells"] == LOGIC + TAPS
    assert figures["lines"][-1] == f"ECO ROUND PASS {LEVEL}"


def test_clean_round_passes(tmp_path, capsys):
    cells = start_layout()
    add_buffers(cells, 2)
    cells["u_logic/g1"][0] = "NAND2x2_ASAP7_75t_R"
    cells["u_logic/g6"][0] = "INVx2_ASAP7_75t_SL"
    status, figures = run(tmp_path, cells)
    assert status == 0
    assert (figures["added"], figures["resized"], figures["vt_swaps"], figures["moved"]) == (2, 2, 1, 0)
    assert figures["changed_pct"] == pytest.approx(2.0)
    assert figures["slvt_cells"] == 1
    assert capsys.readouterr().out.splitlines()[-1] == f"ECO ROUND PASS {LEVEL}"


def test_fill_is_left_out(tmp_path):
    cells = {name: cell for name, cell in start_layout().items() if not name.startswith("FILLER")}
    cells["FILLER_9_1"] = ["FILLERxp5_ASAP7_75t_SL", 80000, 0, "N"]
    status, figures = run(tmp_path, cells)
    assert status == 0
    assert figures["added"] == figures["removed"] == 0
    assert figures["slvt_cells"] == 0


def test_vt_swap_is_resized_not_moved(tmp_path):
    cells = start_layout()
    cells["u_logic/g2"][0] = "DFFHQNx1_ASAP7_75t_L"
    status, figures = run(tmp_path, cells)
    assert status == 0
    assert (figures["resized"], figures["vt_swaps"], figures["moved"], figures["added"]) == (1, 1, 0, 0)
    assert figures["changed_pct"] == 0


# ROUNDS OVER BUDGET

def test_too_many_buffers_fail(tmp_path):
    cells = start_layout()
    add_buffers(cells, 3)
    status, figures = run(tmp_path, cells)
    assert status == 1
    assert figures["changed_pct"] == pytest.approx(3.0)
    assert any(line.startswith("FAIL changed share") for line in figures["lines"])
    assert figures["lines"][-1] == f"ECO ROUND FAIL {LEVEL}: 1 findings"


def test_too_many_moves_fail(tmp_path):
    cells = start_layout()
    cells["u_logic/g0"][1] += 54
    cells["u_logic/g1"][2] += ROW_UM
    cells["u_logic/g2"][3] = "FN"
    status, figures = run(tmp_path, cells)
    assert status == 1
    assert figures["moved"] == 3
    assert figures["resized"] == 0


def test_slvt_over_limit_fails(tmp_path):
    cells = start_layout()
    for index in range(28):
        cells[f"u_logic/g{index}"][0] = cells[f"u_logic/g{index}"][0].rsplit("_", 1)[0] + "_SL"
    cells["u_logic/g27"][0] = "DFFHQNx1_ASAP7_75t_R"
    status, figures = run(tmp_path, cells)
    assert status == 0
    assert figures["slvt_pct"] == pytest.approx(100 * 27 / 99, abs=1e-3)
    cells["u_logic/g27"][0] = "DFFHQNx1_ASAP7_75t_SL"
    status, figures = run(tmp_path, cells)
    assert status == 1
    assert figures["vt_swaps"] == 28
    assert any(line.startswith("FAIL slvt share") for line in figures["lines"])


# LIMITS

def test_limit_can_be_tightened(tmp_path):
    cells = start_layout()
    add_buffers(cells, 2)
    status, _ = run(tmp_path, cells, "--max-change-pct", "1")
    assert status == 1


@pytest.mark.parametrize("option", ["--max-change-pct", "--max-slvt-pct"])
def test_limit_cannot_be_loosened(tmp_path, option):
    status, figures = run(tmp_path, start_layout(), option, "30")
    assert status == 1
    assert "can only be tightened" in figures["lines"][0]


# BAD INPUTS

def test_missing_start_fails(tmp_path):
    status, figures = run(tmp_path, start_layout(), start=tmp_path / "none.def")
    assert status == 1
    assert figures["verdict"] == "FAIL"


def test_empty_round_fails(tmp_path):
    start = write_def(tmp_path / "start.def", start_layout())
    empty = tmp_path / "empty.def"
    empty.write_text("")
    assert check_round.main(["--level", LEVEL, "--start", str(start), "--round", str(empty)]) == 1


@pytest.mark.parametrize("cut", [-40, 1200, 400])
def test_truncated_round_fails(tmp_path, cut):
    start = write_def(tmp_path / "start.def", start_layout())
    result = write_def(tmp_path / "round.def", start_layout(), cut=cut)
    assert check_round.main(["--level", LEVEL, "--start", str(start), "--round", str(result)]) == 1


def test_unknown_vt_suffix_fails(tmp_path):
    cells = start_layout()
    cells["u_logic/g3"][0] = "BUFx2_ASAP7_75t_X"
    status, figures = run(tmp_path, cells)
    assert status == 1
    assert "no R, L or SL suffix" in figures["lines"][0]


def test_other_level_fails(tmp_path):
    start = write_def(tmp_path / "start.def", start_layout())
    assert check_round.main(["--level", "prach_combiner", "--start", str(start), "--round", str(start)]) == 1


def test_command_exits_one_on_missing_round(tmp_path):
    start = write_def(tmp_path / "start.def", start_layout())
    command = [sys.executable, str(REPOSITORY / "eco" / "check_round.py"), "--level", LEVEL,
               "--start", str(start), "--round", str(tmp_path / "none.def")]
    finished = subprocess.run(command, capture_output=True, text=True)
    assert finished.returncode == 1
    assert finished.stdout.splitlines()[-1] == f"ECO ROUND FAIL {LEVEL}: 1 findings"


def test_changes_list_names_the_resized_cells(tmp_path):
    cells = start_layout()
    add_buffers(cells, 1)
    cells["u_logic/g1"][0] = "INVx3_ASAP7_75t_R"
    cells["u_logic/g6"][0] = "INVx2_ASAP7_75t_R"
    changes = tmp_path / "changes.json"
    status, _ = run(tmp_path, cells, "--changes", str(changes))
    assert status == 0
    assert json.loads(changes.read_text()) == {"remastered": [
        {"inst": "u_logic/g1", "from": "INVx2_ASAP7_75t_R", "to": "INVx3_ASAP7_75t_R"},
        {"inst": "u_logic/g6", "from": "INVx2_ASAP7_75t_L", "to": "INVx2_ASAP7_75t_R"}]}


def test_no_changes_list_from_an_unread_round(tmp_path):
    changes = tmp_path / "changes.json"
    changes.write_text("{}")
    start = write_def(tmp_path / "start.def", start_layout())
    status = check_round.main(["--level", LEVEL, "--start", str(start), "--round", str(tmp_path / "none.def"),
                               "--changes", str(changes)])
    assert status == 1
    assert not changes.exists()

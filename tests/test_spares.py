import csv
import importlib.util
import pathlib

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent

# Loaded by path, because the ECO scripts may hold a module of the same name
SPEC = importlib.util.spec_from_file_location("spares_check", REPOSITORY / "checks" / "spares.py")
spares = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(spares)

LEVEL = "prach_slice"
UNITS = 1000
ROW = 270
MODULES = {"m01": (10000, 8100, "clk"), "m02": (40000, 8100, "clk"),
           "m03": (10000, 29700, "clk"), "m04": (40000, 29700, "hclk")}

# MINIMAL LEF
CELLS = {
    "INVx1": (0.162, ["A"], ["Y"]), "BUFx2": (0.27, ["A"], ["Y"]), "BUFx4": (0.378, ["A"], ["Y"]),
    "NAND2x1": (0.324, ["A", "B"], ["Y"]), "NOR2x1": (0.324, ["A", "B"], ["Y"]),
    "AND2x2": (0.324, ["A", "B"], ["Y"]), "OR2x2": (0.324, ["A", "B"], ["Y"]),
    "NAND3x1": (0.594, ["A", "B", "C"], ["Y"]), "NOR3x1": (0.594, ["A", "B", "C"], ["Y"]),
    "OR3x1": (0.324, ["A", "B", "C"], ["Y"]), "AOI22x1": (0.54, ["A1", "A2", "B1", "B2"], ["Y"]),
    "OAI22x1": (0.54, ["A1", "A2", "B1", "B2"], ["Y"]), "XOR2x1": (0.648, ["A", "B"], ["Y"]),
    "HB1xp67": (0.216, ["A"], ["Y"]), "SDFHx1": (1.35, ["CLK", "D", "SE", "SI"], ["QN"]),
    "TIELOx1": (0.162, [], ["L"]), "TIEHIx1": (0.162, [], ["H"]),
}
PHYSICAL = {"FILLER": ("CORE SPACER", 0.054), "DECAPx10": ("CORE SPACER", 1.08), "TAPCELL": ("CORE WELLTAP", 0.108)}


def write_lef(path):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;']

    def macro(name, klass, width, height, inputs, outputs):
        lines.extend([f"MACRO {name}", f"  CLASS {klass} ;", "  ORIGIN 0 0 ;", f"  SIZE {width} BY {height} ;"])
        for pin, direction in [(pin, "INPUT") for pin in inputs] + [(pin, "OUTPUT") for pin in outputs]:
            lines.extend([f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                          "      LAYER M1 ;", "        RECT 0.072 0.027 0.09 0.243 ;", "    END", f"  END {pin}"])
        for pin, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            lines.extend([f"  PIN {pin}", "    DIRECTION INOUT ;", f"    USE {use} ;", f"  END {pin}"])
        lines.append(f"END {name}")

    for cell, (width, inputs, outputs) in CELLS.items():
        klass = {"TIELOx1": "CORE TIELOW", "TIEHIx1": "CORE TIEHIGH"}.get(cell, "CORE")
        macro(f"{cell}_ASAP7_75t_R", klass, width, 0.27, inputs, outputs)
    for cell, (klass, width) in PHYSICAL.items():
        macro(f"{cell}_ASAP7_75t_R", klass, width, 0.27, [], [])
    macro("fakeram_256x64", "BLOCK", 20.0, 15.0, ["clk"], ["rd_out"])
    lines.append("END LIBRARY")
    path.write_text("\n".join(lines) + "\n")
    return path


# SYNTHETIC LEVEL

class Level:
    """A small placed and routed level: four spare modules, their scan chain, and logic around them."""

    def __init__(self):
        self.cells = {}   # name -> [master, x, y, status]
        self.nets = {}    # name -> [(instance or PIN, pin)]
        for index in range(400):
            self.cells[f"u_logic/g{index}"] = ["NAND2x1", 1500 + 3000 * (index % 20), ROW * 8 * (index // 20), "PLACED"]
        for index in range(399):
            self.nets[f"n{index}"] = [(f"u_logic/g{index}", "Y"), (f"u_logic/g{index + 1}", "A")]
        self.cells["u_logic/tie0"] = ["TIEHIx1", 0, 0, "PLACED"]
        self.cells["TAP_0"] = ["TAPCELL", 0, ROW, "FIXED"]
        self.cells["FILLER_0_1"] = ["FILLER", 200, ROW * 2, "PLACED"]
        self.cells["FILLER_0_2"] = ["DECAPx10", 400, ROW * 2, "PLACED"]
        self.cells["u_ram"] = ["fakeram_256x64", 70000, 0, "FIXED"]
        self.nets["clk"] = [("PIN", "clk"), ("clkbuf_0_clk", "A")]
        self.cells["clkbuf_0_clk"] = ["BUFx2", 30000, 20000, "PLACED"]
        self.nets["clknet_0_clk"] = [("clkbuf_0_clk", "Y"), ("u_ram", "clk")]
        self.nets["hclk"] = [("PIN", "hclk")]
        self.nets["scan_en"] = [("PIN", "scan_en")]
        self.nets["scan_in"] = [("PIN", "scan_in")]
        previous = "scan_in"
        for module, (x, y, clock) in MODULES.items():
            flop = self.add_module(module, x, y, clock)
            self.nets[previous].append((flop, "SI"))
            previous = f"{flop}_qn"
            self.nets[previous] = [(flop, "QN")]
        self.nets[previous].append(("PIN", "scan_out"))

    def add_module(self, module, x, y, clock):
        def name(kind):
            return f"spare_{module}_{clock}_{kind}"

        low, high = f"{module}_tielo", f"{module}_tiehi"
        self.nets[low] = [(name("tielo"), "L")]
        self.nets[high] = [(name("tiehi"), "H")]
        for number, (kind, master) in enumerate(spares.KINDS.items()):
            self.cells[name(kind)] = [master, x, y, "FIXED"]
            x += round(CELLS[master][0] * UNITS)
            for pin in CELLS[master][1]:
                if kind == "flop" and pin != "D":
                    net = {"CLK": "clknet_0_clk" if clock == "clk" else "hclk", "SE": "scan_en"}.get(pin)
                    if net:
                        self.nets[net].append((name(kind), pin))
                else:
                    self.nets[low if number % 2 else high].append((name(kind), pin))
        return name("flop")

    def move(self, instance, pin, net):
        for members in self.nets.values():
            if (instance, pin) in members:
                members.remove((instance, pin))
        self.nets.setdefault(net, []).append((instance, pin))

    def remove(self, instance):
        del self.cells[instance]
        for members in self.nets.values():
            members[:] = [member for member in members if member[0] != instance]

    def write(self, path, cut=None):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {LEVEL} ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;", "DIEAREA ( 0 0 ) ( 100000 60000 ) ;",
                 "ROW ROW_0 asap7sc7p5t 0 0 N DO 1800 BY 1 STEP 54 0 ;",
                 "PINS 5 ;"]
        for port in ("clk", "hclk", "scan_en", "scan_in", "scan_out"):
            direction = "OUTPUT" if port == "scan_out" else "INPUT"
            lines += [f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL",
                      "      + PORT", "        + LAYER M4 ( -12 -12 ) ( 12 12 )", "        + PLACED ( 0 100 ) N ;"]
        lines += ["END PINS", f"COMPONENTS {len(self.cells)} ;"]
        for name, (master, x, y, status) in self.cells.items():
            if not master.startswith(("fakeram", "prach_")):
                master += "_ASAP7_75t_R"
            orient = "N" if y % (2 * ROW) == 0 else "FS"
            lines.append(f"    - {name} {master} + SOURCE DIST + {status} ( {x} {y} ) {orient} ;")
        lines += ["END COMPONENTS", "SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER",
                  "      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 100000 * ) ;", "END SPECIALNETS",
                  f"NETS {len(self.nets)} ;"]
        for index, (net, members) in enumerate(self.nets.items()):
            connections = " ".join(f"( {instance} {pin} )" for instance, pin in members)
            if index % 3:
                lines.append(f"    - {net} {connections} + USE SIGNAL ;")
            else:
                lines += [f"    - {net} {connections} + USE SIGNAL", "      + ROUTED M2 ( 100 200 ) ( 300 * )",
                          "      NEW M1 ( 300 200 ) VIA12 ;"]
        lines += ["END NETS", "END DESIGN"]
        text = "\n".join(lines) + "\n"
        path.write_text(text[:cut])
        return path


@pytest.fixture
def lef(tmp_path):
    return write_lef(tmp_path / "cells.lef")


def run(capsys, tmp_path, lef, level, *options, cut=None):
    layout = level.write(tmp_path / "6_final.def", cut)
    code = spares.main([str(layout), "--lef", str(lef), *options])
    output = capsys.readouterr().out
    print(output)
    return code, output


# BASE LAYOUT

def test_good_base_passes(capsys, tmp_path, lef):
    inventory = tmp_path / "spares.csv"
    code, output = run(capsys, tmp_path, lef, Level(), "--inventory", str(inventory), "--modules-min", "4",
                       "--module-distance-max", "40", "--expect-clock", "hclk")
    assert code == 0
    assert output.splitlines()[-1].startswith(f"SPARES PASS {LEVEL}: 4 modules, 84 cells (0 used)")
    assert "401 logic cells" in output
    with open(inventory) as stream:
        rows = list(csv.DictReader(stream))
    assert len(rows) == 84
    assert {row["status"] for row in rows} == {"free"}
    first = rows[0]
    assert (first["level"], first["instance"], first["module"], first["clock"], first["kind"], first["master"]) == \
        (LEVEL, "spare_m01_clk_inv_0", "m01", "clk", "inv_0", "INVx1_ASAP7_75t_R")
    assert (float(first["x_um"]), float(first["y_um"])) == (10.081, 8.235)
    assert sum(row["clock"] == "hclk" for row in rows) == 21


def test_missing_cell_fails(capsys, tmp_path, lef):
    level = Level()
    level.remove("spare_m02_clk_or3")
    code, output = run(capsys, tmp_path, lef, level)
    assert code == 1
    assert "m02 lacks or3" in output
    assert output.splitlines()[-1].startswith(f"SPARES FAIL {LEVEL}: incomplete modules")


def test_input_off_tie_fails_on_base(capsys, tmp_path, lef):
    level = Level()
    level.move("spare_m01_clk_nand2_0", "B", "n3")
    code, output = run(capsys, tmp_path, lef, level)
    assert code == 1
    assert "spare inputs off their module's ties: spare_m01_clk_nand2_0/B" in output


def test_input_on_another_modules_tie_fails(capsys, tmp_path, lef):
    level = Level()
    level.move("spare_m01_clk_nor3", "C", "m02_tielo")
    code, output = run(capsys, tmp_path, lef, level)
    assert code == 1
    assert "spare_m01_clk_nor3/C" in output
    assert "tie nets reaching other pins" in output


def test_coverage_bound(capsys, tmp_path, lef):
    code, output = run(capsys, tmp_path, lef, Level(), "--module-distance-max", "5")
    assert code == 1
    assert "SPARES FAIL prach_slice: module coverage" in output
    code, _ = run(capsys, tmp_path, lef, Level(), "--module-distance-max", "40")
    assert code == 0


def test_coverage_figures(capsys, tmp_path, lef):
    _, output = run(capsys, tmp_path, lef, Level())
    table = {line.split()[0]: line.split() for line in output.splitlines() if line.split() and
             line.split()[0] in ("module", "flop", "inv")}

    assert table["module"][1] == "4"
    width = sum(CELLS[master][0] for master in spares.KINDS.values())
    centres = [(x / UNITS + width / 2, y / UNITS + 0.135) for x, y, _ in MODULES.values()]
    logic = [(1.5 + 3 * (index % 20) + 0.162, 2.16 * (index // 20) + 0.135) for index in range(400)]
    expected = max(min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres) for x, y in logic)
    assert float(table["module"][2]) == pytest.approx(expected, abs=0.01)
    assert table["inv"][1] == "8"
    assert table["flop"][1] == "4"


def test_used_spare_passes_with_used_ok_only(capsys, tmp_path, lef):
    level = Level()
    level.move("spare_m03_clk_or2_1", "A", "n10")
    level.move("u_logic/g20", "A", "eco_1")
    level.move("spare_m03_clk_or2_1", "Y", "eco_1")
    level.move("u_logic/g30", "A", "m03_tielo")
    code, output = run(capsys, tmp_path, lef, level)
    assert code == 1
    assert "spare outputs connected: spare_m03_clk_or2_1/Y" in output
    assert "tie nets reaching other pins: spare_m03_clk_tielo drives u_logic/g30/A" in output

    inventory = tmp_path / "spares.csv"
    code, output = run(capsys, tmp_path, lef, level, "--used-ok", "--inventory", str(inventory))
    assert code == 0
    assert "84 cells (2 used)" in output
    with open(inventory) as stream:
        used = [row["instance"] for row in csv.DictReader(stream) if row["status"] == "used"]
    assert used == ["spare_m03_clk_or2_1", "spare_m03_clk_tielo"]
    free_or2 = [line for line in output.splitlines() if line.startswith("or2 ")]
    assert free_or2[0].split()[1] == "7"


def test_half_taken_spare_fails(capsys, tmp_path, lef):
    level = Level()
    level.move("spare_m03_clk_xor2", "A", "n10")
    code, output = run(capsys, tmp_path, lef, level, "--used-ok")
    assert code == 1
    assert "spares taken with the output open: spare_m03_clk_xor2/A" in output


# MODULE FAULTS

def test_unfixed_and_wrong_master_fail(capsys, tmp_path, lef):
    level = Level()
    level.cells["spare_m01_clk_buf"][0] = "BUFx2"
    level.cells["spare_m04_hclk_hold"][3] = "PLACED"
    code, output = run(capsys, tmp_path, lef, level)
    assert code == 1
    assert "spare_m01_clk_buf is BUFx2_ASAP7_75t_R, not BUFx4_ASAP7_75t_R" in output
    assert "spares not FIXED: spare_m04_hclk_hold" in output
    assert "4 modules (2 whole" in output


def test_stray_and_mixed_clock_names_fail(capsys, tmp_path, lef):
    level = Level()
    level.cells["spare_m01_clk_nand4"] = ["NAND3x1", 0, 40000, "FIXED"]
    level.cells["spare_m02_hclk_inv_0"] = level.cells.pop("spare_m02_clk_inv_0")
    for members in level.nets.values():
        members[:] = [("spare_m02_hclk_inv_0" if instance == "spare_m02_clk_inv_0" else instance, pin)
                      for instance, pin in members]
    code, output = run(capsys, tmp_path, lef, level)
    assert code == 1
    assert "stray spare names: spare_m01_clk_nand4" in output
    assert "modules on two clocks: m02 names clk and hclk" in output


def test_flop_on_the_wrong_clock_fails(capsys, tmp_path, lef):
    level = Level()
    level.move("spare_m04_hclk_flop", "CLK", "clknet_0_clk")
    code, output = run(capsys, tmp_path, lef, level)
    assert code == 1
    assert "spare flops on the wrong clock: spare_m04_hclk_flop is clocked from clk" in output


def test_flop_off_the_chain_fails(capsys, tmp_path, lef):
    level = Level()
    level.move("spare_m02_clk_flop", "QN", "dangling")
    code, output = run(capsys, tmp_path, lef, level)
    assert code == 1
    assert "spare flops off the scan chain" in output


def test_limits_fail(capsys, tmp_path, lef):
    level = Level()
    level.remove("spare_m04_hclk_tiehi")
    code, output = run(capsys, tmp_path, lef, level, "--modules-min", "4", "--expect-clock", "hclk")
    assert code == 1
    assert "too few modules: 3 whole, 4 needed" in output
    assert "no whole module on hclk" in output


# INPUTS THAT CAN'T BE CHECKED

def test_no_spares_fails(capsys, tmp_path, lef):
    level = Level()
    for name in [name for name in level.cells if name.startswith("spare_")]:
        level.remove(name)
    code, output = run(capsys, tmp_path, lef, level)
    assert code == 1
    assert output.splitlines()[-1].startswith(f"SPARES FAIL {LEVEL}: no spare cell")


def test_cut_def_fails(capsys, tmp_path, lef):
    text = Level().write(tmp_path / "whole.def").read_text()
    code, output = run(capsys, tmp_path, lef, Level(), cut=text.index("END NETS") - 200)
    assert code == 1
    assert "can't run" in output


def test_missing_master_fails(capsys, tmp_path, lef):
    level = Level()
    level.cells["u_logic/odd"] = ["AO21x1", 0, 0, "PLACED"]
    code, output = run(capsys, tmp_path, lef, level)
    assert code == 1
    assert "AO21x1_ASAP7_75t_R (1)" in output


def test_block_master_needs_block_option(capsys, tmp_path, lef):
    level = Level()
    level.cells["u_slice0"] = ["prach_slice", 80000, 40000, "FIXED"]
    code, output = run(capsys, tmp_path, lef, level)
    assert code == 1
    assert "prach_slice (1)" in output
    code, _ = run(capsys, tmp_path, lef, level, "--block", "prach_slice")
    assert code == 0

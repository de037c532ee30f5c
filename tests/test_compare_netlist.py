import json
import pathlib
import subprocess
import sys

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "eco"))

import compare_netlist  # noqa: E402

HEADER = """module prach_top (clk,
    rst_n,
    data,
    q);
 input clk;
 input rst_n;
 input [1:0] data;
 output [1:0] q;

 wire _001_;
 wire _002_;
 wire net7;
 wire \\u_seq.state[0] ;
"""

CELLS = [
    "INVx1_ASAP7_75t_R _101_ (.A(rst_n),\n    .Y(_001_));",
    "AND2x2_ASAP7_75t_R _102_ (.A(data[0]),\n    .B(_001_),\n    .Y(_002_));",
    "DFFHQNx1_ASAP7_75t_R \\u_seq.state[0]$_DFF_P_  (.CLK(clk),\n    .D(_002_),\n    .QN(\\u_seq.state[0] ));",
    "BUFx2_ASAP7_75t_R output1 (.A(\\u_seq.state[0] ),\n    .Y(q[0]));",
    "BUFx2_ASAP7_75t_R output2 (.A(data[1]),\n    .Y(net7));",
    "BUFx2_ASAP7_75t_R output3 (.A(net7),\n    .Y(q[1]));",
    "prach_slice u_slice0 (.clk(clk),\n    .fft_data({_002_,\n    data[1]}),\n    .spare());",
    "TAPCELL_ASAP7_75t_R TAP_0 ();",
]

FLOP = "\\u_seq.state[0]$_DFF_P_"


def netlist(cells=CELLS, extra_wires=()):
    wires = "".join(f" wire {name};\n" for name in extra_wires)
    return HEADER + wires + "\n" + "\n".join(" " + cell for cell in cells) + "\nendmodule\n"


def eco_netlist():
    """The flop's D moves to a new AND of the old D and a hold term."""
    cells = [cell.replace(".D(_002_)", ".D(eco_settled)") for cell in CELLS]
    cells.append("AND2x2_ASAP7_75t_R eco_hold (.A(_002_),\n    .B(_001_),\n    .Y(eco_settled));")
    return netlist(cells, ["eco_settled"])


ECO = {"added": ["eco_hold"],
       "rewired": [{"inst": FLOP.lstrip("\\"), "pin": "D", "from": "_002_", "to": "eco_settled"}],
       "nets_added": ["eco_settled"]}


def run(tmp_path, before, after, changes, *options):
    (tmp_path / "before.v").write_text(before)
    (tmp_path / "after.v").write_text(after)
    (tmp_path / "changes.json").write_text(json.dumps(changes))
    code = compare_netlist.main(["--before", str(tmp_path / "before.v"), "--after", str(tmp_path / "after.v"),
                                 "--top", "prach_top", "--changes", str(tmp_path / "changes.json"),
                                 "--out", str(tmp_path / "report.txt"), *options])
    report = (tmp_path / "report.txt").read_text()
    return code, report


def test_reader_resolves_escapes_buses_and_concatenations(tmp_path):
    (tmp_path / "a.v").write_text(netlist())
    module = compare_netlist.read_netlist(tmp_path / "a.v", "prach_top")
    assert module.pins["u_seq.state[0]$_DFF_P_"]["QN"] == "u_seq.state[0]"
    assert module.pins["u_slice0"] == {"clk": "clk", "fft_data[1]": "_002_", "fft_data[0]": "data[1]", "spare": None}
    assert module.ports["q[1]"] == "output"
    assert module.instances["TAP_0"] == "TAPCELL_ASAP7_75t_R"


def test_identical_netlists_pass(tmp_path):
    code, report = run(tmp_path, netlist(), netlist(), {"added": [], "rewired": [], "nets_added": []})
    assert code == 0
    assert report.splitlines()[-1] == "NETLIST COMPARE PASS"


def test_declared_change_passes(tmp_path):
    code, report = run(tmp_path, netlist(), eco_netlist(), ECO)
    assert code == 0, report
    assert report.splitlines()[-1] == "NETLIST COMPARE PASS"
    assert "u_seq.state[0]$_DFF_P_/D _002_ -> eco_settled" in report


def test_undeclared_rewire_fails(tmp_path):
    after = eco_netlist().replace("BUFx2_ASAP7_75t_R output3 (.A(net7)", "BUFx2_ASAP7_75t_R output3 (.A(_001_)")
    code, report = run(tmp_path, netlist(), after, ECO)
    assert code == 1
    assert report.splitlines()[-1].startswith("NETLIST COMPARE FAIL")
    assert "output3/A net7 -> _001_" in report


def test_undeclared_cell_and_master_fail(tmp_path):
    after = eco_netlist().replace("BUFx2_ASAP7_75t_R output2", "BUFx4_ASAP7_75t_R output2")
    code, report = run(tmp_path, netlist(), after, {**ECO, "added": []})
    assert code == 1
    assert "eco_hold (AND2x2_ASAP7_75t_R)" in report
    assert "output2 BUFx2_ASAP7_75t_R -> BUFx4_ASAP7_75t_R" in report


def test_declared_change_not_made_fails(tmp_path):
    code, report = run(tmp_path, netlist(), netlist(), ECO)
    assert code == 1
    assert "added instance eco_hold is not in the after netlist" in report
    assert "rewire u_seq.state[0]$_DFF_P_/D _002_ -> eco_settled: the pin stays on _002_" in report
    assert "added net eco_settled is not in the after netlist" in report


def test_renamed_net_passes_when_new_name_is_declared(tmp_path):
    after = netlist().replace("net7", "eco_net7")
    changes = {"added": [], "rewired": [], "nets_added": ["eco_net7"]}
    code, report = run(tmp_path, netlist(), after, changes)
    assert code == 0, report
    assert "net7 -> eco_net7 (2 pins)" in report
    code, report = run(tmp_path, netlist(), after, {"added": [], "rewired": [], "nets_added": []})
    assert code == 1


def test_physical_cells_fail_unless_allowed(tmp_path):
    after = netlist([cell for cell in CELLS if "TAP_0" not in cell]
                    + ["FILLERxp5_ASAP7_75t_R FILLER_1 ();", "TAPCELL_ASAP7_75t_R TAP_0 ();"])
    changes = {"added": [], "rewired": [], "nets_added": []}
    code, report = run(tmp_path, netlist(), after, changes)
    assert code == 1
    assert "added FILLER_1 (FILLERxp5_ASAP7_75t_R)" in report
    code, report = run(tmp_path, netlist(), after, changes, "--allow-physical", "FILLER*")
    assert code == 0, report


@pytest.mark.parametrize("fault", [
    lambda text: text.replace("endmodule", ""),
    lambda text: text.replace(".Y(_002_));", ".Y(_002_);"),
    lambda text: text.replace(".A(data[1]),", "data[1],"),
    lambda text: text.replace("output3", "output2"),
    lambda text: text.replace("module prach_top", "module prach_core"),
    lambda text: text.replace("wire net7;", "wire net7 @;"),
    lambda text: "",
])
def test_malformed_netlist_fails(tmp_path, fault):
    code, report = run(tmp_path, netlist(), fault(netlist()), {"added": [], "rewired": [], "nets_added": []})
    assert code == 1
    assert report.splitlines()[-1].startswith("NETLIST COMPARE FAIL")


@pytest.mark.parametrize("changes", [
    {"added": "eco_hold"},
    {"rewired": [{"inst": "x", "pin": "D"}]},
    {"nets_add": ["eco_settled"]},
])
def test_malformed_changes_fail(tmp_path, changes):
    code, _ = run(tmp_path, netlist(), netlist(), changes)
    assert code == 1


def test_command_exits_one_on_missing_file(tmp_path):
    (tmp_path / "changes.json").write_text("{}")
    command = [sys.executable, str(REPOSITORY / "eco" / "compare_netlist.py"), "--before", str(tmp_path / "none.v"),
               "--after", str(tmp_path / "none.v"), "--top", "prach_top", "--changes", str(tmp_path / "changes.json"),
               "--out", str(tmp_path / "report.txt")]
    completed = subprocess.run(command, capture_output=True, text=True)
    assert completed.returncode == 1
    assert completed.stdout.splitlines()[-1].startswith("NETLIST COMPARE FAIL")


def test_a_fix_and_a_round_after_it_merge(tmp_path):
    # the fix adds eco_hold; a round then resizes it and another cell, and resizes output1 twice
    after = eco_netlist().replace("AND2x2_ASAP7_75t_R eco_hold", "AND2x4_ASAP7_75t_R eco_hold")
    after = after.replace("BUFx2_ASAP7_75t_R output1", "BUFx4_ASAP7_75t_R output1")
    (tmp_path / "fix.json").write_text(json.dumps(ECO))
    (tmp_path / "round1.json").write_text(json.dumps({"remastered": [
        {"inst": "eco_hold", "from": "AND2x2_ASAP7_75t_R", "to": "AND2x4_ASAP7_75t_R"},
        {"inst": "output1", "from": "BUFx2_ASAP7_75t_R", "to": "BUFx3_ASAP7_75t_R"}]}))
    (tmp_path / "round2.json").write_text(json.dumps({"remastered": [
        {"inst": "output1", "from": "BUFx3_ASAP7_75t_R", "to": "BUFx4_ASAP7_75t_R"}]}))
    (tmp_path / "before.v").write_text(netlist())
    (tmp_path / "after.v").write_text(after)
    arguments = ["--before", str(tmp_path / "before.v"), "--after", str(tmp_path / "after.v"), "--top", "prach_top",
                 "--out", str(tmp_path / "report.txt"), "--changes"]
    lists = [str(tmp_path / name) for name in ("fix.json", "round1.json", "round2.json")]
    assert compare_netlist.main(arguments + lists) == 0, (tmp_path / "report.txt").read_text()
    # without the rounds' lists the resizes are undeclared
    assert compare_netlist.main(arguments + lists[:1]) == 1
    # a round left out shows as a declared change not found
    assert compare_netlist.main(arguments + [lists[0], lists[2]]) == 1
    # a list that does not follow on from the one before it is refused
    (tmp_path / "round2_bad.json").write_text(json.dumps({"remastered": [
        {"inst": "output1", "from": "BUFx2_ASAP7_75t_R", "to": "BUFx4_ASAP7_75t_R"}]}))
    assert compare_netlist.main(arguments + lists[:2] + [str(tmp_path / "round2_bad.json")]) == 1
    assert "an earlier list left it BUFx3_ASAP7_75t_R" in (tmp_path / "report.txt").read_text()

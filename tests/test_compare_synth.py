import pathlib
import subprocess
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = REPOSITORY / "eco" / "compare_synth.py"


def netlist(registers, gates):
    lines = ["module prach_top (clk, a, y);", "  input clk;", "  input a;", "  output y;"]
    for name in registers:
        lines.append(f"  DFFHQNx1_ASAP7_75t_R \\{name}$_DFF_P_  (.CLK(clk), .D(a), .QN(y));")
    for index, master in enumerate(gates):
        lines.append(f"  {master} _{index}_ (.A(a), .Y(y));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run(tmp_path, frozen, new):
    (tmp_path / "frozen.v").write_text(frozen)
    (tmp_path / "new.v").write_text(new)
    return subprocess.run([sys.executable, str(SCRIPT), "--frozen", str(tmp_path / "frozen.v"), "--new",
                           str(tmp_path / "new.v"), "--out", str(tmp_path / "report.txt")],
                          capture_output=True, text=True)


def test_same_registers_pass(tmp_path):
    result = run(tmp_path, netlist(["u_a.q[0]", "u_a.q[1]"], ["INVx1_ASAP7_75t_R"]),
                 netlist(["u_a.q[0]", "u_a.q[1]"], ["INVx1_ASAP7_75t_R", "OR2x2_ASAP7_75t_R"]))
    assert result.returncode == 0
    report = (tmp_path / "report.txt").read_text()
    assert "SYNTH COMPARE PASS" in report
    assert "OR2x2_ASAP7_75t_R 0 1" in report


def test_lost_register_fails(tmp_path):
    result = run(tmp_path, netlist(["u_a.q[0]", "u_a.q[1]"], []), netlist(["u_a.q[0]"], []))
    assert result.returncode == 1
    assert "u_a.q[1]$_DFF_P_" in (tmp_path / "report.txt").read_text()


def test_unreadable_netlist_fails(tmp_path):
    result = run(tmp_path, "garbage\n", netlist(["u_a.q[0]"], []))
    assert result.returncode == 1
    assert "SYNTH COMPARE FAIL" in result.stdout

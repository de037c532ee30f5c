import importlib.util
import pathlib

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
SPEC = importlib.util.spec_from_file_location("bypass_spare_flops", REPOSITORY / "checks/bypass_spare_flops.py")
bypass_spare_flops = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(bypass_spare_flops)

# A chain: flop a -> spare flop m00 -> buffer -> flop b, and a logic flop c
CHAIN = """module top (clk, scan_en, scan_in, d, q);
  input clk;
  input scan_en;
  input scan_in;
  input d;
  output q;
  wire qa;
  wire qs;
  wire qb;
  wire lo;
  SDFHx1_ASAP7_75t_R a (.CLK(clk),
    .QN(qa),
    .D(d),
    .SE(scan_en),
    .SI(scan_in));
  TIELOx1_ASAP7_75t_R spare_m00_clk_tielo (.L(lo));
  SDFHx1_ASAP7_75t_R spare_m00_clk_flop (.CLK(clk),
    .QN(qs),
    .D(lo),
    .SE(scan_en),
    .SI(qa));
  BUFx2_ASAP7_75t_R rebuffer1 (.A(qs),
    .Y(qb));
  SDFHx1_ASAP7_75t_R b (.CLK(clk),
    .QN(q),
    .D(qa),
    .SE(scan_en),
    .SI(qb));
endmodule
"""


def run(tmp_path, capsys, text, top="top"):
    source = tmp_path / "in.v"
    source.write_text(text)
    target = tmp_path / "out.v"
    code = bypass_spare_flops.main([str(source), str(target), "--top", top])
    output = capsys.readouterr().out
    return code, output, target.read_text() if target.is_file() else ""


def test_spare_flop_on_the_chain_is_bypassed(tmp_path, capsys):
    code, output, result = run(tmp_path, capsys, CHAIN)
    assert code == 0
    assert "SPARE FLOPS: 1 of 1 bypassed on the copy, 0 kept" in output
    assert "spare_m00_clk_flop" not in result
    assert "rebuffer1 (.A(qa)," in result
    # the rest of the netlist is untouched
    assert result.count("SDFHx1") == 2 and ".SI(qb)" in result and ".D(qa)" in result


def test_spare_flop_that_serves_logic_is_kept(tmp_path, capsys):
    # a fix took the flop: its output drives b's D
    text = CHAIN.replace(".D(qa),\n    .SE(scan_en),\n    .SI(qb)", ".D(qs),\n    .SE(scan_en),\n    .SI(qb)")
    code, output, result = run(tmp_path, capsys, text)
    assert code == 0
    assert "kept spare_m00_clk_flop: its output reaches b/D" in output
    assert "SPARE FLOPS: 0 of 1 bypassed on the copy, 1 kept" in output
    assert result == text


def test_spare_flop_on_a_port_is_kept(tmp_path, capsys):
    text = CHAIN.replace("output q;", "output q;\n  output qs;").replace("(clk, scan_en,", "(clk, qs, scan_en,")
    code, output, _ = run(tmp_path, capsys, text)
    assert code == 0
    assert "kept spare_m00_clk_flop: its output reaches port qs" in output


def test_two_spare_flops_in_a_row(tmp_path, capsys):
    text = CHAIN.replace("""  BUFx2_ASAP7_75t_R rebuffer1""", """  SDFHx1_ASAP7_75t_R spare_m01_clk_flop (.CLK(clk),
    .QN(qt),
    .D(lo),
    .SE(scan_en),
    .SI(qs));
  BUFx2_ASAP7_75t_R rebuffer1""").replace("rebuffer1 (.A(qs),", "rebuffer1 (.A(qt),")
    code, output, result = run(tmp_path, capsys, text)
    assert code == 0
    assert "SPARE FLOPS: 2 of 2 bypassed on the copy, 0 kept" in output
    assert "spare_m0" not in result.replace("spare_m00_clk_tielo", "")
    assert "rebuffer1 (.A(qa)," in result


def test_escaped_scan_in_keeps_its_end(tmp_path, capsys):
    text = CHAIN.replace("(qa)", "(\\a.q[3] )").replace("wire qa;", "wire \\a.q[3] ;")
    code, _, result = run(tmp_path, capsys, text)
    assert code == 0
    assert "rebuffer1 (.A(\\a.q[3] )," in result


def test_bad_inputs_fail(tmp_path, capsys):
    code, output, _ = run(tmp_path, capsys, CHAIN, top="other")
    assert code == 1 and "SPARE FLOPS FAIL" in output and "no module other" in output
    missing = tmp_path / "missing.v"
    code = bypass_spare_flops.main([str(missing), str(tmp_path / "out.v"), "--top", "top"])
    assert code == 1 and "missing input" in capsys.readouterr().out


def test_unread_instance_fails(tmp_path, capsys):
    # an instance whose connection list does not close is not read, and the count shows it
    text = CHAIN.replace("    .Y(qb));", "    .Y(qb)")
    code, output, _ = run(tmp_path, capsys, text)
    assert code == 1 and "SPARE FLOPS FAIL" in output and "instances" in output

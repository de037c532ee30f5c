import pathlib
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "checks"))

import port_trace  # noqa: E402

PORTS = [("clk", 1), ("valid", 1), ("data", 8)]


def trace(data, codes=("!", "\"", "#"), skip=(), half_period=500):
    """A trace of len(data) clock cycles; data changes just after each rising edge."""
    names = [name for name, _ in PORTS]
    lines = ["$version test $end", "$timescale 1ps $end", " $scope module prach_tb $end",
             "  $scope module u_port_probe $end"]
    for (name, width), code in zip(PORTS, codes):
        if name not in skip:
            suffix = f" [{width - 1}:0]" if width > 1 else ""
            lines.append(f"   $var wire {width} {code} {name}{suffix} $end")
    lines += ["  $upscope $end", " $upscope $end", "$enddefinitions $end", "", "#0"]
    code = dict(zip(names, codes))
    lines += [f"0{code['clk']}", f"0{code['valid']}", f"b{0:08b} {code['data']}"]
    for index, value in enumerate(data):
        rise = (2 * index + 1) * half_period
        lines += [f"#{rise}", f"1{code['clk']}", f"#{rise + 10}", f"1{code['valid']}", f"b{value:08b} {code['data']}",
                  f"#{rise + half_period}", f"0{code['clk']}"]
    return "\n".join(lines) + "\n"


DATA = [3, 7, 7, 200, 0, 255, 18, 18, 1, 64]


def compare(tmp_path, reference, current, ports=PORTS):
    (tmp_path / "reference.vcd").write_text(reference)
    (tmp_path / "current.vcd").write_text(current)
    return port_trace.compare_traces(tmp_path / "reference.vcd", tmp_path / "current.vcd", ports)


def test_equal_traces_match(tmp_path):
    result = compare(tmp_path, trace(DATA), trace(DATA))
    assert result.error is None
    assert result.mismatch is None
    assert result.cycles == len(DATA)


def test_other_codes_same_values_match(tmp_path):
    result = compare(tmp_path, trace(DATA), trace(DATA, codes=("a", "b", "%")))
    assert result.error is None and result.mismatch is None


def test_one_bit_at_one_cycle_fails(tmp_path):
    changed = list(DATA)
    changed[6] ^= 0x10
    result = compare(tmp_path, trace(DATA), trace(changed))
    assert result.error is None
    assert result.mismatch == (6510, "data", f"{DATA[6]:08b}", f"{changed[6]:08b}")


def test_change_a_cycle_late_fails(tmp_path):
    late = DATA[:4] + [DATA[3]] + DATA[5:]
    result = compare(tmp_path, trace(DATA), trace(late))
    assert result.mismatch == (4510, "data", f"{DATA[4]:08b}", "unchanged")


def test_missing_port_fails(tmp_path):
    result = compare(tmp_path, trace(DATA), trace(DATA, skip=("valid",)))
    assert result.error is not None and "valid" in result.error


def test_wrong_width_fails(tmp_path):
    narrow = trace(DATA).replace("$var wire 8 # data [7:0] $end", "$var wire 4 # data [3:0] $end")
    result = compare(tmp_path, trace(DATA), narrow)
    assert result.error is not None and "data" in result.error


def test_truncated_trace_fails(tmp_path):
    full = trace(DATA)
    lines = full.splitlines(keepends=True)
    cut = "".join(lines[:len(lines) * 2 // 3])
    result = compare(tmp_path, full, cut)
    assert result.error is None
    assert result.mismatch is not None
    assert result.mismatch[3] == "end of trace"


def test_trace_cut_inside_a_line_fails(tmp_path):
    full = trace(DATA)
    result = compare(tmp_path, full, full[:full.rindex("b") + 4])
    assert result.error is not None


def test_trace_cut_inside_its_header_fails(tmp_path):
    full = trace(DATA)
    result = compare(tmp_path, full, full[:full.index("$enddefinitions")])
    assert result.error is not None and "header" in result.error


def test_empty_traces_fail(tmp_path):
    header = trace([]).split("#0")[0]
    result = compare(tmp_path, header, header)
    assert result.error is not None


def test_garbage_line_fails(tmp_path):
    broken = trace(DATA).replace("#2510\n", "#2510\n?what\n")
    result = compare(tmp_path, trace(DATA), broken)
    assert result.error is not None


def test_same_garbage_in_both_fails(tmp_path):
    broken = trace(DATA).replace("#2510\n", "#2510\n?what\n")
    result = compare(tmp_path, broken, broken)
    assert result.error is not None and "?what" in result.error


def test_same_cut_in_both_fails(tmp_path):
    full = trace(DATA)
    cut = full[:full.rindex("b") + 4]
    result = compare(tmp_path, cut, cut)
    assert result.error is not None and "inside a line" in result.error


def test_same_missing_port_in_both_fails(tmp_path):
    narrow = trace(DATA, skip=("data",))
    result = compare(tmp_path, narrow, narrow)
    assert result.error is not None and "data" in result.error


def test_missing_file_fails(tmp_path):
    (tmp_path / "reference.vcd").write_text(trace(DATA))
    result = port_trace.compare_traces(tmp_path / "reference.vcd", tmp_path / "absent.vcd", PORTS)
    assert result.error is not None


def test_ports_of_the_top():
    ports = dict(port_trace.read_ports(REPOSITORY / "rtl" / "prach_top.sv"))
    assert len(ports) == 41
    assert ports["rpt_data"] == 64 and ports["fft3_occasion"] == 2 and ports["scan_out"] == 44
    assert ports["clk"] == 1

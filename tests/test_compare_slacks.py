import pathlib
import subprocess
import sys

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "eco"))

import compare_slacks  # noqa: E402

ENDPOINTS = [f"u_core.r{index}_reg/D" for index in range(6)]


def table(slacks, holds, cut=None):
    lines = ["sdc\tcreate_clock clk"]
    for endpoint, slack in zip(ENDPOINTS, slacks):
        lines.append(f"slack\tmax\tsetup\t0\t{slack:.6f}\t{endpoint}\tu_core.launch_reg/CLK")
    lines.append(f"worst\tmax\t{min(slacks):.6f}")
    for endpoint, slack in zip(ENDPOINTS, holds):
        lines.append(f"slack\tmin\thold\t0\t{slack:.6f}\t{endpoint}\tu_core.launch_reg/CLK")
    lines.append(f"worst\tmin\t{min(holds):.6f}")
    lines.append("end")
    return "\n".join(lines)[:cut] + "\n"


SETUP = [-0.003, 0.002, 0.010, 0.020, 0.040, 0.100]
HOLD = [0.008, 0.009, 0.012, 0.020, 0.030, 0.050]


def run(tmp_path, signoff, round_, *options):
    (tmp_path / "signoff.tsv").write_text(signoff)
    (tmp_path / "round.tsv").write_text(round_)
    return compare_slacks.main(["--signoff", str(tmp_path / "signoff.tsv"), "--round", str(tmp_path / "round.tsv"),
                                *options])


def test_equal_tables_pass(tmp_path, capsys):
    assert run(tmp_path, table(SETUP, HOLD), table(SETUP, HOLD), "--check", "setup", "--limit-ps", "2") == 0
    assert "max |diff| 0.0 ps" in capsys.readouterr().out


def test_difference_within_limit_passes(tmp_path, capsys):
    shifted = [slack + 0.0015 for slack in HOLD]
    assert run(tmp_path, table(SETUP, HOLD), table(SETUP, shifted), "--check", "hold", "--limit-ps", "2") == 0
    assert "max |diff| 1.5 ps" in capsys.readouterr().out


def test_difference_over_limit_fails(tmp_path, capsys):
    shifted = SETUP[:2] + [SETUP[2] - 0.0025] + SETUP[3:]
    assert run(tmp_path, table(SETUP, HOLD), table(shifted, HOLD), "--check", "setup", "--limit-ps", "2") == 1
    assert "exceeds" in capsys.readouterr().out


def test_missing_endpoint_fails(tmp_path, capsys):
    signoff = table(SETUP, HOLD)
    round_ = "\n".join(line for line in signoff.splitlines() if ENDPOINTS[3] not in line or "\tmin\t" in line)
    assert run(tmp_path, signoff, round_ + "\n", "--check", "setup") == 1
    assert f"no setup slack at {ENDPOINTS[3]}" in capsys.readouterr().out


def test_endpoints_beyond_count_are_not_needed(tmp_path):
    signoff = table(SETUP, HOLD)
    round_ = "\n".join(line for line in signoff.splitlines() if ENDPOINTS[5] not in line)
    assert run(tmp_path, signoff, round_ + "\n", "--check", "setup", "--count", "5") == 0


@pytest.mark.parametrize("cut", [-60, -200, 150])
def test_truncated_round_fails(tmp_path, cut):
    assert run(tmp_path, table(SETUP, HOLD), table(SETUP, HOLD, cut=cut), "--check", "hold") == 1


def test_unparsed_slack_fails(tmp_path, capsys):
    round_ = table(SETUP, HOLD).replace("0.010000", "0.01O000")
    assert run(tmp_path, table(SETUP, HOLD), round_, "--check", "setup") == 1
    assert "FAIL" in capsys.readouterr().out


def test_empty_signoff_fails(tmp_path):
    assert run(tmp_path, "", table(SETUP, HOLD), "--check", "setup") == 1


def test_command_exits_one_on_missing_file(tmp_path):
    command = [sys.executable, str(REPOSITORY / "eco" / "compare_slacks.py"), "--signoff", str(tmp_path / "none.tsv"),
               "--round", str(tmp_path / "none.tsv"), "--check", "setup"]
    assert subprocess.run(command, capture_output=True, text=True).returncode == 1

import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "checks" / "idle_power.py"
DEF = """VERSION 5.8 ;
COMPONENTS 3 ;
    - u_bank0 fakeram_256x64 + FIXED ( 0 0 ) N ;
    - u_bank1 fakeram_256x64 + FIXED ( 0 0 ) N ;
    - u_store fakeram7_128x64 + FIXED ( 0 0 ) N ;
END COMPONENTS
"""
LIMITS = '[power]\ncorner = "FF"\nmacro_mw = { fakeram_256x64 = 2.0, fakeram7_128x64 = 1.2 }\n'


def report(tmp_path, name, power):
    path = tmp_path / f"{name}.json"
    figures = {} if power is None else {"power_mw": power}
    path.write_text(json.dumps({"figures": figures}))
    return path


def run(tmp_path, busy, idle_top, idle_part):
    (tmp_path / "part.def").write_text(DEF)
    (tmp_path / "part.toml").write_text(LIMITS)
    part = f"part={report(tmp_path, 'part', idle_part)}:2:{tmp_path / 'part.def'}:{tmp_path / 'part.toml'}"
    return subprocess.run([sys.executable, str(SCRIPT), "--busy", str(report(tmp_path, "busy", busy)),
                           "--idle-top", str(report(tmp_path, "top", idle_top)), "--partition", part],
                          capture_output=True, text=True)


def test_passes_under_the_limit(tmp_path):
    # stated 2 x 5.2 = 10.4 mW; busy net 89.6, idle net 1 + 2 x 5.2 + 2 x 2 - 10.4 = 5
    result = run(tmp_path, 100.0, 1.0, 7.2)
    assert result.returncode == 0, result.stdout
    assert "IDLE POWER PASS" in result.stdout
    assert "10.40" in result.stdout


def test_fails_over_the_limit(tmp_path):
    result = run(tmp_path, 100.0, 5.0, 20.0)
    assert result.returncode == 1
    assert "IDLE POWER FAIL" in result.stdout


def test_fails_without_a_figure(tmp_path):
    result = run(tmp_path, 100.0, None, 7.2)
    assert result.returncode == 1
    assert "no power figure" in result.stdout


def test_fails_on_a_missing_report(tmp_path):
    (tmp_path / "part.def").write_text(DEF)
    (tmp_path / "part.toml").write_text(LIMITS)
    result = subprocess.run([sys.executable, str(SCRIPT), "--busy", str(tmp_path / "none.json"),
                             "--idle-top", str(report(tmp_path, "top", 1.0)),
                             "--partition", f"part={report(tmp_path, 'part', 7.2)}:2:{tmp_path / 'part.def'}:"
                             f"{tmp_path / 'part.toml'}"], capture_output=True, text=True)
    assert result.returncode == 1
    assert "no report" in result.stdout

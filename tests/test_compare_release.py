import pathlib
import struct
import sys

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "eco"))

import compare_release  # noqa: E402


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def stream(date, name=b"TOPCELL"):
    dates = struct.pack(">12H", *([date] * 12))
    return (record(0x0002, struct.pack(">H", 600)) + record(0x0102, dates) + record(0x0206, b"LIB\0")
            + record(0x0502, dates) + record(0x0606, name + b"\0" * (len(name) % 2)) + record(0x0700)
            + record(0x0400))


def test_dates_alone_differ(tmp_path):
    (tmp_path / "a.gds").write_bytes(stream(2025))
    (tmp_path / "b.gds").write_bytes(stream(2026))
    assert compare_release.compare(tmp_path / "a.gds", tmp_path / "b.gds") == "identical but for dates"


def test_content_differs(tmp_path):
    (tmp_path / "a.gds").write_bytes(stream(2025))
    (tmp_path / "b.gds").write_bytes(stream(2025, b"OTHERCEL"))
    assert compare_release.compare(tmp_path / "a.gds", tmp_path / "b.gds") == "differs"


def test_spef_date_line(tmp_path):
    (tmp_path / "a.spef").write_text('*SPEF "IEEE 1481-1998"\n*DATE "11:42:14"\n*D_NET n1 0.1\n')
    (tmp_path / "b.spef").write_text('*SPEF "IEEE 1481-1998"\n*DATE "12:00:00"\n*D_NET n1 0.1\n')
    (tmp_path / "c.spef").write_text('*SPEF "IEEE 1481-1998"\n*DATE "12:00:00"\n*D_NET n1 0.2\n')
    assert compare_release.compare(tmp_path / "a.spef", tmp_path / "b.spef") == "identical but for dates"
    assert compare_release.compare(tmp_path / "a.spef", tmp_path / "c.spef") == "differs"


def test_truncated_stream_fails(tmp_path):
    (tmp_path / "a.gds").write_bytes(stream(2025))
    (tmp_path / "b.gds").write_bytes(stream(2026)[:-6])
    with pytest.raises(ValueError):
        compare_release.compare(tmp_path / "a.gds", tmp_path / "b.gds")


def test_missing_file(tmp_path):
    (tmp_path / "a.gds").write_bytes(stream(2025))
    assert compare_release.compare(tmp_path / "a.gds", tmp_path / "none.gds") == "missing"


def test_whole_run_fails_on_missing_build(tmp_path):
    sys.argv = ["compare_release.py", "--before", str(tmp_path / "old"), "--after", str(tmp_path / "new"),
                "--out", str(tmp_path / "report.txt")]
    assert compare_release.main() == 1
    assert "RELEASE COMPARE FAIL" in (tmp_path / "report.txt").read_text()

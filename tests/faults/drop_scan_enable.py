# Deliberate test bug: one scan flop of the slice loses its scan enable, so its chain captures data in shift mode.
import re
from pathlib import Path

layouts = [Path("build/flow/prach_slice/prach_slice.place.def"),
           Path("build/flow/prach_slice/results/asap7/prach_slice/base/6_final.def")]
damaged = 0
for layout in layouts:
    if not layout.exists():
        continue
    text = layout.read_text()
    flop = re.search(r"^\s+- (align_go_q\S*) SDFH", text, re.M)
    if not flop:
        raise SystemExit(f"no scan flop align_go_q in {layout}")
    connection = f"( {flop.group(1)} SE )"
    if text.count(connection) != 1:
        raise SystemExit(f"{connection} is not on one net of {layout}")
    layout.write_text(text.replace(connection, ""))
    damaged += 1
if not damaged:
    raise SystemExit("no layout of the slice to damage")

# Deliberate test bug: a register of the placed slice takes another register's next state.
import re
from pathlib import Path

layout = Path("build/flow/prach_slice/prach_slice.place.def")
text = layout.read_text()
flops = re.findall(r"^\s+- (\S+) SDFH\w+ ", text, re.M)
victim, donor = flops[10], flops[-10]
connection = f"( {victim} D )"
if text.count(connection) != 1 or text.count(f"( {donor} D )") != 1:
    raise SystemExit(f"{victim}/D or {donor}/D is not on one net")
text = text.replace(connection, "")
net_start = text.rfind("\n    - ", 0, text.index(f"( {donor} D )")) + len("\n    - ")
name_end = text.index(" ", net_start)
layout.write_text(text[:name_end] + " " + connection + text[name_end:])

# Deliberate test bug: bank B's first SRAM is turned to face east, into the core edge, in the placed slice.
import re
from pathlib import Path

layout = Path("build/flow/prach_slice/prach_slice.place.def")
text = layout.read_text()
pattern = re.compile(r"(- u_bank\.g_sram\\\[2\\\]\.u_sram\.u_ram fakeram_256x64 \+ \w+ \( -?\d+ -?\d+ \) )N ;")
text, count = pattern.subn(r"\1FN ;", text)
if count != 1:
    raise SystemExit(f"bank B's first SRAM is not placed facing west in {layout}")
layout.write_text(text)

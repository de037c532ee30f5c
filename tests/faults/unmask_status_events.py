# Deliberate test bug: the top no longer gates the slices' status event bits with the settle count.
from pathlib import Path

top = Path("rtl/prach_top.sv")
text = top.read_text()
masked = "ports_settled & status_q"
if text.count(masked) != 4:
    raise SystemExit(f"{top} does not gate four status fields with the settle count")
top.write_text(text.replace(masked, "status_q"))

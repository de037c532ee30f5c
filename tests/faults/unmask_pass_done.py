# Deliberate test bug: the top no longer gates the slices' pass-done bits with the settle count.
from pathlib import Path

top = Path("rtl/prach_top.sv")
text = top.read_text()
masked = "pass_done[s] = ports_settled & status_q[s][2];"
if text.count(masked) != 1:
    raise SystemExit(f"{top} does not gate the pass-done bits with the settle count")
top.write_text(text.replace(masked, "pass_done[s] = status_q[s][2];"))

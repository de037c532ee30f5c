# Deliberate test bug: release 1.2's patch no longer gates the slices' pass-done bits with the settle count.
from pathlib import Path

patch = Path("eco/reset_status.patch")
text = patch.read_text()
masked = "+      pass_done[s] = ports_settled & status_q[s][2];"
if text.count(masked) != 1:
    raise SystemExit(f"{patch} does not gate the pass-done bits with the settle count")
patch.write_text(text.replace(masked, "+      pass_done[s] = status_q[s][2];"))

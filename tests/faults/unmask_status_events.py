# Deliberate test bug: release 1.2's patch no longer gates the slices' status event bits with the settle count.
from pathlib import Path

patch = Path("eco/reset_status.patch")
text = patch.read_text()
masked = "ports_settled & status_q"
if text.count(masked) != 4:
    raise SystemExit(f"{patch} does not gate four status fields with the settle count")
patch.write_text(text.replace(masked, "status_q"))

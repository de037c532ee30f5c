# Deliberate test bug: the slice's slow-corner parasitics are empty in the copy of its sign-off results.
from pathlib import Path

parasitics = Path("build/signoff-results/prach_slice/parasitics/SS.spef")
if not parasitics.exists():
    raise SystemExit(f"{parasitics} is missing before the fault")
parasitics.write_text("")

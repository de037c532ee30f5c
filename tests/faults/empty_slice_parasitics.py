# Deliberate test bug: the slice's slow-corner parasitics come out of its sign-off run empty.
from pathlib import Path

parasitics = Path("build/signoff/prach_slice/parasitics/SS.spef")
if not parasitics.exists():
    raise SystemExit(f"{parasitics} is missing before the fault")
parasitics.write_text("")

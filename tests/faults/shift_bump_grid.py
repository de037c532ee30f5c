# Deliberate test bug: the VSS bumps move 5 um off their half-pitch offset from the VDD bumps in x.
from pathlib import Path

definitions = Path("flow/bumps.py")
text = definitions.read_text()
old = '"VSS": (40.0, 40.0)'
if old not in text:
    raise SystemExit(f"{definitions} does not define the VSS bumps at (40, 40)")
definitions.write_text(text.replace(old, '"VSS": (35.0, 40.0)'))

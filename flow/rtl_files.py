import json
import sys
from pathlib import Path

level = sys.argv[1]
description = Path("design.json") if level == "prach_top" else Path("designs") / f"{level}.json"
if not description.exists():
    sys.exit(f"{description} is missing")
design = json.loads(description.read_text())
print(" ".join(design["files"]))

import argparse
import fnmatch
import hashlib
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("stamp")
parser.add_argument("files", nargs="*")
parser.add_argument("--settings", nargs="*", default=[], help="make files whose assignments are read")
parser.add_argument("--names", nargs="*", default=["*"], help="variables of this stage")
parser.add_argument("--except", dest="excluded", nargs="*", default=[], help="variables of later stages")
parser.add_argument("--value", nargs="*", default=[], help="settings given on the make command line")
options = parser.parse_args()


def wanted(name):
    if not any(fnmatch.fnmatchcase(name, pattern) for pattern in options.names):
        return False
    return not any(fnmatch.fnmatchcase(name, pattern) for pattern in options.excluded)


# Assignments with their continuation lines, for the variables that this stage reads
def assignments(path):
    chosen = []
    keep = False
    continued = False
    for line in path.read_text().splitlines():
        if not continued:
            match = re.match(r"\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?+]?=", line)
            keep = bool(match) and wanted(match.group(1))
        if keep:
            chosen.append(line)
        continued = line.endswith("\\")
    return chosen


digest = hashlib.sha256()
for name in options.files:
    path = Path(name)
    if not path.is_file():
        sys.exit(f"stamp {options.stamp}: input {name} is missing")
    digest.update(f"file {name}\n".encode())
    digest.update(path.read_bytes())
for name in options.settings:
    path = Path(name)
    if not path.is_file():
        sys.exit(f"stamp {options.stamp}: settings {name} are missing")
    digest.update(f"settings {name}\n".encode())
    digest.update("\n".join(assignments(path)).encode())
for value in options.value:
    digest.update(f"value {value}\n".encode())

# The stamp is written only when the content changed, so that its date moves only then
stamp = Path(options.stamp)
text = digest.hexdigest() + "\n"
if not stamp.is_file() or stamp.read_text() != text:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp {stamp}: inputs changed")

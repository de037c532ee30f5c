# Deliberate test bug: one net of the combiner that a register drives loses its parasitics in the copy of
# the combiner's sign-off results, at both corners, so that flat timing finds an unannotated driver on a
# timed path while every other input is whole.
import re
from pathlib import Path

FOLDER = Path("build/signoff-results/prach_combiner/parasitics")
DRIVER = re.compile(r"^\*I (\S+):QN O\b", re.M)


def chosen(text):
    """The first net in the file whose driver is a register's output."""
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text.split("*PORTS")[0], re.M))
    for section in re.split(r"(?=^\*D_NET )", text, flags=re.M):
        if section.startswith("*D_NET ") and DRIVER.search(section.split("*CAP")[0]):
            net = section.split()[1]
            return section, names.get(net.lstrip("*"), net)
    raise SystemExit("no net driven by a register in the parasitics")


picked = None
for corner in ("SS", "FF"):
    spef = FOLDER / f"{corner}.spef"
    if not spef.exists() or spef.stat().st_size == 0:
        raise SystemExit(f"{spef} is missing or empty before the fault")
    text = spef.read_text()
    section, name = chosen(text)
    if picked not in (None, name):
        raise SystemExit(f"the corners' files name different first nets: {picked} and {name}")
    picked = name
    spef.write_text(text.replace(section, "", 1))
print(f"removed the parasitics of {picked} from the combiner's SS and FF files")

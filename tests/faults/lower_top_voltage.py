# Deliberate test bug: one cell of the top sees VDD 2.9% low in its sign-off static drop, as make keeps it for the own checks.
import csv
from pathlib import Path

voltages = Path("build/signoff-results/prach_top/ir/VDD.voltage.csv")
with open(voltages) as stream:
    rows = list(csv.DictReader(stream))
if not rows:
    raise SystemExit(f"{voltages} holds no voltages")
supply = max(float(row["Voltage"]) for row in rows)
rows[len(rows) // 2]["Voltage"] = f"{supply * (1 - 0.029):.6f}"
with open(voltages, "w", newline="") as stream:
    writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(rows)

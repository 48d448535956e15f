# Copy of one sign-off ir folder in which one VDD node sits 2% of the supply below it.
import csv
import os
import re
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]
os.makedirs(target, exist_ok=True)
for name in ("VDD.log", "VSS.log", "VSS.voltage.csv"):
    shutil.copy(os.path.join(source, name), target)

with open(os.path.join(source, "VDD.voltage.csv")) as stream:
    rows = list(csv.DictReader(stream))
with open(os.path.join(source, "VDD.log")) as stream:
    supply = float(re.search(r"Supply voltage\s*:\s*(\S+)", stream.read()).group(1))
rows[len(rows) // 2]["Voltage"] = f"{0.98 * supply:.6f}"
with open(os.path.join(target, "VDD.voltage.csv"), "w", newline="") as stream:
    writer = csv.DictWriter(stream, fieldnames=list(rows[0].keys()))
    writer.writeheader()
    writer.writerows(rows)

#!/usr/bin/env python3
# ==========================================================================
# scale_currents.py: partition drop run with one net's currents scaled
# ==========================================================================

import argparse
import csv
import os
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("run")
parser.add_argument("out")
parser.add_argument("--net", default="VDD")
parser.add_argument("--factor", type=float, default=1.25)
arguments = parser.parse_args()

os.makedirs(f"{arguments.out}/ir", exist_ok=True)
shutil.copy(f"{arguments.run}/report.json", f"{arguments.out}/report.json")

for net in ("VDD", "VSS"):
    source = f"{arguments.run}/ir/{net}.current.csv"
    target = f"{arguments.out}/ir/{net}.current.csv"
    if net != arguments.net:
        shutil.copy(source, target)
        continue
    with open(source, newline="") as handle, open(target, "w", newline="") as out:
        rows = csv.reader(handle)
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(next(rows))
        for row in rows:
            writer.writerow(row[:6] + [f"{float(row[6]) * arguments.factor:.4e}"])

print(f"{arguments.net} currents of {arguments.run} times {arguments.factor:g} in {arguments.out}", file=sys.stderr)

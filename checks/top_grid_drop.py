#!/usr/bin/env python3
# ==========================================================================
# top_grid_drop.py: static drop at the top's own cells
# ==========================================================================

# The sign-off drop check loads each partition as one node at its centre on
# M1. This check reads that run's voltages and takes the worst drop over the
# top level's own cells, leaving out the partition nodes.

import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("voltages", nargs="+")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--limit-pct", type=float, default=1.5)
parser.add_argument("--partitions", nargs="+",
                    default=["u_pair_a", "u_pair_b", "u_pair_b_mirror", "u_pair_a_mirror"])
args = parser.parse_args()

passed = 0
failed = 0
for path in args.voltages:
    net = path.rsplit("/", 1)[-1].split(".")[0]
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        print(f"FAIL  {net}: cannot read {path}: {error}")
        failed += 1
        continue

    # Partition loads are the instances themselves; their leaf clock
    # buffers in the channels are top cells and stay in.
    worst = None
    for row in rows:
        try:
            instance = row["Instance"]
            voltage = float(row["Voltage"])
        except (KeyError, TypeError, ValueError):
            print(f"FAIL  {net}: unparsed line {row}")
            failed += 1
            worst = None
            break
        if instance in args.partitions:
            continue
        drop = voltage if net.upper().startswith("VSS") else args.supply - voltage
        if worst is None or drop > worst[0]:
            worst = (drop, instance)
    if worst is None:
        if rows:
            continue
        print(f"FAIL  {net}: no cell in {path}")
        failed += 1
        continue

    percent = 100.0 * worst[0] / args.supply
    if percent <= args.limit_pct:
        print(f"pass  {net}: {percent:.2f}% ({worst[0] * 1000:.1f} mV at {worst[1]}), at most {args.limit_pct}%")
        passed += 1
    else:
        print(f"FAIL  {net}: {percent:.2f}% ({worst[0] * 1000:.1f} mV at {worst[1]}), at most {args.limit_pct}%")
        failed += 1

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed or not passed else 0)

#!/usr/bin/env python3
# ==========================================================================
# flat_groups.py: port group table from the flat-timing check's results
# ==========================================================================
"""Reads the result files of one flat-timing run (slow.txt and fast.txt)
and prints, for each port group of the partition, its budget, the earliest
and latest flat figure over the four instances and both corners, with the
instance and corner of each, and the margin of each to its limit, as a
reStructuredText table. The documents' per-group tables are made by it.

A group must have an earliest and a latest line for each of the four
instances at both corners, and every line of the files must be a result
line, a note or the closing count; anything else stops the script with an
error, so that a table is never made from part of a run.
"""

import argparse
import re
import sys

INSTANCES = {
    "u_pair_a": "A",
    "u_pair_b": "B",
    "u_pair_b_mirror": "B'",
    "u_pair_a_mirror": "A'",
}
CORNERS = {"slow": "SS", "fast": "FF"}

RESULT = re.compile(r"^(pass|FAIL)  (.*?\S) +(\S+)  (\S.*)$")
BUDGET = re.compile(
    r"^(u_pair_\w+) (\w+) (arrival|outside delay), (latest|earliest)$")
LIMIT = re.compile(r"^(<=|>=) (-?[0-9.]+) ps$")
COUNT = re.compile(r"^[0-9]+ passed, [0-9]+ failed$")


def read(path, corner, figures, order):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not COUNT.match(lines[-1]):
        sys.exit(f"{path}: no closing count")
    for line in lines[:-1]:
        if line.startswith("# "):
            continue
        match = RESULT.match(line)
        if not match:
            sys.exit(f"{path}: unparsed line: {line}")
        name = match.group(2).rstrip()
        budget = BUDGET.match(name)
        if not budget:
            continue
        instance, group, label, side = budget.groups()
        if instance not in INSTANCES:
            sys.exit(f"{path}: unknown instance {instance}")
        limit = LIMIT.match(match.group(4))
        if not limit:
            sys.exit(f"{path}: unparsed limit: {line}")
        value = float(match.group(3))
        if group not in order:
            order.append(group)
        entry = figures.setdefault(group, {"direction": "in" if label == "arrival" else "out"})
        entry.setdefault(side, []).append((value, INSTANCES[instance], CORNERS[corner]))
        entry[side + "_limit"] = float(limit.group(2))
        entry.setdefault("seen", set()).add((instance, corner, side))


def number(value):
    return f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="folder with slow.txt and fast.txt of one run")
    parser.add_argument("--title", required=True, help="table title")
    arguments = parser.parse_args()

    figures = {}
    order = []
    for corner in CORNERS:
        read(f"{arguments.folder}/{corner}.txt", corner, figures, order)
    if not order:
        sys.exit("no budget lines")

    rows = []
    for group in order:
        entry = figures[group]
        expected = {(i, c, s) for i in INSTANCES for c in CORNERS for s in ("latest", "earliest")}
        missing = expected - entry["seen"]
        if missing:
            sys.exit(f"group {group}: missing {sorted(missing)}")
        early = min(entry["earliest"])
        late = max(entry["latest"])
        low = entry["earliest_limit"]
        high = entry["latest_limit"]
        rows.append([
            f"``{group}``",
            entry["direction"],
            f"{low:g} to {high:g}",
            f"{number(early[0])} ({early[1]}, {early[2]})",
            number(early[0] - low),
            f"{number(late[0])} ({late[1]}, {late[2]})",
            number(high - late[0]),
        ])

    header = ["Group", "Dir", "Budget", "Earliest", "Margin", "Latest", "Margin"]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    print(f".. table:: {arguments.title}")
    print()
    for text in (rule, line(header), rule, *[line(row) for row in rows], rule):
        print("   " + text)


if __name__ == "__main__":
    main()

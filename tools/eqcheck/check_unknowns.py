#!/usr/bin/env python3
# ==========================================================================
# check_unknowns.py: unknown values of the reference against a list
# ==========================================================================

import sys

# Kinds of finding whose value the job leaves to the netlist
KINDS = {"x", "z", "undriven", "full_case", "parallel_case"}


def read_lines(path, comments):
    lines = set()
    with open(path) as source:
        for line in source:
            line = " ".join(line.split())
            if line and not (comments and line.startswith("#")):
                lines.add(line)
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_unknowns.py FINDINGS LIST")
    findings, listed = sys.argv[1:]
    found = {line for line in read_lines(findings, False) if line.split()[0] in KINDS}
    expected = read_lines(listed, True)

    for line in sorted(found - expected):
        print(f"check_unknowns.py: not in {listed}: {line}")
    for line in sorted(expected - found):
        print(f"check_unknowns.py: listed but no longer found: {line}")
    if found != expected:
        sys.exit(1)
    print(f"check_unknowns.py: {len(found)} listed unknown values, no others")


if __name__ == "__main__":
    main()

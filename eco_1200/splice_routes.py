#!/usr/bin/env python3
# ==========================================================================
# splice_routes.py: routed change nets into the edited top's DEF
# ==========================================================================
"""Replaces the NETS entries of the listed nets in the edited DEF with
those of the DEF in which they were routed, and leaves every other line as
it is."""

import argparse
import sys


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by name."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if text == "END NETS":
            if start is not None:
                raise ValueError(f"entry {name} has no end")
            return entries
        if not inside:
            continue
        if start is None and text.startswith("- "):
            start = number
            name = text.split()[1]
        if start is not None and text.endswith(";"):
            entries[name] = (start, number)
            start = None
    raise ValueError("no END NETS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.edited) as handle:
        edited = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()
    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]

    edited_entries = net_entries(edited)
    routed_entries = net_entries(routed)
    replacements = {}
    for name in names:
        if name not in edited_entries or name not in routed_entries:
            print(f"splice_routes: net {name} missing in a DEF", file=sys.stderr)
            return 1
        start, end = routed_entries[name]
        replacements[edited_entries[name][0]] = (edited_entries[name][1], routed[start:end + 1])

    output = []
    number = 0
    while number < len(edited):
        if number in replacements:
            end, text = replacements[number]
            output.extend(text)
            number = end + 1
        else:
            output.append(edited[number])
            number += 1
    with open(args.output, "w") as handle:
        handle.writelines(output)
    print(f"splice_routes: {len(replacements)} nets spliced")
    return 0


if __name__ == "__main__":
    sys.exit(main())

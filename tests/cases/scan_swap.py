#!/usr/bin/env python3
# ==========================================================================
# scan_swap.py: netlist copy with two scan inputs swapped
# ==========================================================================

import argparse
import re
import sys

# The scan inputs of the FIRST-th and SECOND-th scan flip-flops of the file
# trade their nets. With the stitch by location these two lie in different
# chains, so both chains break.
SCAN_INPUT = re.compile(r"(\n SDFH\w+ (\\\S+ |\S+) \([^;]*?\.SI\()([^)]*)(\))", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--first", type=int, default=10)
    parser.add_argument("--second", type=int, default=2000)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    found = list(SCAN_INPUT.finditer(text))
    if len(found) <= max(arguments.first, arguments.second):
        sys.exit(f"scan_swap.py: {len(found)} scan flip-flops in {arguments.netlist}")
    first, second = found[arguments.first], found[arguments.second]
    if first.group(3) == second.group(3):
        sys.exit("scan_swap.py: both scan inputs are on one net")

    # The later match is replaced first, so the earlier offsets hold.
    pieces = [(second, first.group(3)), (first, second.group(3))]
    for match, net in pieces:
        text = text[:match.start(3)] + net + text[match.end(3):]
    open(arguments.copy, "w").write(text)
    print(f"scan_swap.py: SI of {first.group(2).strip()} and {second.group(2).strip()} swapped "
          f"({first.group(3)} and {second.group(3)})")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==========================================================================
# thin_feeds.py: top layout with two of every three M8 straps removed
# ==========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("out")
arguments = parser.parse_args()

stripe = re.compile(r"^\s*(?:\+ ROUTED|NEW) M8 \d+ \+ SHAPE STRIPE \( \d+ (\d+) \) \( \d+ \d+ \)\s*$")
stack = re.compile(r"^\s*(?:\+ ROUTED|NEW) M\d \d+ \+ SHAPE STRIPE \( \d+ (\d+) \) via[5-8]_")

with open(arguments.layout) as handle:
    lines = handle.readlines()

# M8 straps in order of height, each net's own
heights = sorted({int(match.group(1)) for line in lines if (match := stripe.match(line))})
removed = set(heights[index] for index in range(len(heights)) if index % 3 != 0)

kept = []
dropped = 0
for line in lines:
    match = stripe.match(line) or stack.match(line)
    if match and int(match.group(1)) in removed:
        # A wire list must keep its opening line
        if line.lstrip().startswith("+ ROUTED"):
            kept.append(line)
            continue
        dropped += 1
        continue
    kept.append(line)

if not removed or not dropped:
    print("thin_feeds: no M8 strap found", file=sys.stderr)
    sys.exit(1)
with open(arguments.out, "w") as handle:
    handle.writelines(kept)
print(f"thin_feeds: {len(removed)} of {len(heights)} M8 heights and {dropped} lines removed", file=sys.stderr)

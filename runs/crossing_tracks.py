#!/usr/bin/env python3
# ==========================================================================
# crossing_tracks.py: M6 tracks and crossing wires over B and B'
# ==========================================================================

# Reads a routed top's DEF. A track counts as taken where it passes within
# one pitch of a via stack's M6 pad over the partition.

import re
import sys

def main():
    path = sys.argv[1]
    text = open(path).read()
    start, count, step = map(int, re.search(r"TRACKS Y (\d+) DO (\d+) STEP (\d+) LAYER M6", text).groups())
    vias = {}
    for name, body in re.findall(r"^\s+- (\S+) (.*?);\s*$", text.split("VIAS", 1)[1].split("END VIAS")[0], re.M | re.S):
        rect = re.search(r"RECT M6 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        if rect:
            vias[name] = int(rect.group(4))
    pairs = {}
    for name, x0, y0, x1, y1 in re.findall(
            r"PLACEMENT \+ COMPONENT (u_pair_\w+) RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text):
        pairs[name] = tuple(map(int, (x0, y0, x1, y1)))
    if set(pairs) != {"u_pair_a", "u_pair_b", "u_pair_b_mirror", "u_pair_a_mirror"}:
        sys.exit(f"crossing_tracks: partition blockages not found in {path}")
    special = text.split("SPECIALNETS", 1)[1].split("END SPECIALNETS")[0]
    stacks = [(int(x), int(y), vias[v]) for x, y, v in re.findall(r"\( (\d+) (\d+) \) (VIA56\S+)", special) if v in vias]
    nets = text.split("\nNETS", 1)[1].split("END NETS")[0]
    for name in ("u_pair_b", "u_pair_b_mirror"):
        x0, y0, x1, y1 = pairs[name]
        middle = (x0 + x1) // 2
        rows = sorted({(y, reach) for x, y, reach in stacks if x0 <= x <= x1})
        tracks = [start + i * step for i in range(count) if y0 <= start + i * step <= y1]
        blocked = [t for t in tracks if any(abs(t - y) < reach + step for y, reach in rows)]
        # Wires on other layers pass in the strips above and below B.
        crossing = set()
        for net, body in re.findall(r"^\s+- (\S+) (.*?);\s*$", nets, re.M | re.S):
            for x_a, y_a, x_b in re.findall(r"M6 \( (\d+) (\d+)(?: \d+)? \) \( (\d+|\*) ", body):
                x_b = x_a if x_b == "*" else x_b
                if min(int(x_a), int(x_b)) < middle < max(int(x_a), int(x_b)):
                    crossing.add(net)
        free = len(tracks) - len(blocked)
        print(f"{name}: {len(tracks)} M6 tracks, {len(blocked)} under {len(rows)} via-stack rows, "
              f"{free} free; {len(crossing)} signal wires cross its middle on M6 "
              f"({100 * len(crossing) / max(free, 1):.0f}% of the free tracks)")

main()

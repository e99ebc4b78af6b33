#!/usr/bin/env python3
# ==========================================================================
# swap_cell.py: netlist copy with one gate of another function
# ==========================================================================

import re
import sys
from collections import deque

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
NOT_CELLS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

# Combinational cells are searched through; registers and macros end a path
STOPS = ("SDF", "DFF", "ICG", "fakeregfile")


def read_cells(text):
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in NOT_CELLS:
            continue
        cells[name] = (master, dict(CONNECTION.findall(body)), match.start(1))
    return cells


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: swap_cell.py NETLIST COPY REGISTER FROM TO")
    source, copy, register, old, new = sys.argv[1:]
    text = open(source).read()
    cells = read_cells(text)

    drivers = {}
    for name, (master, pins, _) in cells.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"):
                drivers[net] = name

    # Nearest gate of the old master before the registers, by name order
    targets = sorted(name for name, (master, _, _) in cells.items()
                     if name.lstrip("\\").startswith(register) and master.startswith(("SDF", "DFF")))
    if not targets:
        sys.exit(f"swap_cell.py: no register {register}* in {source}")
    found = None
    for target in targets:
        queue = deque([(cells[target][1]["D"], 0)])
        seen = set()
        while queue and found is None:
            net, depth = queue.popleft()
            name = drivers.get(net)
            if name is None or name in seen or depth > 8:
                continue
            seen.add(name)
            master, pins, _ = cells[name]
            if master.startswith(STOPS):
                continue
            if master.startswith(old):
                found = name
                break
            for pin, input_net in sorted(pins.items()):
                if pin != "Y":
                    queue.append((input_net, depth + 1))
        if found:
            break
    if found is None:
        sys.exit(f"swap_cell.py: no {old} cell before {register}*")

    master, pins, start = cells[found]
    swapped = new + master[len(old):]
    text = text[:start] + swapped + text[start + len(master):]
    with open(copy, "w") as out:
        out.write(text)
    print(f"swap_cell.py: {found} ({master}) is now {swapped}, before {target}")


if __name__ == "__main__":
    main()

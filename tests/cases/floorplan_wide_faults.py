#!/usr/bin/env python3
# ==========================================================================
# floorplan_wide_faults.py: bad copies of derivative W's placed DEFs
# ==========================================================================

import argparse
import math
import re
import sys
from pathlib import Path

ROW_HEIGHT = 270          # dbu
SITE_WIDTH = 54           # dbu
NARROW_SPINE = 39.744     # um, under the spine's least span of 40.1 um


def plain_name(name):
    return name.replace("\\", "")


def read_sizes(lefs):
    """Master: (width, height, class) from the LEF files, in um."""
    sizes = {}
    for path in lefs:
        macro = None
        kind = ""
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                kind = ""
            elif macro and words[0] == "CLASS" and not kind:
                kind = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]), kind)
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


class Layout:
    """The text of a placed DEF and the places of its components."""

    def __init__(self, path, sizes):
        self.text = Path(path).read_text()
        self.sizes = sizes
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.text)
        self.die = [int(value) for value in box.groups()]
        self.components = {}
        self.moved = set()
        for name, master, status, x, y, orientation in re.findall(
                r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM) "
                r"\( (-?\d+) (-?\d+) \) (\w+) ;", self.text, re.M):
            self.components[plain_name(name)] = (master, status, int(x), int(y), orientation)
        self.groups = {}
        section = re.search(r"^GROUPS.*?^END GROUPS", self.text, re.M | re.S)
        for group, members in re.findall(r"^\s*- (\S+)((?:\s+[^+;\s]\S*)*)\s*\+ REGION",
                                          section.group(0) if section else "", re.M):
            self.groups[group] = [plain_name(member) for member in members.split()]

    def box(self, name):
        master, _, x, y, orientation = self.components[name]
        width, height, _ = self.sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + round(width * self.dbu), y + round(height * self.dbu))

    def kind(self, name):
        return self.sizes[self.components[name][0]][2]

    def move(self, name, x, y):
        if name not in self.components:
            raise SystemExit(f"floorplan_wide_faults: no component {name}")
        master, status, _, _, orientation = self.components[name]
        self.components[name] = (master, status, x, y, orientation)
        self.moved.add(name)

    def pin_shape(self, name):
        entry = re.search(rf"^    - {re.escape(name)} \+ NET .*?(\+ LAYER .*?;)", self.text, re.M | re.S)
        if entry is None:
            raise SystemExit(f"floorplan_wide_faults: no pin {name}")
        return entry

    def move_pin(self, name, donor):
        """The pin takes the layer and place of another pin."""
        entry = self.pin_shape(name)
        shape = self.pin_shape(donor).group(1)
        self.text = self.text[:entry.start(1)] + shape + self.text[entry.end(1):]

    def write(self, path):
        pending = set(self.moved)

        def place(match):
            name = plain_name(match.group(2))
            if name not in pending:
                return match.group(0)
            pending.discard(name)
            _, _, x, y, _ = self.components[name]
            return f"{match.group(1)}( {x} {y} )"

        text = re.sub(r"^(\s*- (\S+) \S+(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM) )"
                      r"\( -?\d+ -?\d+ \)", place, self.text, flags=re.M)
        if pending:
            raise SystemExit(f"floorplan_wide_faults: {len(pending)} moves not written")
        Path(path).write_text(text)
        print(f"floorplan_wide_faults: wrote {path}")


# --------------------------------------------------------------------------
# Partition
# --------------------------------------------------------------------------

def srams(layout):
    found = {}
    for name in layout.components:
        bank = re.fullmatch(r"u_staging\.g_bank\[(\d+)\]\.u_bank\.u_sram", name)
        if bank:
            found[int(bank.group(1))] = name
    if sorted(found) != [0, 1, 2, 3]:
        raise SystemExit(f"floorplan_wide_faults: SRAM banks {sorted(found)}")
    return found


def movable(layout, keep):
    """Placed standard cells, taps, spares and staging cells left out."""
    cells = []
    for name, (master, status, *_rest) in sorted(layout.components.items()):
        kind = layout.kind(name)
        if status != "PLACED" or not kind.startswith("CORE") or "WELLTAP" in kind \
                or name.startswith("spare_") or name in keep:
            continue
        cells.append(name)
    return cells


def crowd(layout, targets, share, keep):
    """Packs cells from elsewhere into the target boxes, row by row, until
    they hold a share of each box's area."""
    donors = [name for name in movable(layout, keep)
              if not any(inside(layout.box(name), target) for target in targets)]
    for target in targets:
        x0, y0, x1, y1 = target
        x0 = SITE_WIDTH * math.ceil(x0 / SITE_WIDTH)
        y = ROW_HEIGHT * math.ceil(y0 / ROW_HEIGHT)
        x = x0
        need = share * (x1 - x0) * (y1 - y0)
        while need > 0:
            if not donors:
                raise SystemExit("floorplan_wide_faults: too few cells to crowd a region")
            name = donors.pop(0)
            box = layout.box(name)
            width = box[2] - box[0]
            if x + width > x1:
                x = x0
                y += ROW_HEIGHT
            if y + ROW_HEIGHT > y1:
                raise SystemExit("floorplan_wide_faults: region too small to crowd")
            layout.move(name, x, y)
            x += width
            need -= width * (box[3] - box[1])


def inside(box, region):
    return box[0] >= region[0] and box[2] <= region[2] and box[1] >= region[1] and box[3] <= region[3]


def pair_faults(arguments, sizes):
    def fresh():
        return Layout(arguments.def_file, sizes)

    out = Path(arguments.out)
    base = fresh()
    bank = srams(base)
    boxes = {index: base.box(name) for index, name in bank.items()}
    staging = {name for group in base.groups.values() for name in group}
    um = base.dbu

    # The inner column moved onto the outer one
    layout = fresh()
    for index in (1, 3):
        layout.move(bank[index], boxes[index - 1][0], boxes[index][1])
    layout.write(out / "opn_pair_sram_column.def")

    # The inner column 2.16 um nearer the outer one
    layout = fresh()
    for index in (1, 3):
        layout.move(bank[index], boxes[index][0] - round(2.16 * um), boxes[index][1])
    layout.write(out / "opn_pair_sram_band.def")

    # Both rows in the middle of the core
    layout = fresh()
    middle = (base.die[1] + base.die[3]) // 2
    pitch = boxes[0][3] - boxes[0][1] + round(2.16 * um)
    for index in range(4):
        low = middle + (0 if index < 2 else -pitch)
        grid = round(0.048 * um)
        layout.move(bank[index], boxes[index][0], grid * round(low / grid))
    layout.write(out / "opn_pair_sram_rows.def")

    # Banks 0 and 1 swapped
    layout = fresh()
    layout.move(bank[0], boxes[1][0], boxes[1][1])
    layout.move(bank[1], boxes[0][0], boxes[0][1])
    layout.write(out / "opn_pair_bank_order.def")

    # A staging register of bank 2 in bank 0's band, the same column
    layout = fresh()
    group = layout.groups.get("staging_2", [])
    flops = sorted(name for name in group if layout.components[name][0].startswith("SDF"))
    if not flops:
        raise SystemExit("floorplan_wide_faults: no staging register in group staging_2")
    _, _, x, y, _ = layout.components[flops[0]]
    layout.move(flops[0], x, y + boxes[0][1] - boxes[2][1])
    layout.write(out / "opn_pair_staging_band.def")

    # A scan pin on the spine edge, a south chain's pin on the north edge,
    # and scan_en in the middle of the north edge
    layout = fresh()
    layout.move_pin("scan_in[3]", "status_conflict")
    layout.move_pin("scan_out[20]", "scan_out[8]")
    layout.move_pin("scan_en", "src_a_data[70]")
    layout.write(out / "opn_pair_scan_pins.def")

    # The placed cell nearest the spine edge moved into its strip
    layout = fresh()
    caps = [layout.box(name)[0] for name in layout.components
            if "WELLTAP" in layout.kind(name)]
    cap_west = max(caps)
    cell = max(movable(layout, staging), key=lambda name: layout.box(name)[2])
    _, _, _, y, _ = layout.components[cell]
    layout.move(cell, SITE_WIDTH * ((cap_west - round(0.54 * um)) // SITE_WIDTH), y)
    layout.write(out / "opn_pair_spine_strip.def")

    # Cells for half their area packed into the staging bands of both columns
    margin = round(1.5 * um)
    layout = fresh()
    targets = [(box[2] + margin, box[1], box[2] + round(7.5 * um), box[3]) for box in boxes.values()]
    crowd(layout, targets, 0.5, staging | set(bank.values()))
    layout.write(out / "opn_pair_crowd_staging.def")

    # Cells for 40% of its area packed into the middle between the rows
    layout = fresh()
    south_top = max(boxes[2][3], boxes[3][3])
    north_low = min(boxes[0][1], boxes[1][1])
    target = (base.die[0] + margin, south_top + margin, base.die[2] - 2 * margin, north_low - margin)
    crowd(layout, [target], 0.4, staging | set(bank.values()))
    layout.write(out / "opn_pair_crowd_middle.def")


# --------------------------------------------------------------------------
# Top
# --------------------------------------------------------------------------

def top_faults(arguments, sizes):
    out = Path(arguments.out)

    # A 2.3 to 1 die of the same height
    layout = Layout(arguments.def_file, sizes)
    x0, y0, x1, y1 = layout.die
    step = round(0.432 * layout.dbu)
    width = step * math.ceil(2.3 * (y1 - y0) / step)
    layout.text = re.sub(r"DIEAREA \( (-?\d+) (-?\d+) \) \( -?\d+ -?\d+ \)",
                         f"DIEAREA ( {x0} {y0} ) ( {x0 + width} {y1} )", layout.text, count=1)
    layout.write(out / "opn_top_die_aspect.def")

    # B' and A' moved west, the spine under its least span
    layout = Layout(arguments.def_file, sizes)
    spine = layout.components["u_pair_b_mirror"][2] - layout.box("u_pair_b")[2]
    shift = spine - round(NARROW_SPINE * layout.dbu)
    for name in ("u_pair_b_mirror", "u_pair_a_mirror"):
        _, _, x, y, _ = layout.components[name]
        layout.move(name, x - shift, y)
    layout.write(out / "opn_top_narrow_spine.def")

    # A north chain port of u_pair_a on the spine's south edge, and a
    # south one of u_pair_b beside another partition's corner
    layout = Layout(arguments.def_file, sizes)
    layout.move_pin("scan_in[5]", "scan_in[100]")
    layout.move_pin("scan_out[40]", "scan_out[64]")
    layout.write(out / "opn_top_scan_ports.def")


def main():
    parser = argparse.ArgumentParser(description="Writes bad copies of a placed DEF of derivative W.")
    parser.add_argument("--level", required=True, choices=["opn_pair", "opn_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()

    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    sizes = read_sizes(arguments.lefs)
    if arguments.level == "opn_pair":
        pair_faults(arguments, sizes)
    else:
        top_faults(arguments, sizes)
    return 0


if __name__ == "__main__":
    sys.exit(main())

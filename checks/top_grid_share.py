#!/usr/bin/env python3
# ==========================================================================
# top_grid_share.py: static drop through the top's supply grid
# ==========================================================================

import argparse
import csv
import json
import re
import sys
from collections import defaultdict

try:
    import numpy as np
    from scipy.sparse import coo_matrix
    from scipy.sparse.csgraph import connected_components
    from scipy.sparse.linalg import splu
except ImportError as error:
    print(f"FAIL  cannot run: {error}")
    print("0 passed, 1 failed")
    sys.exit(1)

NETS = ("VDD", "VSS")
BUCKET_UM = 10.0

# Cuts of a long via array are lumped per micron along the array, so that
# the rails it joins still carry their current between the lumps.
VIA_LUMP_UM = 1.0

# The kit's RC script gives ohms per micron in kilohms, its Liberty unit.
RC_SCRIPT_OHMS = 1000.0


class CheckError(Exception):
    pass


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

class Lef:
    def __init__(self):
        self.order = []                 # layer names bottom up
        self.types = {}
        self.widths = {}
        self.sheet = {}                 # routing layer: ohm per square
        self.cut = {}                   # cut layer: ohm per cut
        self.vias = {}                  # name: [(layer, (x0, y0, x1, y1)) um]
        self.sizes = {}                 # macro: (width, height) um
        self.pins = {}                  # (macro, pin): [(layer, rect) um]


NUMBER = r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"


def rect_of(words):
    start = 3 if words[1] == "MASK" else 1
    return tuple(float(value) for value in words[start:start + 4])


def read_lef(paths, lef):
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r'"[^"]*"', '""', text)
        text = re.sub(r"#[^\n]*", "", text)

        block = None
        name = None
        pin = None
        layer = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            keyword = words[0]

            if block is None:
                if keyword in ("LAYER", "VIA", "MACRO", "SITE", "VIARULE", "NONDEFAULTRULE") and len(words) >= 2:
                    block, name = keyword, words[1]
                    if block == "LAYER" and name not in lef.order:
                        lef.order.append(name)
                    if block == "VIA":
                        lef.vias[name] = []
                elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block, name = keyword, keyword
                continue

            if keyword == "END" and len(words) >= 2 and words[1] == name and pin is None:
                block = name = None
                continue

            if block == "LAYER":
                match = re.fullmatch(r"TYPE\s+(\w+)\s*;", line.strip())
                if match:
                    lef.types[name] = match.group(1)
                match = re.fullmatch(r"WIDTH\s+" + NUMBER + r"\s*;", line.strip())
                if match and name not in lef.widths:
                    lef.widths[name] = float(match.group(1))
                match = re.fullmatch(r"RESISTANCE\s+RPERSQ\s+" + NUMBER + r"\s*;", line.strip())
                if match:
                    lef.sheet[name] = float(match.group(1))
                match = re.fullmatch(r"RESISTANCE\s+" + NUMBER + r"\s*;", line.strip())
                if match:
                    lef.cut[name] = float(match.group(1))

            elif block == "VIA":
                if keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    values = rect_of(words)
                    lef.vias[name].append((layer, tuple(values)))
                elif keyword == "POLYGON":
                    raise CheckError(f"{path}: via {name} has a polygon")

            elif block == "MACRO":
                if keyword == "SIZE":
                    lef.sizes[name] = (float(words[1]), float(words[3]))
                elif keyword == "PIN" and pin is None:
                    pin = words[1]
                elif keyword == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif pin is not None and keyword == "LAYER":
                    layer = words[1]
                elif pin is not None and keyword == "RECT":
                    values = rect_of(words)
                    lef.pins.setdefault((name, pin), []).append((layer, tuple(values)))
    return lef


def routing_neighbours(lef, cut):
    index = lef.order.index(cut)
    below = [name for name in lef.order[:index] if lef.types.get(name) == "ROUTING"]
    above = [name for name in lef.order[index + 1:] if lef.types.get(name) == "ROUTING"]
    if not below or not above:
        raise CheckError(f"cut layer {cut} lies between no two routing layers")
    return below[-1], above[0]


# --------------------------------------------------------------------------
# Resistances
# --------------------------------------------------------------------------

def resistances(lef, rc_script, given):
    """Sheet and cut resistance of every layer, with where each came from."""
    values = {}
    for layer, ohms in lef.sheet.items():
        values[layer] = (ohms, "technology LEF")
    for layer, ohms in lef.cut.items():
        values[layer] = (ohms, "technology LEF")

    if rc_script:
        try:
            with open(rc_script) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {rc_script}: {error.strerror}")
        for line in lines:
            match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+.*-resistance\s+" + NUMBER, line)
            if not match or match.group(2) in values:
                continue
            kind, layer, value = match.group(1), match.group(2), float(match.group(3)) * RC_SCRIPT_OHMS
            if kind == "via":
                values[layer] = (value, "kit RC script")
            elif layer in lef.widths:
                values[layer] = (value * lef.widths[layer], "kit RC script")

    for entry in given:
        layer, _, value = entry.partition("=")
        if layer not in values:
            values[layer] = (float(value), "given on the command line")
    return values


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------

class Def:
    def __init__(self):
        self.dbu = None
        self.vias = {}                  # name: (cut, bottom, top, [cut rects dbu])
        self.components = {}            # name: (master, x, y, orientation)
        self.pins = defaultdict(list)   # net: [(layer, rect dbu)]
        self.wires = defaultdict(list)  # net: [(layer, width, (x0, y0), (x1, y1), shape)]
        self.placed_vias = defaultdict(list)    # net: [(via, x, y)]


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    return match.group(1)


def orient_point(x, y, orientation):
    table = {"N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y)}
    if orientation not in table:
        raise CheckError(f"orientation {orientation} is not handled")
    return table[orientation]


def read_def(path, lef):
    layout = Def()
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise CheckError(f"{path}: no UNITS line")
    layout.dbu = int(match.group(1))
    dbu = layout.dbu

    # Vias of the LEF, then of the DEF
    for name, shapes in lef.vias.items():
        cuts = [rect for layer, rect in shapes if lef.types.get(layer) == "CUT"]
        cut_layers = {layer for layer, rect in shapes if lef.types.get(layer) == "CUT"}
        if len(cut_layers) == 1:
            cut = cut_layers.pop()
            try:
                bottom, top = routing_neighbours(lef, cut)
            except CheckError:
                continue
            layout.vias[name] = (cut, bottom, top,
                                 [tuple(round(value * dbu) for value in rect) for rect in cuts])

    for statement in section(text, "VIAS", path).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: unparsed via: {statement.strip()[:60]}")
        name = words[1]
        options = {}
        rects = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise CheckError(f"{path}: unparsed via {name} at '{words[index]}'")
            keyword = words[index + 1]
            index += 2
            if keyword == "RECT":
                rects.append((words[index], tuple(int(value) for value in words[index + 1:index + 5])))
                index += 5
            elif keyword in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL",
                             "ORIGIN", "OFFSET"):
                count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2,
                         "ENCLOSURE": 4, "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4}[keyword]
                options[keyword] = words[index:index + count]
                index += count
            else:
                raise CheckError(f"{path}: via {name} has + {keyword}, which is not handled")

        if "LAYERS" in options:
            bottom, cut, top = options["LAYERS"]
            width, height = (int(value) for value in options["CUTSIZE"])
            space_x, space_y = (int(value) for value in options["CUTSPACING"])
            rows, columns = (int(value) for value in options.get("ROWCOL", ("1", "1")))
            origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ("0", "0")))
            span_x = columns * width + (columns - 1) * space_x
            span_y = rows * height + (rows - 1) * space_y
            cuts = []
            for row in range(rows):
                for column in range(columns):
                    x0 = origin_x - span_x // 2 + column * (width + space_x)
                    y0 = origin_y - span_y // 2 + row * (height + space_y)
                    cuts.append((x0, y0, x0 + width, y0 + height))
        else:
            cut_layers = {layer for layer, rect in rects if lef.types.get(layer) == "CUT"}
            if len(cut_layers) != 1:
                raise CheckError(f"{path}: via {name} has {len(cut_layers)} cut layers")
            cut = cut_layers.pop()
            bottom, top = routing_neighbours(lef, cut)
            cuts = [rect for layer, rect in rects if layer == cut]
        layout.vias[name] = (cut, bottom, top, cuts)

    # Placed components
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+(.*?);", section(text, "COMPONENTS", path), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        name = name.replace("\\", "")
        if place:
            layout.components[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
        else:
            layout.components[name] = (master, None, None, None)

    # Supply pins, each port with its own placement
    for statement in section(text, "PINS", path).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if len(words) < 2 or "NET" not in words:
            continue
        net = words[words.index("NET") + 1]
        if net not in NETS:
            continue
        ports = [[]]
        places = [None]
        index = 0
        while index < len(words):
            word = words[index]
            if word == "PORT":
                if ports[-1]:
                    ports.append([])
                    places.append(None)
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                while not words[index].lstrip("-").isdigit():
                    index += 2
                ports[-1].append((layer, tuple(int(value) for value in words[index:index + 4])))
                index += 3
            elif word in ("PLACED", "FIXED", "COVER"):
                places[-1] = (int(words[index + 1]), int(words[index + 2]), words[index + 3])
                index += 3
            elif word in ("POLYGON", "VIA"):
                raise CheckError(f"{path}: pin of {net} has {word}, which is not handled")
            index += 1
        for shapes, place in zip(ports, places):
            if place is None:
                place = next((entry for entry in places if entry), None)
            if place is None:
                raise CheckError(f"{path}: pin of {net} is not placed")
            x, y, orientation = place
            for layer, (x0, y0, x1, y1) in shapes:
                ax, ay = orient_point(x0, y0, orientation)
                bx, by = orient_point(x1, y1, orientation)
                layout.pins[net].append((layer, (x + min(ax, bx), y + min(ay, by),
                                                 x + max(ax, bx), y + max(ay, by))))

    # Special wiring of the supply nets
    for statement in section(text, "SPECIALNETS", path).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-" or words[1] not in NETS:
            continue
        read_special_net(words, layout, path)
    for net in NETS:
        if not layout.wires[net]:
            raise CheckError(f"{path}: no special wiring of {net}")
    return layout


def read_special_net(words, layout, path):
    net = words[1]
    index = 2
    layer = width = shape = None
    points = []

    def close():
        for first, second in zip(points, points[1:]):
            layout.wires[net].append((layer, width, first, second, shape))

    while index < len(words):
        word = words[index]
        if word in ("NEW", "ROUTED", "FIXED", "COVER", "SHIELD") and (word == "NEW" or words[index - 1] == "+"):
            close()
            points = []
            shape = None
            index += 2 if word == "SHIELD" else 1
            layer, width = words[index], int(words[index + 1])
            index += 2
            continue
        if word == "+":
            keyword = words[index + 1]
            if keyword in ("SHAPE", "STYLE", "MASK"):
                if keyword == "SHAPE":
                    shape = words[index + 2]
                index += 3
                continue
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 1
                continue
            if keyword in ("RECT", "POLYGON"):
                raise CheckError(f"{path}: {net} has + {keyword}, which is not handled")
            if layer is not None:
                close()
                points = []
                layer = None
            index += 2
            continue
        if word == "(" and layer is not None:
            x_word, y_word = words[index + 1], words[index + 2]
            x = points[-1][0] if x_word == "*" else int(x_word)
            y = points[-1][1] if y_word == "*" else int(y_word)
            points.append((x, y))
            index += words.index(")", index) - index + 1
            continue
        if layer is not None and word in layout.vias:
            if index + 1 < len(words) and words[index + 1] == "DO":
                raise CheckError(f"{path}: via array of {word} in {net} is not handled")
            layout.placed_vias[net].append((word, points[-1][0], points[-1][1]))
            index += 1
            continue
        if layer is not None and word not in ("(", ")"):
            raise CheckError(f"{path}: unparsed word '{word}' in {net}")
        index += 1
    close()


# --------------------------------------------------------------------------
# Resistive network
# --------------------------------------------------------------------------

class Wire:
    def __init__(self, layer, x0, y0, x1, y1, half_width, owner=None):
        if x0 != x1 and y0 != y1:
            raise CheckError(f"diagonal wire on {layer} from ({x0}, {y0}) to ({x1}, {y1})")
        self.layer = layer
        self.horizontal = y0 == y1 and x0 != x1
        self.centre = y0 if self.horizontal else x0
        self.low = min(x0, x1) if self.horizontal else min(y0, y1)
        self.high = max(x0, x1) if self.horizontal else max(y0, y1)
        self.half_width = half_width
        self.owner = owner
        self.stops = {self.low, self.high}

    def box(self):
        if self.horizontal:
            return self.low, self.centre - self.half_width, self.high, self.centre + self.half_width
        return self.centre - self.half_width, self.low, self.centre + self.half_width, self.high

    def covers(self, x, y):
        along, across = (x, y) if self.horizontal else (y, x)
        return self.low <= along <= self.high and abs(across - self.centre) <= self.half_width

    def key(self, x, y):
        along = x if self.horizontal else y
        self.stops.add(along)
        return (self.layer, along, self.centre) if self.horizontal else (self.layer, self.centre, along)


class Network:
    def __init__(self, dbu):
        self.bucket = int(BUCKET_UM * dbu)
        self.wires = []
        self.index = defaultdict(list)
        self.nodes = {}
        self.links = []                 # (key, key, ohms)
        self.merges = []                # (key, key)

    def add_wire(self, wire):
        self.wires.append(wire)
        x0, y0, x1, y1 = wire.box()
        for bx in range(x0 // self.bucket, x1 // self.bucket + 1):
            for by in range(y0 // self.bucket, y1 // self.bucket + 1):
                self.index[(wire.layer, bx, by)].append(wire)

    def wires_at(self, layer, x, y, owner=False):
        found = [wire for wire in self.index.get((layer, x // self.bucket, y // self.bucket), ())
                 if wire.covers(x, y)]
        if owner is not False:
            found = [wire for wire in found if wire.owner == owner]
        return found

    def land(self, layer, x, y, owner=False):
        """Node of a point on a layer: on the wires that cover it, or a pad."""
        wires = self.wires_at(layer, x, y, owner)
        if not wires:
            return None if owner is not False else (layer, x, y)
        keys = [wire.key(x, y) for wire in wires]
        for other in keys[1:]:
            self.merges.append((keys[0], other))
        return keys[0]

    def join_wires(self):
        """Same-layer wires that touch share a node."""
        for wire in self.wires:
            for end in (wire.low, wire.high):
                x, y = (end, wire.centre) if wire.horizontal else (wire.centre, end)
                for other in self.wires_at(wire.layer, x, y):
                    if other is not wire:
                        self.merges.append((wire.key(x, y), other.key(x, y)))
        for (layer, bx, by), wires in self.index.items():
            across = [wire for wire in wires if not wire.horizontal]
            for wire in wires:
                if not wire.horizontal:
                    continue
                for other in across:
                    if other.low <= wire.centre <= other.high and wire.low <= other.centre <= wire.high:
                        x, y = other.centre, wire.centre
                        if x // self.bucket == bx and y // self.bucket == by:
                            self.merges.append((wire.key(x, y), other.key(x, y)))

    def wire_links(self, sheet):
        for wire in self.wires:
            stops = sorted(wire.stops)
            ohms_per_dbu = sheet[wire.layer] / (2.0 * wire.half_width)
            for first, second in zip(stops, stops[1:]):
                a = (wire.layer, first, wire.centre) if wire.horizontal else (wire.layer, wire.centre, first)
                b = (wire.layer, second, wire.centre) if wire.horizontal else (wire.layer, wire.centre, second)
                self.links.append((a, b, ohms_per_dbu * (second - first)))


def build_network(layout, lef, net, ohms, partitions, lump):
    network = Network(layout.dbu)
    dbu = layout.dbu

    # Wires of the top
    for layer, width, (x0, y0), (x1, y1), shape in layout.wires[net]:
        if (x0, y0) == (x1, y1):
            continue
        network.add_wire(Wire(layer, x0, y0, x1, y1, width // 2 or 1))

    # Supply pins of each partition, as wires along their long side
    for instance, (master, place_x, place_y, orientation) in partitions.items():
        width, height = (round(value * dbu) for value in lef.sizes[master])
        shapes = lef.pins.get((master, net))
        if not shapes:
            raise CheckError(f"{master} has no {net} pin in its LEF")
        for layer, rect in shapes:
            x0, y0, x1, y1 = (round(value * dbu) for value in rect)
            corners = [place_point(x, y, place_x, place_y, orientation, width, height)
                       for x, y in ((x0, y0), (x1, y1))]
            (ax, ay), (bx, by) = corners
            x0, x1, y0, y1 = min(ax, bx), max(ax, bx), min(ay, by), max(ay, by)
            if x1 - x0 <= y1 - y0:
                centre = (x0 + x1) // 2
                network.add_wire(Wire(layer, centre, y0, centre, y1, (x1 - x0) // 2, instance))
            else:
                centre = (y0 + y1) // 2
                network.add_wire(Wire(layer, x0, centre, x1, centre, (y1 - y0) // 2, instance))

    # Vias by their cuts, long arrays lumped along their length
    lump_dbu = int(lump * dbu)
    used_cuts = set()
    for name, x, y in layout.placed_vias[net]:
        cut, bottom, top, cuts = layout.vias[name]
        if not cuts:
            raise CheckError(f"via {name} has no cuts")
        used_cuts.add(cut)
        centres = [((c[0] + c[2]) // 2, (c[1] + c[3]) // 2) for c in cuts]
        xs = [point[0] for point in centres]
        ys = [point[1] for point in centres]
        long_x = max(xs) - min(xs) > lump_dbu
        long_y = max(ys) - min(ys) > lump_dbu
        groups = defaultdict(list)
        if long_x or long_y:
            for cx, cy in centres:
                groups[((cx - min(xs)) // lump_dbu if long_x else 0,
                        (cy - min(ys)) // lump_dbu if long_y else 0)].append((cx, cy))
        else:
            groups[(0, 0)] = [(0, 0)] * len(centres)
        for points in groups.values():
            px = x + round(sum(point[0] for point in points) / len(points))
            py = y + round(sum(point[1] for point in points) / len(points))
            lower = network.land(bottom, px, py)
            upper = network.land(top, px, py)
            network.links.append((lower, upper, ohms[cut][0] / len(points)))

    network.join_wires()
    return network, used_cuts


def place_point(x, y, place_x, place_y, orientation, width, height):
    if orientation == "N":
        return place_x + x, place_y + y
    if orientation == "S":
        return place_x + width - x, place_y + height - y
    if orientation == "FN":
        return place_x + width - x, place_y + y
    if orientation == "FS":
        return place_x + x, place_y + height - y
    raise CheckError(f"partition orientation {orientation} is not handled")


class Union:
    def __init__(self):
        self.parent = {}

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[b] = a


def solve(network, sheet, loads, feeds):
    """Drop at every load node, in volts, for the load currents in amperes."""
    network.wire_links(sheet)
    union = Union()
    for a, b in network.merges:
        union.join(a, b)

    ids = {}
    def node(key):
        root = union.find(key)
        if root not in ids:
            ids[root] = len(ids)
        return ids[root]

    rows, columns, conductance = [], [], []
    for a, b, ohms in network.links:
        i, j = node(a), node(b)
        if i == j:
            continue
        if ohms <= 0:
            raise CheckError(f"resistance {ohms} between {a} and {b}")
        rows.append(i)
        columns.append(j)
        conductance.append(1.0 / ohms)
    load_nodes = {key: node(key) for key in loads}
    size = len(ids)
    if not rows:
        raise CheckError("empty network")

    fixed = np.zeros(size, dtype=bool)
    for key in ids:
        layer, x, y = key
        for pin_layer, (x0, y0, x1, y1) in feeds:
            if layer == pin_layer and x0 <= x <= x1 and y0 <= y <= y1:
                fixed[ids[key]] = True
                break
    if not fixed.any():
        raise CheckError("no node of the grid lies in a supply pin")

    rows = np.array(rows)
    columns = np.array(columns)
    conductance = np.array(conductance)
    adjacency = coo_matrix((conductance, (rows, columns)), shape=(size, size)).tocsr()
    adjacency = adjacency + adjacency.T
    count, labels = connected_components(adjacency, directed=False)
    fed = np.zeros(count, dtype=bool)
    fed[labels[fixed]] = True
    current = np.zeros(size)
    for key, amperes in loads.items():
        current[load_nodes[key]] += amperes
    stranded = ~fed[labels] & (current != 0)
    if stranded.any():
        raise CheckError(f"{int(stranded.sum())} loaded nodes have no path to a supply pin")

    free = fed[labels] & ~fixed
    index = np.flatnonzero(free)
    laplacian = (coo_matrix((np.asarray(adjacency.sum(axis=1)).ravel(), (np.arange(size), np.arange(size))),
                            shape=(size, size)).tocsr() - adjacency)
    system = laplacian[index][:, index].tocsc()
    try:
        drops = splu(system).solve(current[index])
    except RuntimeError as error:
        raise CheckError(f"singular network: {error}")
    if not np.all(np.isfinite(drops)):
        raise CheckError("the solve gave a drop that is not finite")

    voltage = np.zeros(size)
    voltage[index] = drops
    result = {key: voltage[load_nodes[key]] for key in loads}
    figures = {"nodes": int(fed[labels].sum()), "resistors": len(conductance),
               "feeds": int(fixed.sum()), "dropped": int((~fed[labels]).sum())}
    return result, figures


# --------------------------------------------------------------------------
# Loads
# --------------------------------------------------------------------------

CURRENT_HEADER = ("Node0 Layer", "Node0 X", "Node0 Y", "Node1 Layer", "Node1 X", "Node1 Y", "Current")


def pin_currents(path, shapes):
    """Current that leaves the pin shapes, by point on the pin layer (um, A)."""
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if not rows or len(rows[0]) != 7 or any(not cell.startswith(name)
                                           for cell, name in zip(rows[0], CURRENT_HEADER)):
        raise CheckError(f"{path}: header is not {', '.join(CURRENT_HEADER)}")

    def inside(layer, x, y):
        return any(layer == pin_layer and x0 - 1e-4 <= x <= x1 + 1e-4 and y0 - 1e-4 <= y <= y1 + 1e-4
                   for pin_layer, (x0, y0, x1, y1) in shapes)

    points = defaultdict(float)
    for number, row in enumerate(rows[1:], 2):
        try:
            first = (row[0], float(row[1]), float(row[2]))
            second = (row[3], float(row[4]), float(row[5]))
            amperes = abs(float(row[6]))
        except (IndexError, ValueError):
            raise CheckError(f"{path}:{number}: unparsed line")
        first_in, second_in = inside(*first), inside(*second)
        if first_in != second_in:
            points[first if first_in else second] += amperes
    if not points:
        raise CheckError(f"{path}: no current leaves the pin shapes")
    return points


def read_report(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")


def partition_drop(report, net, path):
    """Drop of the partition's own run on one net, in %."""
    try:
        items = report["checks"]["ir"]["items"]
        text = next(item["text"] for item in items if item["name"] == f"drop/{net}")
        return float(re.match(r"\s*" + NUMBER + r"\s*%", text).group(1))
    except (KeyError, TypeError, StopIteration, AttributeError, ValueError):
        raise CheckError(f"{path}: no drop/{net} figure in its ir check")


def power_mw(report, path):
    try:
        return float(report["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError):
        raise CheckError(f"{path}: no power_mw figure")


def cell_powers(path, partition_master):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    powers = {}
    for number, row in enumerate(rows, 2):
        try:
            if row["cell"] == partition_master:
                continue
            powers[row["instance"]] = float(row["total_w"])
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"{path}:{number}: unparsed line")
    if not powers:
        raise CheckError(f"{path}: no cell")
    return powers


def rail_of(network, net_layer, box, cell):
    """Node of the rail that a cell's edge sits on, at the cell's own x."""
    x0, y0, x1, y1 = box
    x = (x0 + x1) // 2
    best = None
    for y in (y0, y1) if y1 > y0 else (y0,):
        for wire in network.wires_at(net_layer, x, y):
            if wire.horizontal and wire.owner is None:
                distance = abs(wire.centre - (y0 + y1) / 2)
                if best is None or distance < best[0]:
                    best = (distance, wire)
    if best is None:
        raise CheckError(f"{cell} sits on no {net_layer} rail")
    return best[1].key(x, best[1].centre)


# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rc-script")
    parser.add_argument("--resistance", nargs="*", default=[], metavar="LAYER=OHMS")
    parser.add_argument("--partition", default="opn_pair")
    parser.add_argument("--partition-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--share-limit", type=float, default=1.5)
    parser.add_argument("--total-limit", type=float, default=2.0)
    parser.add_argument("--current-tolerance", type=float, default=3.0)
    parser.add_argument("--rail-layer", default="M1")
    arguments = parser.parse_args()

    results = []
    def judge(ok, name, value, limit, detail=""):
        results.append(ok)
        print(f"{'pass' if ok else 'FAIL'}  {name:<40} {value:>9}  {limit}{' ' + detail if detail else ''}")

    try:
        lef = read_lef(arguments.lef, Lef())
        ohms = resistances(lef, arguments.rc_script, arguments.resistance)
        layout = read_def(arguments.layout, lef)
        dbu = layout.dbu
        partition_report_path = f"{arguments.partition_run}/report.json"
        top_report_path = f"{arguments.top_run}/report.json"
        partition_report = read_report(partition_report_path)
        top_report = read_report(top_report_path)
        partition_amperes = power_mw(partition_report, partition_report_path) / 1000 / arguments.supply
        top_amperes = power_mw(top_report, top_report_path) / 1000 / arguments.supply
        powers = cell_powers(f"{arguments.top_run}/power/instances.tsv", arguments.partition)

        partitions = {name: entry for name, entry in layout.components.items() if entry[0] == arguments.partition}
        if not partitions:
            raise CheckError(f"no instance of {arguments.partition} in {arguments.layout}")
        if arguments.partition not in lef.sizes:
            raise CheckError(f"no LEF of {arguments.partition}")
        for name, entry in partitions.items():
            if entry[1] is None:
                raise CheckError(f"{name} is not placed")
        print(f"# {arguments.layout}, {len(partitions)} instances of {arguments.partition}")
    except CheckError as error:
        print(f"FAIL  cannot run: {error}")
        print("0 passed, 1 failed")
        return 1

    for net in NETS:
        try:
            network, used_cuts = build_network(layout, lef, net, ohms, partitions, VIA_LUMP_UM)
            layers = sorted({wire.layer for wire in network.wires} | used_cuts, key=lef.order.index)
            missing = [layer for layer in layers if layer not in ohms]
            if missing:
                raise CheckError(f"no resistance for {', '.join(missing)} in the technology LEF, "
                                 f"the RC script or the given values")
            sources = defaultdict(list)
            for layer in layers:
                unit = "ohm/sq" if lef.types.get(layer) == "ROUTING" else "ohm/cut"
                sources[ohms[layer][1]].append(f"{layer} {ohms[layer][0]:.4g} {unit}")
            for source, entries in sources.items():
                print(f"# {net} resistance, {source}: {', '.join(entries)}")

            # Partition pins
            pin_shapes = lef.pins[(arguments.partition, net)]
            points = pin_currents(f"{arguments.partition_run}/ir/{net}.current.csv", pin_shapes)
            drawn = sum(points.values())
            error_pct = 100.0 * (drawn - partition_amperes) / partition_amperes
            judge(abs(error_pct) <= arguments.current_tolerance, f"{net} {arguments.partition} pin current",
                  f"{drawn * 1000:.2f} mA", f"within {arguments.current_tolerance:g}% of "
                  f"{partition_amperes * 1000:.2f} mA", f"({error_pct:+.2f}%, {len(points)} points)")

            loads = defaultdict(float)
            owners = defaultdict(list)
            for instance, (master, place_x, place_y, orientation) in partitions.items():
                width, height = (round(value * dbu) for value in lef.sizes[master])
                for (layer, x, y), amperes in points.items():
                    tx, ty = place_point(round(x * dbu), round(y * dbu), place_x, place_y,
                                         orientation, width, height)
                    key = network.land(layer, tx, ty, owner=instance)
                    if key is None:
                        raise CheckError(f"{instance}: pin point ({x}, {y}) lies on no {net} pin")
                    loads[key] += amperes
                    owners[instance].append(key)

            # Cells of the top on their rails
            cells = {}
            for name, watts in powers.items():
                if watts == 0:
                    continue
                entry = layout.components.get(name)
                if entry is None or entry[1] is None:
                    raise CheckError(f"{name} draws power but is not placed in the layout")
                master, x, y, orientation = entry
                if master not in lef.sizes:
                    raise CheckError(f"no LEF of {master}")
                width, height = (round(value * dbu) for value in lef.sizes[master])
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                key = rail_of(network, arguments.rail_layer, (x, y, x + width, y + height), name)
                loads[key] += watts / arguments.supply
                cells[name] = key
            cell_amperes = sum(powers.values()) / arguments.supply

            total = sum(loads.values())
            error_pct = 100.0 * (total - top_amperes) / top_amperes
            judge(abs(error_pct) <= arguments.current_tolerance, f"{net} load of the top",
                  f"{total * 1000:.1f} mA", f"within {arguments.current_tolerance:g}% of "
                  f"{top_amperes * 1000:.1f} mA", f"({len(partitions)} x {drawn * 1000:.2f} mA at the "
                  f"partitions, {cell_amperes * 1000:.2f} mA at {len(cells)} cells)")

            feeds = [shape for shape in layout.pins[net]]
            if not feeds:
                raise CheckError(f"no supply pin of {net} in the layout")
            drops, figures = solve(network, {layer: value for layer, (value, source) in ohms.items()},
                                   loads, feeds)
            print(f"# {net} network: {figures['nodes']} nodes, {figures['resistors']} resistors, "
                  f"{figures['feeds']} nodes held in {len(feeds)} pins on "
                  f"{', '.join(sorted({layer for layer, rect in feeds}))}, "
                  f"{figures['dropped']} nodes without load or feed left out")

            own = partition_drop(partition_report, net, partition_report_path)
            for instance in sorted(owners):
                worst = max(owners[instance], key=lambda key: drops[key])
                share = 100.0 * drops[worst] / arguments.supply
                where = f"{worst[0]} ({worst[1] / dbu:.3f}, {worst[2] / dbu:.3f})"
                judge(share <= arguments.share_limit, f"{net} {instance} top share", f"{share:.3f}%",
                      f"<= {arguments.share_limit:g}%", f"({drops[worst] * 1000:.2f} mV at {where})")
                judge(share + own <= arguments.total_limit, f"{net} {instance} with its own drop",
                      f"{share + own:.3f}%", f"<= {arguments.total_limit:g}%",
                      f"({share:.3f}% + {own:.3f}% of the partition's run)")

            worst_cell = max(cells, key=lambda name: drops[cells[name]])
            key = cells[worst_cell]
            share = 100.0 * drops[key] / arguments.supply
            judge(share <= arguments.share_limit, f"{net} top cells", f"{share:.3f}%",
                  f"<= {arguments.share_limit:g}%", f"({drops[key] * 1000:.2f} mV at {worst_cell}, "
                  f"{key[0]} ({key[1] / dbu:.3f}, {key[2] / dbu:.3f}))")
        except CheckError as error:
            judge(False, f"{net} grid", "not run", "", f"({error})")

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())

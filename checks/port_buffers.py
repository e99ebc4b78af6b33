#!/usr/bin/env python3
# ==========================================================================
# port_buffers.py: top ports wired to partitions meet a buffer
# ==========================================================================

import argparse
import bisect
import re
import sys
import tomllib
from collections import Counter, defaultdict

PARTITION = "opn_pair"
SHOWN = 5

# Hold delay cells (HB*) are not port buffers, so an HB as the only load
# fails. They are counted where they sit on a partition port net.
PORT_BUFFER = re.compile(r"^BUFx\d+f?_ASAP7_75t_(L|R|SL)$")
HOLD_DELAY = re.compile(r"^HB\d+xp\d+_ASAP7_75t_(L|R|SL)$")

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<mark>[()\[\]{},;.:=])
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
UNREAD_KEYWORDS = {"reg", "logic", "tri", "supply0", "supply1", "wand", "wor", "parameter",
                   "localparam", "defparam", "specify", "generate", "genvar", "integer",
                   "always", "initial", "function", "task", "primitive"}
BUS_PIN = re.compile(r"(.+)\[(\d+)\]")


class NetlistError(Exception):
    pass


def net_name(token):
    """An escaped name that is a plain identifier is that identifier."""
    if token.startswith("\\"):
        bare = token[1:]
        return bare if SIMPLE_NAME.fullmatch(bare) else token
    return token


def shown(name):
    return name[1:] if name.startswith("\\") else name


def ports(count):
    return f"{count} top port" if count == 1 else f"{count} top ports"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.wires = set()
        self.instances = []
        self.names = set()
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        return [(bit, self.directions[port]) for port in self.ports for bit in self.bits(port)]


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.newlines = [index for index, char in enumerate(text) if char == "\n"]
        self.tokens = []
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise NetlistError(f"{self.where(position)}: unread text '{text[position:position + 20]}'")
            if match.lastgroup not in ("space", "comment"):
                self.tokens.append((match.group(), match.lastgroup, position))
            position = match.end()
        self.index = 0

    def where(self, position):
        return f"{self.path}:{bisect.bisect_left(self.newlines, position) + 1}"

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def group(self):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.index][1]

    def fail(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise NetlistError(f"{self.where(position)}: {message}")

    def take(self, expected=None, kind=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        text, group, _ = self.tokens[self.index]
        if expected is not None and text != expected:
            self.fail(f"expected '{expected}', found '{text}'")
        if kind == "identifier" and (group not in ("name", "escaped") or text in KEYWORDS):
            self.fail(f"expected a name, found '{text}'")
        if kind == "number" and group != "number":
            self.fail(f"expected a number, found '{text}'")
        self.index += 1
        return text

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            if module.name in found:
                self.fail(f"module {module.name} defined twice")
            found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take(kind="number"))
        self.take(":")
        lsb = int(self.take(kind="number"))
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(net_name(self.take(kind="identifier")))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(net_name(self.take(kind="identifier")))
                if self.peek() != ")":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                self.take()
                break
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.assign(module)
            elif (self.group() in ("name", "escaped")
                  and keyword not in KEYWORDS | UNREAD_KEYWORDS):
                self.instance(module)
            else:
                self.fail(f"construct not understood at '{keyword}'")

        missing = [port for port in module.ports if port not in module.directions]
        if missing:
            self.fail(f"module {module.name}: no direction for port {shown(missing[0])}")
        return module

    def declaration(self, module):
        keyword = self.take()
        bus = self.range() if self.peek() == "[" else None
        while True:
            name = net_name(self.take(kind="identifier"))
            if bus is not None:
                if module.ranges.get(name, bus) != bus:
                    self.fail(f"{shown(name)} declared with two ranges")
                module.ranges[name] = bus
            elif name in module.ranges:
                self.fail(f"{shown(name)} declared as bus and scalar")
            if keyword == "wire":
                module.wires.add(name)
            else:
                if name not in module.ports:
                    self.fail(f"{shown(name)} has a direction but is not in the port list")
                if name in module.directions:
                    self.fail(f"{shown(name)} has two directions")
                module.directions[name] = keyword
            if self.take() == ";":
                return
            self.index -= 1
            self.take(",")

    def expression(self, module):
        """Bits of an expression, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                if self.group() == "number":
                    self.fail("replication not understood")
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
                self.index -= 1
                self.take(",")
        if self.group() == "constant":
            text = self.take()
            return [f"'const:{text}"] * int(text.split("'")[0])
        name = net_name(self.take(kind="identifier"))
        if name not in module.wires and name not in module.directions:
            self.fail(f"net {shown(name)} is not declared")
        if self.peek() != "[":
            return module.bits(name)
        if name not in module.ranges:
            self.fail(f"select on scalar {shown(name)}")
        self.take("[")
        first = int(self.take(kind="number"))
        last = first
        if self.peek() == ":":
            self.take(":")
            last = int(self.take(kind="number"))
        self.take("]")
        declared = module.bits(name)
        wanted = [f"{name}[{index}]" for index in
                  range(first, last + (-1 if first >= last else 1), -1 if first >= last else 1)]
        outside = [bit for bit in wanted if bit not in declared]
        if outside:
            self.fail(f"{shown(outside[0])} lies outside the declared range")
        return wanted

    def assign(self, module):
        self.take("assign")
        while True:
            target = self.expression(module)
            self.take("=")
            source = self.expression(module)
            if len(target) != len(source):
                self.fail(f"assign of {len(source)} bits to {len(target)}")
            module.assigns.extend(zip(target, source))
            if self.take() == ";":
                return
            self.index -= 1
            self.take(",")

    def instance(self, module):
        master = net_name(self.take(kind="identifier"))
        name = net_name(self.take(kind="identifier"))
        if name in module.names:
            self.fail(f"instance {shown(name)} appears twice")
        module.names.add(name)
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"instance {shown(name)}: connection by position not understood")
            self.take(".")
            pin = net_name(self.take(kind="identifier"))
            if pin in pins:
                self.fail(f"instance {shown(name)}: pin {pin} connected twice")
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def read_netlist(path, top):
    with open(path) as handle:
        modules = Parser(handle.read(), path).modules()
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    return modules


# --------------------------------------------------------------------------
# Cell pins
# --------------------------------------------------------------------------

def read_lef(paths):
    """Pin directions of every macro in the LEF files."""
    cells = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and macro is None:
                    macro = words[1]
                    cells[macro] = {}
                elif words[0] == "PIN" and macro is not None and pin is None:
                    pin = words[1]
                    cells[macro][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    cells[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
        if macro is not None or pin is not None:
            raise NetlistError(f"{path}: ends inside MACRO {macro}")
    for macro, pins in cells.items():
        for pin, direction in pins.items():
            if direction not in ("input", "output", "inout"):
                raise NetlistError(f"LEF: pin {pin} of {macro} has no direction")
    return cells


def pin_directions(module, masters, path):
    """Each instance pin bit with its direction, by net."""
    endpoints = defaultdict(list)
    for master, name, pins in module.instances:
        if master not in masters:
            raise NetlistError(f"{path}: instance {shown(name)} of unknown cell {master}")
        directions = masters[master]
        for pin, bits in pins.items():
            if pin not in directions:
                raise NetlistError(f"{path}: {master} has no pin {pin} (instance {shown(name)})")
            widths = directions[pin]
            if bits and len(bits) != len(widths):
                raise NetlistError(f"{path}: {len(bits)} bits on {len(widths)}-bit pin "
                                   f"{shown(name)}/{pin}")
            for bit, (pin_bit, direction) in zip(bits, widths):
                if not bit.startswith("'const:"):
                    endpoints[bit].append((master, name, pin_bit, direction))
    for target, source in module.assigns:
        for bit in (target, source):
            if not bit.startswith("'const:"):
                endpoints[bit].append(("assign", f"assign {shown(target)} = {shown(source)}", "", ""))
    return endpoints


def masters_of(cells, partition):
    """Pins of each master as bit lists, most significant bit first."""
    masters = {}
    for cell, pins in cells.items():
        buses = defaultdict(dict)
        masters[cell] = {}
        for pin, direction in pins.items():
            match = BUS_PIN.fullmatch(pin)
            if match:
                buses[match.group(1)][int(match.group(2))] = (pin, direction)
            else:
                masters[cell][pin] = [(pin, direction)]
        for bus, bits in buses.items():
            masters[cell][bus] = [bits[index] for index in sorted(bits, reverse=True)]
    if partition is not None:
        masters[partition.name] = {port: [(bit, partition.directions[port]) for bit in partition.bits(port)]
                                   for port in partition.ports}
    return masters


# --------------------------------------------------------------------------
# Judgement
# --------------------------------------------------------------------------

def port_buffer(endpoints, bit, direction):
    """Buffer cell behind one partition pin, and the fault if there is none."""
    found = endpoints.get(bit, [])
    joined = [point for point in found if point[0] == "assign"]
    if joined:
        return None, f"joined by {joined[0][1]}"
    other = [point for point in found if point[3] not in ("input", "output")]
    if other:
        return None, f"on {other[0][3]} pin {shown(other[0][1])}/{other[0][2]}"
    loads = [point for point in found if point[3] == "input"]
    drivers = [point for point in found if point[3] == "output"]

    if direction == "input":
        if drivers:
            return None, f"driven inside by {drivers[0][0]}"
        if len(loads) != 1:
            return None, f"{len(loads)} loads inside"
        if not PORT_BUFFER.match(loads[0][0]):
            return None, f"only load is {loads[0][0]} {shown(loads[0][1])}/{loads[0][2]}"
        return loads[0][0], None

    if len(drivers) != 1:
        return None, f"{len(drivers)} drivers inside"
    if not PORT_BUFFER.match(drivers[0][0]):
        return None, f"driven by {drivers[0][0]} {shown(drivers[0][1])}/{drivers[0][2]}"
    if loads:
        return None, f"its buffer also drives {len(loads)} loads inside, such as {loads[0][0]}"
    return drivers[0][0], None


def judge(top, pair, cells, allowed, report):
    passed = failed = 0

    def item(ok, text, faults=()):
        nonlocal passed, failed
        if ok:
            passed += 1
            report(f"pass  {text}")
            return
        failed += 1
        more = f" and {len(faults) - SHOWN} more" if len(faults) > SHOWN else ""
        report(f"FAIL  {text}: {', '.join(faults[:SHOWN])}{more}")

    top_points = pin_directions(top, masters_of(cells, pair), top.name)
    pair_points = pin_directions(pair, masters_of(cells, None), pair.name)
    partitions = sorted(name for master, name, _ in top.instances if master == pair.name)
    cells_count = len(top.instances) - len(partitions)
    item(bool(partitions), f"{top.name}: {len(top.port_bits())} port bits, {cells_count} cells, "
         f"{len(partitions)} instances of {pair.name}", ["no partition instance"])

    # Sort the top ports
    on_cells = []
    unread = []
    unlisted = []
    joined = []
    wired = defaultdict(list)
    for bit, direction in top.port_bits():
        found = top_points.get(bit, [])
        on_pair = [point for point in found if point[0] == pair.name]
        if on_pair:
            wired[(on_pair[0][1], direction)].append((bit, found, on_pair[0]))
        elif any(point[0] == "assign" for point in found):
            joined.append(f"{shown(bit)} by {[p for p in found if p[0] == 'assign'][0][1]}")
        elif found:
            on_cells.append(bit)
        elif direction == "input" and shown(bit) in allowed:
            unread.append(bit)
        else:
            unlisted.append(f"{shown(bit)} ({direction})")

    report(f"# {ports(len(on_cells))} on top cells, left to the sign-off check")
    item(not unlisted, f"{ports(len(unread))} on nothing, each a listed unread input",
         [f"{name} meets nothing and is not listed" for name in unlisted])
    item(not joined, f"{ports(len(joined))} without a partition pin joined by an assign", joined)

    # Wiring at the top and the buffer behind each pin
    buffers = Counter()
    hold_cells = Counter()
    for instance in partitions:
        for direction in ("input", "output"):
            faults = []
            wires = wired.get((instance, direction), [])
            for bit, found, (_, _, pin_bit, pin_direction) in wires:
                where = f"{shown(bit)} on {shown(instance)}/{shown(pin_bit)}"
                others = [point for point in found if point[:3] != (pair.name, instance, pin_bit)]
                if others:
                    point = others[0]
                    if point[0] == "assign":
                        faults.append(f"{where} joined by {point[1]}")
                    elif point[0] == pair.name:
                        faults.append(f"{where} also on {shown(point[1])}/{shown(point[2])}")
                    else:
                        faults.append(f"{where} also on top cell {point[0]} {shown(point[1])}/{point[2]}")
                    continue
                if pin_direction != direction:
                    faults.append(f"{where}, a pin of direction {pin_direction}")
                    continue
                buffer, fault = port_buffer(pair_points, pin_bit, direction)
                if fault:
                    faults.append(f"{where}, {fault}")
                else:
                    buffers[buffer] += 1
                hold_cells.update(point[0] for point in pair_points.get(pin_bit, [])
                                  if HOLD_DELAY.match(point[0]))
            inside = ("whose only load is a buffer" if direction == "input"
                      else "driven by a buffer with no other load")
            item(wires and not faults,
                 f"{shown(instance)} {direction}s: {ports(len(wires))}, each alone on one pin {inside}",
                 faults or ["no port"])

    inout = [f"{shown(bit)} on {shown(instance)}/{shown(point[2])}"
             for (instance, direction), wires in wired.items() if direction == "inout"
             for bit, _, point in wires]
    if inout:
        item(False, f"{ports(len(inout))} of direction inout on partition pins", inout)

    report(f"# {ports(sum(len(wires) for wires in wired.values()))} wired to partition pins")
    for master, count in sorted(buffers.items()):
        report(f"# port buffer {master}: {count}")
    report(f"# hold delay cells on those partition port nets: {sum(hold_cells.values())}")
    return passed, failed


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def allowed_unread(path):
    with open(path, "rb") as handle:
        configuration = tomllib.load(handle)
    names = set()
    for entry in configuration.get("allow", []):
        if entry.get("what") == "unread_input":
            names.update(entry.get("names", []))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default="build/signoff/opn_top/layout/final.v")
    parser.add_argument("--pair-netlist", default="build/signoff/opn_pair/layout/final.v")
    parser.add_argument("--top", default="opn_top")
    parser.add_argument("--config", default="signoff/opn_top.toml")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        cells = read_lef(arguments.lef)
        allowed = allowed_unread(arguments.config)
        top = read_netlist(arguments.top_netlist, arguments.top)[arguments.top]
        pair = read_netlist(arguments.pair_netlist, PARTITION)[PARTITION]
        passed, failed = judge(top, pair, cells, allowed, print)
    except (OSError, NetlistError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  cannot run: {error}")
        print("0 passed, 1 failed")
        return 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())

# ==========================================================================
# handoff_views.py: LEF and Liberty views against the netlist's ports
# ==========================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit(f"handoff_views: {message}")


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def expand(name, msb, lsb):
    if not msb:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


# Ports of one module, bit by bit, from its declarations
def netlist_ports(path, module):
    text = read(path)
    match = re.search(rf"^module\s+{re.escape(module)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path}: no module {module}")
    ports = set()
    declaration = r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);"
    for _, msb, lsb, names in re.findall(declaration, match.group(1), re.M):
        for name in names.split(","):
            ports.update(expand(name.strip().lstrip("\\"), msb, lsb))
    if not ports:
        fail(f"{path}: module {module} declares no ports")
    return ports


def compare(view, found, expected):
    absent = sorted(expected - found)
    extra = sorted(found - expected)
    if absent or extra:
        fail(f"{view}: {len(absent)} ports without a pin, such as {absent[:3]}, "
             f"and {len(extra)} pins without a port, such as {extra[:3]}")


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

def check_lef(path, module, ports, def_path):
    text = read(path)
    match = re.search(rf"^MACRO\s+{re.escape(module)}\s*$(.*?)^END\s+{re.escape(module)}\s*$",
                      text, re.S | re.M)
    if not match:
        fail(f"{path}: no MACRO {module}")
    body = match.group(1)

    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin, re.M)
        if not re.search(r"^\s*RECT\s", pin, re.M):
            fail(f"{path}: pin {name} has no shape")
        pins[name] = use.group(1) if use else "SIGNAL"
    supplies = {name for name, use in pins.items() if use in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        if use not in pins.values():
            fail(f"{path}: {module} has no pin of USE {use}")
    compare(path, set(pins) - supplies, ports)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if not obstruction or not re.search(r"^\s*LAYER\s", obstruction.group(1), re.M):
        fail(f"{path}: {module} has no obstruction")

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: {module} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                    read(def_path), re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", read(def_path), re.M)
    if not die or not units:
        fail(f"{def_path}: no DIEAREA or UNITS")
    scale = int(units.group(1))
    die_width = (int(die.group(3)) - int(die.group(1))) / scale
    die_height = (int(die.group(4)) - int(die.group(2))) / scale
    if abs(width - die_width) > 1e-3 or abs(height - die_height) > 1e-3:
        fail(f"{path}: SIZE {width} by {height}, the die is {die_width} by {die_height}")

    print(f"handoff_views: {path}: {len(pins) - len(supplies)} signal pins, "
          f"supplies {', '.join(sorted(supplies))}, {width} by {height} um")


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

def check_liberty(path, module, ports, library):
    text = read(path)
    name = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
    if not name or name.group(1) != library:
        fail(f"{path}: library {name.group(1) if name else 'none'}, {library} expected")
    if not re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(module)}\"?\s*\)", text, re.M):
        fail(f"{path}: no cell {module}")

    pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M))
    compare(path, pins, ports)
    arcs = len(re.findall(r"^\s*timing\s*\(\s*\)", text, re.M))
    if arcs == 0:
        fail(f"{path}: no timing arcs")
    print(f"handoff_views: {path}: {len(pins)} pins, {arcs} timing groups")


parser = argparse.ArgumentParser()
parser.add_argument("--module", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef")
parser.add_argument("--def", dest="def_path")
parser.add_argument("--liberty", nargs="*", default=[])
arguments = parser.parse_args()

expected = netlist_ports(arguments.netlist, arguments.module)
if arguments.lef:
    if not arguments.def_path:
        fail("--lef needs --def")
    check_lef(arguments.lef, arguments.module, expected, arguments.def_path)
for liberty in arguments.liberty:
    corner = re.search(r"_([^_/]+)\.lib$", liberty)
    if not corner:
        fail(f"{liberty}: no corner in the file name")
    check_liberty(liberty, arguments.module, expected, f"{arguments.module}_{corner.group(1)}")

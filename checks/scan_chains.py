#!/usr/bin/env python3
# ==========================================================================
# scan_chains.py: scan chains of a netlist and their shift test
# ==========================================================================

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
PATTERN_BITS = 128
SHIFT_PERIOD_NS = 10

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                 # port names in header order
        self.directions = {}            # port: input or output
        self.ranges = {}                # bus: (msb, lsb)
        self.instances = []             # (master, name, {pin: [net bit, ...] lsb first})


def bits_of(name, ranges):
    if name in ranges:
        msb, lsb = ranges[name]
        step = 1 if lsb <= msb else -1
        return [f"{name}[{index}]" for index in range(msb, lsb - step, -step)]
    return [name]


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Parser:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S))
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ValueError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise ValueError(f"{self.path}: expected '{expected}' but found '{token}' "
                             f"at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(clean(self.take()))
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.ports.append(clean(token))
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                bus = self.range() if self.peek() == "[" else None
                while True:
                    name = clean(self.take())
                    if bus:
                        module.ranges[name] = bus
                    if token != "wire":
                        module.directions[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                # A port joined to another net acts as a buffer between them.
                targets = self.expression(module)
                self.take("=")
                sources = self.expression(module)
                self.take(";")
                if len(targets) != len(sources):
                    raise ValueError(f"{self.path}: assign of {len(sources)} bits to {len(targets)}")
                for target, source in zip(targets, sources):
                    module.instances.append(("BUF_assign", f"assign {target}", {"A": [source], "Y": [target]}))
            else:
                module.instances.append(self.instance(token, module))

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            parts = []
            while True:
                parts.extend(self.expression(module))
                if self.take() == "}":
                    return parts
        token = clean(self.take())
        if "'" in token:
            return [f"const:{token}"]
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = 1 if last <= first else -1
                return [f"{token}[{index}]" for index in range(first, last - step, -step)]
            self.take("]")
            return [f"{token}[{first}]"]
        return bits_of(token, module.ranges)

    def instance(self, master, module):
        name = clean(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = clean(self.take())
            self.take("(")
            nets = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            pins[pin] = list(reversed(nets))
        self.take(")")
        self.take(";")
        return (clean(master), name, pins)


# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------

class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.invert = 0
        self.end = None
        self.faults = []
        self.members = []               # (instance index, bit) in shift order


class Trace:
    """Chains of one module, from each scan_in bit to the scan_out it reaches."""

    def __init__(self, module, known):
        self.module = module
        self.known = known              # traced modules below this one
        self.loads = defaultdict(list)  # net: [(instance index, pin, bit)]
        self.drivers = {}               # net: (instance index, pin) of buffers
        for index, (master, _, pins) in enumerate(module.instances):
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    self.loads[net].append((index, pin, bit))
            if BUFFER.match(master) or INVERTER.match(master):
                for net in pins.get("Y", []):
                    self.drivers[net] = (index, "Y")

        width = len(bits_of("scan_in", module.ranges))
        self.chains = [self.follow(index) for index in range(width)]
        self.coverage = self.covered()

    def terminals(self, net):
        """Scan loads reached from a net through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for index, pin, bit in self.loads.get(current, []):
                master = self.module.instances[index][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", index, 0, parity))
                elif master in self.known and pin == "scan_in":
                    found.append(("block", index, bit, parity))
                elif BUFFER.match(master) and pin == "A":
                    for output in self.module.instances[index][2].get("Y", []):
                        pending.append((output, parity))
                elif INVERTER.match(master) and pin == "A":
                    for output in self.module.instances[index][2].get("Y", []):
                        pending.append((output, parity ^ 1))
            match = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if match and self.module.directions.get("scan_out") == "output":
                found.append(("port", None, int(match.group(1)), parity))
        return found

    def follow(self, index):
        chain = Chain(index)
        net = f"scan_in[{index}]"
        visited = set()
        while True:
            found = self.terminals(net)
            if len(found) != 1:
                chain.faults.append(f"{len(found)} scan loads after {chain.length} flip-flops")
                return chain
            kind, instance, bit, parity = found[0]
            chain.invert ^= parity
            if kind == "port":
                chain.end = bit
                if bit != index:
                    chain.faults.append(f"reaches scan_out[{bit}]")
                return chain
            if (instance, bit) in visited:
                chain.faults.append(f"loops after {chain.length} flip-flops")
                return chain
            visited.add((instance, bit))
            master, name, pins = self.module.instances[instance]
            chain.members.append((instance, bit))
            if kind == "flop":
                chain.length += 1
                chain.invert ^= 1
                net = pins["QN"][0] if pins.get("QN") else None
            else:
                inner = self.known[master].chains[bit]
                if inner.faults or inner.end is None:
                    chain.faults.append(f"{name} chain {bit} is broken")
                    return chain
                chain.length += inner.length
                chain.invert ^= inner.invert
                net = pins["scan_out"][inner.end] if len(pins.get("scan_out", [])) > inner.end else None
            if net is None:
                chain.faults.append(f"{name} has no scan output net")
                return chain

    def covered(self):
        """Scan flip-flops and block chains that no chain passes."""
        used = defaultdict(int)
        for chain in self.chains:
            for member in chain.members:
                used[member] += 1
        missing = []
        for index, (master, name, _) in enumerate(self.module.instances):
            if SCAN_FLOP.match(master):
                if used[(index, 0)] != 1:
                    missing.append(name)
            elif master in self.known:
                for bit in range(len(self.known[master].chains)):
                    if used[(index, bit)] != 1:
                        missing.append(f"{name} chain {bit}")
        return missing

    def enable_faults(self):
        """Scan flip-flops whose SE pin is not driven by scan_en through buffers."""
        faults = []
        for master, name, pins in self.module.instances:
            if not SCAN_FLOP.match(master) and master not in self.known:
                continue
            nets = pins.get("SE") or pins.get("scan_en") or [None]
            net, parity = nets[0], 0
            for _ in range(64):
                if net in self.drivers:
                    index, _ = self.drivers[net]
                    driver_master, _, driver_pins = self.module.instances[index]
                    parity ^= 1 if INVERTER.match(driver_master) else 0
                    net = driver_pins.get("A", [None])[0]
                else:
                    break
            if net != "scan_en" or parity:
                faults.append(name)
        return faults


# --------------------------------------------------------------------------
# Testbench
# --------------------------------------------------------------------------

def testbench(module, chains, clocks, held):
    longest = max([chain.length for chain in chains] + [1])
    cycles = PATTERN_BITS + longest - 1
    lengths = ", ".join(str(chain.length) for chain in chains)
    inverts = ", ".join(str(chain.invert) for chain in chains)
    count = len(chains)
    half = SHIFT_PERIOD_NS // 2
    separator = ",\n"

    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in clocks:
            value = "clock"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif port in held:
            value = f"1'b{held[port]}"
        elif direction == "input":
            value = "'x"
        else:
            value = ""
        connections.append(f"    .{port} ({value})")

    return f"""// Generated by checks/scan_chains.py from the netlist of {module.name}
module scan_shift_tb;

  localparam int CHAINS  = {count};
  localparam int BITS    = {PATTERN_BITS};
  localparam int CYCLES  = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  int                checked [CHAINS];
  int                errors  [CHAINS];

  always #{half} clock = ~clock;

  {module.name} dut (
{separator.join(connections)}
  );

  function automatic logic pattern(int chain, int cycle);
    logic [31:0] value;
    value = 32'(cycle) * 32'd2654435761 ^ 32'(chain) * 32'd2246822519;
    value = value ^ (value >> 15);
    value = value * 32'd2246822519;
    value = value ^ (value >> 13);
    return value[7];
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      errors[chain] = 0;
    end

    // Each bit is set up at the falling edge, taken at the rising edge and
    // seen on scan_out at the falling edge after the chain's last flop.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = cycle - LENGTH[chain] + 1;
        if (first >= 0 && first < BITS) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern(chain, first) ^ INVERT[chain])) begin
            errors[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SHIFT chain %0d checked %0d errors %0d", chain, checked[chain], errors[chain]);
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
"""


# --------------------------------------------------------------------------
# Commands
# --------------------------------------------------------------------------

def trace(arguments):
    modules = {}
    for path in arguments.netlist:
        with open(path) as handle:
            modules.update(Parser(handle.read(), path).modules())
    if arguments.top not in modules:
        sys.exit(f"scan_chains.py: no module {arguments.top} in {' '.join(arguments.netlist)}")

    # Blocks below the top first, so that their chains are known
    known = {}
    for name, module in modules.items():
        if name != arguments.top and "scan_in" in module.directions:
            known[name] = Trace(module, {})
    top = Trace(modules[arguments.top], known)

    if len(top.chains) != arguments.chains:
        sys.exit(f"scan_chains.py: {arguments.top} has {len(top.chains)} scan inputs, "
                 f"{arguments.chains} expected")

    faults = {}
    for name, block in known.items():
        for chain in block.chains:
            if chain.faults:
                faults.setdefault("blocks", []).append(f"{name} chain {chain.index}: {'; '.join(chain.faults)}")
        if block.coverage:
            faults.setdefault("blocks", []).append(
                f"{name}: {len(block.coverage)} scan flip-flops on no chain, such as {block.coverage[0]}")
        enable = block.enable_faults()
        if enable:
            faults.setdefault("blocks", []).append(
                f"{name}: {len(enable)} scan enables not from scan_en, such as {enable[0]}")
    enable = top.enable_faults()

    held = dict(item.split("=") for item in arguments.hold)
    with open(arguments.table, "w") as table:
        table.write("chain\tlength\tinvert\tend\tfaults\n")
        for chain in top.chains:
            end = "" if chain.end is None else str(chain.end)
            table.write(f"{chain.index}\t{chain.length}\t{chain.invert}\t{end}\t{'; '.join(chain.faults)}\n")
        table.write(f"# flops\t{sum(chain.length for chain in top.chains)}\n")
        table.write(f"# uncovered\t{len(top.coverage)}\t{' '.join(top.coverage[:5])}\n")
        table.write(f"# enables\t{len(enable)}\t{' '.join(enable[:5])}\n")
        for line in faults.get("blocks", []):
            table.write(f"# block\t{line}\n")
    with open(arguments.tb, "w") as bench:
        bench.write(testbench(modules[arguments.top], top.chains, set(arguments.clock), held))
    print(f"scan_chains.py: {len(top.chains)} chains of {arguments.top}, "
          f"{sum(chain.length for chain in top.chains)} flip-flops traced")


def left_out(note):
    if not note:
        return "no count in the chain table"
    count = note[0]
    names = note[1].split() if len(note) > 1 else []
    return f"{count} left out" + (f", such as {names[0]}" if names else "")


def judge(arguments):
    chains = []
    notes = {}
    blocks = []
    with open(arguments.table) as table:
        header = table.readline()
        if not header.startswith("chain\t"):
            sys.exit(f"scan_chains.py: {arguments.table} is not a chain table")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "# block":
                blocks.append(fields[1])
            elif fields[0].startswith("#"):
                notes[fields[0][2:]] = fields[1:]
            else:
                chains.append(fields)

    shifted = {}
    ended = False
    exit_status = None
    unread = []
    with open(arguments.log) as log:
        for line in log:
            match = re.fullmatch(r"SHIFT chain (\d+) checked (\d+) errors (\d+)\s*", line)
            if match:
                shifted[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
            elif line.strip() == "SHIFT END":
                ended = True
            elif re.fullmatch(r"SHIFT EXIT \d+\s*", line):
                exit_status = int(line.split()[2])
            elif line.startswith("SHIFT"):
                unread.append(line.strip())

    passed = failed = 0
    print(f"{'chain':>5}  {'length':>6}  {'inverts':>7}  {'bits':>4}  {'errors':>6}  result")
    for index, length, invert, end, faults in chains:
        checked, errors = shifted.get(int(index), (0, None))
        problems = [faults] if faults else []
        if errors is None:
            problems.append("not simulated")
        elif checked != PATTERN_BITS:
            problems.append(f"{checked} bits checked")
        elif errors:
            problems.append("pattern not seen")
        status = "pass" if not problems else "FAIL " + "; ".join(problems)
        print(f"{index:>5}  {length:>6}  {'yes' if invert == '1' else 'no':>7}  "
              f"{checked:>4}  {'-' if errors is None else errors:>6}  {status}")
        passed, failed = (passed + 1, failed) if not problems else (passed, failed + 1)

    checks = [
        (ended and not unread and exit_status == 0, "simulation ran to its end",
         f"end {'seen' if ended else 'missing'}, exit status {exit_status}"
         + (f", unread {unread[0]}" if unread else "")),
        (notes.get("uncovered", ["?"])[0] == "0", "every scan flip-flop on a chain",
         left_out(notes.get("uncovered"))),
        (notes.get("enables", ["?"])[0] == "0", "scan enables from scan_en",
         left_out(notes.get("enables"))),
        (not blocks, "chains of the blocks", "; ".join(blocks[:3]) or "complete"),
    ]
    for ok, name, detail in checks:
        print(f"{'pass' if ok else 'FAIL':4}  {name}: {detail}")
        passed, failed = (passed + 1, failed) if ok else (passed, failed + 1)
    print(f"{len(chains)} chains, {notes.get('flops', ['?'])[0]} flip-flops, "
          f"{PATTERN_BITS} bits a chain at {SHIFT_PERIOD_NS} ns")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not chains else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("trace", help="chains and testbench from a netlist")
    command.add_argument("--netlist", nargs="+", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--chains", type=int, required=True)
    command.add_argument("--clock", nargs="+", default=["clk"])
    command.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held through the shift")
    command.add_argument("--table", required=True)
    command.add_argument("--tb", required=True)
    command = commands.add_parser("judge", help="chain table and simulation log")
    command.add_argument("--table", required=True)
    command.add_argument("--log", required=True)
    arguments = parser.parse_args()

    if arguments.command == "trace":
        try:
            trace(arguments)
        except (OSError, ValueError) as error:
            sys.exit(f"scan_chains.py: {error}")
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Scan chain trace and shift check

import argparse
import json
import random
import re
import sys
from pathlib import Path

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"
TEST_MODE = "test_mode"
SHIFT_PERIOD_PS = 10000
PATTERN_BITS = 96
ALTERNATING_BITS = 16


class NetlistError(Exception):
    pass


# Netlist text

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<punct>[()\[\]{}.,;:=#@*+\-])
""", re.X | re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: can't read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: the text ends early")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token[1]!r} after token {self.index}")
        self.index += 1
        return token[1]

    def skip_to(self, value):
        while self.take() != value:
            pass

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            if self.peek()[1] in ("module", "macromodule"):
                found.append(self.module())
            else:
                self.take()
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        self.take()
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.skip_parameters()
        if self.peek()[1] == "(":
            self.header(module)
        self.take(";")
        while self.peek()[1] != "endmodule":
            self.item(module)
        self.take("endmodule")
        return module

    def skip_parameters(self):
        self.take("#")
        self.take("(")
        depth = 1
        while depth:
            value = self.take()
            depth += {"(": 1, ")": -1}.get(value, 0)

    def header(self, module):
        # Plain names, or ANSI declarations as the memory models use
        self.take("(")
        direction = None
        width = None
        while self.peek()[1] != ")":
            value = self.peek()[1]
            if value in ("input", "output", "inout"):
                direction = self.take()
                width = None
            elif value in ("wire", "logic", "reg", "signed", "var"):
                self.take()
            elif value == "[":
                width = self.range()
            elif value == ",":
                self.take()
            else:
                name = self.take()
                module.ports.append(name)
                if direction:
                    module.directions[name] = direction
                    if width:
                        module.ranges[name] = width
        self.take(")")

    def item(self, module):
        value = self.peek()[1]
        if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "logic", "reg"):
            self.declaration(module)
        elif value == "assign":
            self.take()
            while True:
                left = self.expression()
                self.take("=")
                right = self.expression()
                module.assigns.append((left, right))
                if self.take() == ";":
                    break
        elif self.peek()[0] == "name" and self.peek(1)[0] in ("name", "punct") and self.peek(1)[1] not in ("=", "."):
            self.instance(module)
        else:
            self.skip_to(";")

    def declaration(self, module):
        kind = self.take()
        width = None
        while self.peek()[1] != ";":
            value = self.peek()[1]
            if value == "[":
                width = self.range()
            elif value in ("wire", "logic", "reg", "signed"):
                self.take()
            elif value == ",":
                self.take()
            else:
                name = self.take()
                if kind in ("input", "output", "inout"):
                    module.directions[name] = kind
                if width:
                    module.ranges[name] = width
        self.take(";")

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            self.skip_parameters()
        name = self.take()
        if self.peek()[1] == "[":
            raise NetlistError(f"{self.path}: instance arrays are not read ({name})")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self):
        # A list of bit references, most significant first: (name, index or None) or ("'const", value)
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.take()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [(name, index) for index in range(high, low + step, step)]
            self.take("]")
            return [(name, high)]
        return [(name, None)]


def constant_bits(text):
    if "'" not in text:
        return [("'const", bit) for bit in format(int(text), "032b")]
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base != "b":
        if not all(digit in "0123456789abcdef" for digit in digits):
            raise NetlistError(f"unknown bits in constant {text}")
        digits = format(int(digits, {"o": 8, "d": 10, "h": 16}[base]), "b")
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [("'const", bit) for bit in digits]


# Cells and flattening

def cell_base(cell):
    return cell.split("_ASAP7_75t_")[0]


def cell_kind(cell):
    base = cell_base(cell)
    if re.match(r"SDF[HL]x", base):
        return "scan_flop"
    if re.match(r"D[HL]Lx", base):
        return "latch"
    if re.match(r"(BUF|HB\d|CKBUF)", base):
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    if re.match(r"ICG", base):
        return "clock_gate"
    if re.match(r"AO22x", base):
        return "and_or"
    if re.match(r"(DFF|ASYNC)", base):
        return "flop"
    return "logic"


class Design:
    """The netlist flattened to bits, with every connected bit joined"""

    def __init__(self, modules, top):
        self.modules = modules
        self.top = modules[top]
        self.parent = {}
        self.leaves = []
        self.elaborate(self.top, "")
        self.drivers = {}
        self.loads = {}
        for leaf in self.leaves:
            for pin, nets in leaf["pins"].items():
                for net in nets:
                    root = self.find(net)
                    if leaf["directions"].get(pin) == "output":
                        self.drivers.setdefault(root, []).append((leaf, pin))
                    else:
                        self.loads.setdefault(root, []).append((leaf, pin))
        for name in self.top.ports:
            if self.top.directions.get(name) == "input":
                for bit in self.port_bits(self.top, "", name):
                    self.drivers.setdefault(self.find(bit), []).append(({"kind": "port", "name": bit}, None))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("'const"):
                first, second = second, first
            self.parent[first] = second

    def bit_name(self, prefix, module, name, index):
        if name == "'const":
            return f"'const{index}"
        if index is None and name in module.ranges:
            raise NetlistError(f"{module.name}: bus {name} used without an index")
        return f"{prefix}{name}" if index is None else f"{prefix}{name}[{index}]"

    def port_bits(self, module, prefix, name):
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{prefix}{name}[{index}]" for index in range(high, low + step, step)]
        return [f"{prefix}{name}"]

    def expand(self, module, prefix, bits):
        nets = []
        for name, index in bits:
            if index is None and name in module.ranges:
                nets += self.port_bits(module, prefix, name)
            else:
                nets.append(self.bit_name(prefix, module, name, index))
        return nets

    def elaborate(self, module, prefix):
        for left, right in module.assigns:
            left_nets = self.expand(module, prefix, left)
            right_nets = self.expand(module, prefix, right)
            if len(left_nets) != len(right_nets):
                raise NetlistError(f"{module.name}: assign of {len(right_nets)} bits to {len(left_nets)}")
            for net_left, net_right in zip(left_nets, right_nets):
                self.join(net_left, net_right)
        for cell, name, pins in module.instances:
            path = f"{prefix}{name}"
            if cell in self.modules:
                child = self.modules[cell]
                for pin, bits in pins.items():
                    outer = self.expand(module, prefix, bits)
                    inner = self.port_bits(child, f"{path}/", pin)
                    if outer and len(outer) != len(inner):
                        raise NetlistError(f"{path}: pin {pin} has {len(outer)} bits for {len(inner)}")
                    for outer_net, inner_net in zip(outer, inner):
                        self.join(outer_net, inner_net)
                self.elaborate(child, f"{path}/")
            else:
                self.leaves.append({
                    "kind": cell_kind(cell), "cell": cell, "name": path,
                    "pins": {pin: self.expand(module, prefix, bits) for pin, bits in pins.items()},
                    "directions": CELL_DIRECTIONS.get(cell, {}),
                })

    def driver(self, net):
        root = self.find(net)
        if root.startswith("'const"):
            return {"kind": "constant", "name": root[6:]}, None
        found = self.drivers.get(root, [])
        if len(found) > 1:
            raise NetlistError(f"net {net} has {len(found)} drivers")
        if not found:
            loads = self.loads.get(root, [])
            unknown = [leaf["cell"] for leaf, pin in loads if pin not in leaf["directions"]]
            if unknown:
                raise NetlistError(f"net {net} may be driven by {unknown[0]}, whose pins are unknown")
            raise NetlistError(f"net {net} has no driver")
        return found[0]


CELL_DIRECTIONS = {}


def read_cell_directions(paths):
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for module in Parser(tokenize(strip_bodies(text), path), path).modules():
            CELL_DIRECTIONS[module.name] = module.directions


def strip_bodies(text):
    # Keep only headers and port declarations of cell models, which may hold UDPs and specify blocks
    kept = []
    skipping = False
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("primitive"):
            skipping = True
        if not skipping and re.match(r"(module|endmodule|input|output|inout)\b", stripped):
            kept.append(line)
        if stripped.startswith("endprimitive"):
            skipping = False
    return "\n".join(kept)


# Chains

def trace_to_port(design, net):
    """Follow a net back through buffers and inverters: (source name, inverted, source kind)"""
    inverted = False
    for _ in range(10000):
        leaf, _pin = design.driver(net)
        if leaf["kind"] not in ("buffer", "inverter"):
            return leaf["name"], inverted, leaf["kind"]
        inverted ^= leaf["kind"] == "inverter"
        net = leaf["pins"]["A"][0]
    raise NetlistError(f"net {net}: a loop of buffers")


def clock_of(design, leaf):
    """The port that clocks a register in shift mode, and whether its clock is inverted"""
    net = leaf["pins"]["CLK"][0]
    inverted = False
    for _ in range(10000):
        driver, pin = design.driver(net)
        kind = driver["kind"]
        if kind == "port":
            return driver["name"], inverted
        if kind == "constant":
            raise NetlistError(f"{leaf['name']}: clock tied to {driver['name']}")
        if kind in ("buffer", "inverter"):
            inverted ^= kind == "inverter"
            net = driver["pins"]["A"][0]
        elif kind == "clock_gate":
            net = driver["pins"]["CLK"][0]
        elif kind == "and_or":
            # A clock mux: follow the input whose partner is test_mode
            chosen = None
            for clock_pin, select_pin in (("A1", "A2"), ("A2", "A1"), ("B1", "B2"), ("B2", "B1")):
                port, select_inverted, select_kind = trace_to_port(design, driver["pins"][select_pin][0])
                if select_kind == "port" and port == TEST_MODE and not select_inverted:
                    chosen = clock_pin
            if chosen is None:
                raise NetlistError(f"{leaf['name']}: clock passes {driver['name']}, which selects on no test_mode")
            net = driver["pins"][chosen][0]
        else:
            raise NetlistError(f"{leaf['name']}: clock passes {driver['name']} ({driver['cell']})")
    raise NetlistError(f"{leaf['name']}: clock path does not end")


def trace_chain(design, index, shift_clock):
    """Elements of chain index from scan_in to scan_out"""
    elements = []
    net = f"{SCAN_OUT}[{index}]"
    seen = set()
    while True:
        driver, pin = design.driver(net)
        kind = driver["kind"]
        if kind == "port":
            if driver["name"] != f"{SCAN_IN}[{index}]":
                raise NetlistError(f"chain {index} starts at {driver['name']}, not at {SCAN_IN}[{index}]")
            break
        if kind == "constant":
            raise NetlistError(f"chain {index} is cut: it reaches the constant {driver['name']}")
        if driver["name"] in seen:
            raise NetlistError(f"chain {index} loops at {driver['name']}")
        seen.add(driver["name"])
        if kind in ("buffer", "inverter"):
            if kind == "inverter":
                elements.append({"kind": "inverter", "name": driver["name"]})
            net = driver["pins"]["A"][0]
        elif kind == "scan_flop":
            if pin != "QN":
                raise NetlistError(f"chain {index} leaves {driver['name']} by pin {pin}")
            port, inverted = clock_of(design, driver)
            if port != shift_clock:
                raise NetlistError(f"chain {index}: {driver['name']} is clocked from {port}, not {shift_clock}")
            falling = cell_base(driver["cell"]).startswith("SDFL")
            elements.append({"kind": "flop", "name": driver["name"], "cell": driver["cell"],
                             "edge": "fall" if falling != inverted else "rise"})
            net = driver["pins"]["SI"][0]
        elif kind == "latch":
            port, inverted = clock_of(design, driver)
            if port != shift_clock:
                raise NetlistError(f"chain {index}: {driver['name']} is clocked from {port}, not {shift_clock}")
            open_low = cell_base(driver["cell"]).startswith("DLL")
            elements.append({"kind": "latch", "name": driver["name"], "cell": driver["cell"],
                             "open": "low" if open_low != inverted else "high"})
            net = driver["pins"]["D"][0]
        else:
            raise NetlistError(f"chain {index} passes {driver['name']} ({driver['cell']}), which does not shift")
    elements.reverse()
    return elements


def model_shift(elements, cycles):
    """Shift token k in at cycle k and return the (token, inverted) strobed in every cycle.

    Each cycle the clock rises, scan_out is strobed, the clock falls and scan_in
    changes, as the testbench does it. Values are (token, inverted) or None for X.
    """
    flip = lambda value: None if value is None else (value[0], not value[1])
    state = [None] * len(elements)
    inputs = [None] * len(elements)
    scan_in = None
    level = "low"

    def settle():
        value = scan_in
        for position, element in enumerate(elements):
            inputs[position] = value
            if element["kind"] == "inverter":
                value = flip(value)
                continue
            if element["kind"] == "latch" and element["open"] == level:
                state[position] = value
            value = state[position]
        return value

    def edge(name):
        nonlocal level
        settle()
        for position, element in enumerate(elements):
            if element["kind"] == "flop" and element["edge"] == name:
                state[position] = flip(inputs[position])
        level = "high" if name == "rise" else "low"
        return settle()

    strobed = []
    for cycle in range(cycles):
        strobed.append(edge("rise"))
        edge("fall")
        scan_in = (cycle, False)
        settle()
    return strobed


def expected_shift(elements, cycles):
    strobed = model_shift(elements, cycles)
    found = {(cycle - value[0], value[1]) for cycle, value in enumerate(strobed) if value is not None}
    if len(found) != 1:
        raise NetlistError(f"the chain shifts with no single latency: {sorted(found)[:4]}")
    latency, inverted = found.pop()
    return latency, inverted


# Commands

def load_design(paths, cell_list, top_name):
    cell_paths = [line.strip() for line in Path(cell_list).read_text().splitlines() if line.strip()]
    read_cell_directions(cell_paths)
    modules = {}
    for path in paths:
        for module in Parser(tokenize(Path(path).read_text(), path), path).modules():
            modules[module.name] = module
    if not modules:
        raise NetlistError("no module in the netlist")
    if top_name is None:
        used = {cell for module in modules.values() for cell, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"give --top, the netlist has {len(tops)} top modules")
        top_name = tops[0]
    if top_name not in modules:
        raise NetlistError(f"no module {top_name}")
    return Design(modules, top_name)


def command_trace(args):
    design = load_design(args.netlist, args.cells, args.top)
    top = design.top
    for port in (SCAN_IN, SCAN_OUT, SCAN_ENABLE, TEST_MODE):
        if port not in top.directions:
            raise NetlistError(f"{top.name} has no port {port}")
    shift_clock = args.clock or ("scan_clk" if "scan_clk" in top.directions else "core_clk")
    high, low = top.ranges.get(SCAN_OUT, (0, 0))
    chain_count = abs(high - low) + 1
    print(f"scan: {top.name}, {chain_count} chains, shift clock {shift_clock}, {len(design.leaves)} cells")

    chains = []
    on_chain = {}
    problems = []
    for index in range(chain_count):
        elements = trace_chain(design, index, shift_clock)
        flops = [element for element in elements if element["kind"] == "flop"]
        for element in flops:
            if element["name"] in on_chain:
                raise NetlistError(f"{element['name']} is on chains {on_chain[element['name']]} and {index}")
            on_chain[element["name"]] = index
        latency, inverted = expected_shift(elements, 2 * len(elements) + 8)
        chain = {
            "index": index,
            "flops": len(flops),
            "falling": sum(element["edge"] == "fall" for element in flops),
            "latches": sum(element["kind"] == "latch" for element in elements),
            "inverters": sum(element["kind"] == "inverter" for element in elements),
            "latency": latency,
            "inverted": inverted,
            "first": flops[0]["name"] if flops else "",
            "last": flops[-1]["name"] if flops else "",
            "names": [element["name"] for element in elements if element["kind"] in ("flop", "latch")],
        }
        chains.append(chain)
        print(f"scan: chain {index}: {chain['flops']} flops ({chain['falling']} on the falling edge), "
              f"{chain['latches']} lockup latches, shifts in {latency} cycles, "
              f"{'inverting' if inverted else 'not inverting'}")
        if latency != len(flops):
            problems.append(f"chain {index} shifts in {latency} cycles for {len(flops)} flops")

    # Every scan flop of the netlist must sit on exactly one chain
    scan_flops = [leaf["name"] for leaf in design.leaves if leaf["kind"] == "scan_flop"]
    missing = [name for name in scan_flops if name not in on_chain]
    print(f"scan: {len(scan_flops)} scan flops in the netlist, {len(on_chain)} on the chains")
    if missing:
        for name in missing[:5]:
            print(f"scan: on no chain: {name}")
        raise NetlistError(f"{len(missing)} scan flops are on no chain")
    plain = [leaf["name"] for leaf in design.leaves if leaf["kind"] == "flop"]
    if plain:
        raise NetlistError(f"{len(plain)} registers have no scan input, such as {plain[0]}")
    if problems:
        for problem in problems:
            print(f"scan: {problem}")
        raise NetlistError(f"{len(problems)} of {chain_count} chains do not shift in as many cycles as they have flops")

    # Patterns: alternating bits, then random bits
    generator = random.Random(args.seed)
    patterns = []
    for chain in chains:
        bits = [index % 2 for index in range(ALTERNATING_BITS)]
        bits += [generator.randint(0, 1) for _ in range(PATTERN_BITS - ALTERNATING_BITS)]
        patterns.append(bits)
    cycles = max(chain["latency"] for chain in chains) + PATTERN_BITS + 4

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    with open(out_dir / "patterns.mem", "w") as file:
        for cycle in range(cycles):
            row = "".join(str(patterns[index][cycle]) if cycle < PATTERN_BITS else "0"
                          for index in reversed(range(chain_count)))
            file.write(row + "\n")
    randomized = random_inputs(top, shift_clock)
    print(f"scan: {len(randomized)} functional inputs driven at random in shift")
    summary = {"top": top.name, "shift_clock": shift_clock, "cycles": cycles,
               "random_inputs": randomized, "patterns": patterns, "chains": chains}
    (out_dir / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")
    (out_dir / "scan_tb.sv").write_text(testbench(top, shift_clock, chain_count, cycles))
    print(f"scan: testbench and {cycles} cycles of patterns in {out_dir}")


def random_inputs(top, shift_clock):
    """Inputs that the testbench drives at random: all but clocks, test_mode, scan_en and scan_in"""
    return [name for name in top.ports
            if top.directions.get(name) == "input" and name != shift_clock
            and name not in (TEST_MODE, SCAN_ENABLE, SCAN_IN) and "clk" not in name]


def testbench(top, shift_clock, chain_count, cycles):
    held = []
    connections = []
    randomized = random_inputs(top, shift_clock)
    draws = []
    for name in top.ports:
        direction = top.directions.get(name)
        width = ""
        if name in top.ranges:
            high, low = top.ranges[name]
            width = f"[{high}:{low}] "
        connections.append(f"    .{name} ({name})")
        if direction == "output":
            held.append(f"  wire {width}{name};")
        elif name == shift_clock:
            held.append(f"  logic {name} = 1'b0;")
        elif name in (TEST_MODE, SCAN_ENABLE):
            held.append(f"  logic {name} = 1'b1;")
        elif name == SCAN_IN:
            held.append(f"  logic {width}{name} = 'x;")
        elif name in randomized:
            bits = abs(top.ranges[name][0] - top.ranges[name][1]) + 1 if name in top.ranges else 1
            held.append(f"  logic {width}{name} = '0;")
            words = ", ".join(["$urandom"] * ((bits + 31) // 32))
            draws.append(f"      {name} = {{{words}}};")
        else:
            held.append(f"  wire {width}{name} = '0;")
    lines = [
        "// Generated by tests/scan/scan_chains.py: scan shift of " + top.name,
        "",
        "module scan_tb;",
        "",
        "  timeunit 1ps;",
        "  timeprecision 1ps;",
        "",
        f"  localparam int PERIOD = {SHIFT_PERIOD_PS};",
        f"  localparam int CYCLES = {cycles};",
        "",
        *held,
        f"  logic [{chain_count - 1}:0] patterns [CYCLES];",
        "",
        f"  {top.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // The functional inputs take new random values ahead of each clock",
        "  // edge, which scan_en must keep off the chains",
        "  task automatic draw_inputs();",
        *draws,
        "  endtask",
        "",
        "  // Rise, strobe, fall, then the next scan_in bit",
        "  initial begin",
        "    $readmemb(\"patterns.mem\", patterns);",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        f"      #(PERIOD / 10) {shift_clock} = 1'b1;",
        "      #(PERIOD * 4 / 10);",
        "      $display(\"shift %0d %b\", cycle, scan_out);",
        "      draw_inputs();",
        f"      #(PERIOD / 10) {shift_clock} = 1'b0;",
        "      #(PERIOD / 10) scan_in = patterns[cycle];",
        "      draw_inputs();",
        "      #(PERIOD * 3 / 10);",
        "    end",
        "    $display(\"shift done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def command_compare(args):
    summary = json.loads(Path(args.chains).read_text())
    chains = summary["chains"]
    strobes = {}
    finished = False
    for line in Path(args.log).read_text(errors="replace").splitlines():
        if line.startswith("shift done"):
            finished = True
        if not line.startswith("shift ") or finished:
            continue
        match = re.match(r"shift (\d+) ([01xzXZ]+)$", line)
        if not match or int(match.group(1)) in strobes or len(match.group(2)) != len(chains):
            raise NetlistError(f"unreadable line in the simulation log: {line}")
        strobes[int(match.group(1))] = match.group(2)[::-1].lower()
    if not finished or len(strobes) != summary["cycles"]:
        raise NetlistError(f"the simulation log holds {len(strobes)} of {summary['cycles']} cycles")

    failures = 0
    print(f"{'chain':>5} {'flops':>6} {'latency':>8} {'measured':>9} {'inversion':>10}  result")
    for chain in chains:
        index = chain["index"]
        bits = [strobes[cycle][index] for cycle in range(summary["cycles"])]
        pattern = summary["patterns"][index]
        first_known = next((cycle for cycle, bit in enumerate(bits) if bit in "01"), None)

        # Find the latency and inversion under which scan_out repeats the pattern
        matches = []
        for latency in range(summary["cycles"] - len(pattern) + 1):
            for inverted in (False, True):
                if all(bits[latency + cycle] == str(bit ^ inverted) for cycle, bit in enumerate(pattern)):
                    matches.append((latency, inverted))
        problems = []
        if len(matches) != 1:
            problems.append(f"{len(matches)} matches of the pattern")
        else:
            latency, inverted = matches[0]
            if latency != chain["latency"]:
                problems.append(f"shifts in {latency} cycles, the netlist gives {chain['latency']}")
            if inverted != chain["inverted"]:
                problems.append("inversion differs from the netlist's")
        if first_known is None:
            problems.append("no known bit at scan_out")
        elif first_known != chain["latency"]:
            problems.append(f"first known bit in cycle {first_known}")
        measured = f"{matches[0][0]}" if len(matches) == 1 else "-"
        inversion = ("whole" if matches[0][1] else "none") if len(matches) == 1 else "-"
        result = "pass" if not problems else "FAIL: " + "; ".join(problems)
        failures += bool(problems)
        print(f"{index:>5} {chain['flops']:>6} {chain['latency']:>8} {measured:>9} {inversion:>10}  {result}")
    if failures:
        raise NetlistError(f"{failures} of {len(chains)} chains failed")
    print(f"scan: all {len(chains)} chains shift their patterns")


def read_stitched(path):
    """Chains as the stitch recorded them: {chain: [flop or latch name, ...]} in shift order"""
    stitched = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or not words[0].isdigit():
            raise NetlistError(f"{path}:{number} can't be parsed: {line!r}")
        stitched.setdefault(int(words[0]), []).append(re.sub(r"\\(.)", r"\1", words[2]))
    if not stitched:
        raise NetlistError(f"{path} lists no chain")
    return stitched


def command_stitched(args):
    traced = json.loads(Path(args.chains).read_text())["chains"]
    stitched = read_stitched(args.stitched)
    print(f"scan: {len(stitched)} chains in {args.stitched}")

    # Find each recorded chain by its first element, then compare them element by element
    where = {name: chain["index"] for chain in traced for name in chain["names"]}
    matched = {}
    problems = []
    for chain, names in sorted(stitched.items()):
        index = where.get(names[0])
        if index is None:
            problems.append(f"chain {chain} starts at {names[0]}, which is on no chain of the netlist")
            continue
        if index in matched.values():
            problems.append(f"chain {chain} is on netlist chain {index}, as another recorded chain is")
            continue
        matched[chain] = index
        netlist = traced[index]["names"]
        differ = next((position for position, pair in enumerate(zip(names, netlist)) if pair[0] != pair[1]), None)
        if differ is not None:
            problems.append(f"chain {chain} differs from netlist chain {index} at element {differ}: "
                            f"{names[differ]} recorded, {netlist[differ]} in the netlist")
        elif len(names) != len(netlist):
            problems.append(f"chain {chain} has {len(names)} elements, netlist chain {index} {len(netlist)}")
    for problem in problems:
        print(f"scan: {problem}")
    if problems:
        raise NetlistError(f"{len(problems)} of {len(stitched)} recorded chains differ from the netlist")
    entries = sum(len(names) for names in stitched.values())
    print(f"scan: {len(stitched)} recorded chains equal netlist chains {min(matched.values())} to "
          f"{max(matched.values())}, {entries} flops and lockup latches in order")


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains, write the shift testbench, compare its log")
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("netlist", nargs="+")
    trace.add_argument("--cells", required=True, help="list of the cell model files")
    trace.add_argument("--top")
    trace.add_argument("--clock", help="shift clock port (default scan_clk, else core_clk)")
    trace.add_argument("--seed", type=int, default=1)
    trace.add_argument("--out", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("chains")
    compare.add_argument("log")
    stitched = commands.add_parser("stitched", help="compare the traced chains with the stitch's record")
    stitched.add_argument("chains")
    stitched.add_argument("stitched")
    args = parser.parse_args()
    try:
        if args.command == "trace":
            command_trace(args)
        elif args.command == "stitched":
            command_stitched(args)
        else:
            command_compare(args)
    except (NetlistError, OSError, KeyError) as error:
        print(f"scan: error: {error}")
        print("SCAN FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()

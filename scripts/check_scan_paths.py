#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/scan_paths"

# LIBRARY FACTS
# Pin directions of the ASAP7 standard cells follow from the pin name alone:
# no name is an input of one cell and an output of another in the kit.
STD_CELL = re.compile(r"^[A-Z][A-Za-z0-9]*_ASAP7_75t_(L|R|SL|SRAM)$")
STD_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
STD_INPUTS = {
    "A", "B", "C", "D", "E", "A1", "A2", "A3", "A4", "B1", "B2", "B3", "C1", "C2", "C3",
    "CI", "CLK", "SE", "SI", "ENA", "RESETN", "SETN",
}
MACROS = {
    re.compile(r"^fakeram7_\w+$"): {
        "outputs": {"rd_out"},
        "inputs": {"clk", "ce_in", "we_in", "addr_in", "wd_in", "w_mask_in"},
    },
}
BUFFER = re.compile(r"^BUF\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANT = "'"  # net name of a constant bit, which no identifier can take


class NetlistError(Exception):
    pass


# TOKENS
TOKEN = re.compile(
    r"""
    (?P<space>[ \t\r\f\v]+)
  | (?P<newline>\n)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<escaped>\\[^\s]+)
  | (?P<constant>[0-9]+'[bB][01xXzZ_]+|[0-9]+'[hH][0-9a-fA-FxXzZ_]+)
  | (?P<number>[0-9]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=])
  | (?P<other>.)
    """,
    re.X | re.S,
)


def tokenize(text, path):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "newline":
            line += 1
        elif kind == "block_comment":
            line += value.count("\n")
        elif kind in ("space", "line_comment"):
            pass
        elif kind == "other":
            raise NetlistError(f"{path}:{line}: unexpected character {value!r}")
        else:
            if kind == "escaped":
                value = value[1:] if SIMPLE_NAME.match(value[1:]) else value
                kind = "name"
            tokens.append((kind, value, line))
    tokens.append(("end", "", line))
    return tokens


def constant_bits(text, path, line):
    width, body = text.split("'")
    base, digits = body[0].lower(), body[1:].replace("_", "").lower()
    if base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    else:
        bits = digits
    width = int(width)
    if width == 0 or len(bits.lstrip("0")) > width:
        raise NetlistError(f"{path}:{line}: constant {text} does not fit its width")
    bits = bits.rjust(width, "0")[-width:]
    return [(CONSTANT, f"1'b{bit}") for bit in bits]


# PARSER
# Expressions are kept as written and resolved to bits once every
# declaration of the module has been read.
class Module:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.header = []
        self.ports = {}
        self.wires = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = tokenize(text, path)
        self.position = 0

    def peek(self):
        return self.tokens[self.position]

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def fail(self, token, text):
        raise NetlistError(f"{self.path}:{token[2]}: {text}, found {token[1] or 'end of file'!r}")

    def expect(self, value):
        token = self.take()
        if token[1] != value or token[0] not in ("punct", "name"):
            self.fail(token, f"expected {value!r}")
        return token

    def name(self):
        token = self.take()
        if token[0] != "name":
            self.fail(token, "expected a name")
        return token[1]

    def integer(self):
        token = self.take()
        if token[0] != "number":
            self.fail(token, "expected an integer")
        return int(token[1])

    def parse(self):
        modules = []
        while self.peek()[0] != "end":
            token = self.take()
            if token[1] != "module":
                self.fail(token, "expected 'module'")
            modules.append(self.module(token[2]))
        return modules

    def module(self, line):
        module = Module(self.name(), line)
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                module.header.append(self.name())
                if self.peek()[1] == ",":
                    self.take()
                elif self.peek()[1] != ")":
                    self.fail(self.peek(), "expected ',' or ')' in the port list")
            self.take()
        self.expect(";")
        while True:
            token = self.peek()
            keyword = token[1] if token[0] == "name" else None
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout"):
                self.take()
                if self.peek()[1] == "wire":
                    self.take()
                self.declaration(module.ports, keyword)
            elif keyword == "wire":
                self.take()
                self.declaration(module.wires, "wire")
            elif keyword == "assign":
                self.take()
                target = self.expression()
                self.expect("=")
                source = self.expression()
                self.expect(";")
                module.assigns.append((target, source, token[2]))
            elif keyword in KEYWORDS:
                self.fail(token, "unsupported statement")
            elif token[0] == "name":
                self.instance(module)
            else:
                self.fail(token, "expected a declaration, assign or instance")

    def declaration(self, table, kind):
        line = self.peek()[2]
        bounds = None
        if self.peek()[1] == "[":
            self.take()
            msb = self.integer()
            self.expect(":")
            lsb = self.integer()
            self.expect("]")
            bounds = (msb, lsb)
        while True:
            name = self.name()
            if name in table:
                raise NetlistError(f"{self.path}:{line}: {name} declared twice")
            table[name] = (kind, bounds, line)
            token = self.take()
            if token[1] == ";":
                return
            if token[1] != ",":
                self.fail(token, "expected ',' or ';' in a declaration")

    def instance(self, module):
        cell_token = self.take()
        name = self.name()
        self.expect("(")
        pins = {}
        while self.peek()[1] != ")":
            self.expect(".")
            pin = self.name()
            if pin in pins:
                self.fail(self.peek(), f"pin {pin} connected twice")
            self.expect("(")
            pins[pin] = None if self.peek()[1] == ")" else self.expression()
            self.expect(")")
            if self.peek()[1] == ",":
                self.take()
            elif self.peek()[1] != ")":
                self.fail(self.peek(), "expected ',' or ')' after a pin")
        self.take()
        self.expect(";")
        module.instances.append((cell_token[1], name, pins, cell_token[2]))

    def expression(self):
        token = self.take()
        if token[1] == "{" and token[0] == "punct":
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take()
                parts.append(self.expression())
            self.expect("}")
            return ("concat", parts, token[2])
        if token[0] == "constant":
            return ("bits", constant_bits(token[1], self.path, token[2]), token[2])
        if token[0] != "name" or token[1] in KEYWORDS:
            self.fail(token, "expected a net, a constant or a concatenation")
        select = None
        if self.peek()[1] == "[":
            self.take()
            first = self.integer()
            if self.peek()[1] == ":":
                self.take()
                select = (first, self.integer())
            else:
                select = (first, first)
            self.expect("]")
        return ("ref", token[1], select, token[2])


KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "tri", "wand",
    "wor", "supply0", "supply1", "parameter", "localparam", "defparam", "always", "initial",
    "generate", "specify", "function", "task", "integer", "genvar", "signed",
}


# NET GRAPH
class Level:
    """One module's nets, with the driver and the loads of every net."""

    def __init__(self, module, path, tile_module=None):
        self.module = module
        self.path = path
        self.tile_module = tile_module
        self.declared = {}
        for table in (module.wires, module.ports):
            for name, (_, bounds, _) in table.items():
                if name in self.declared and self.declared[name] != bounds:
                    raise NetlistError(f"{path}:{table[name][2]}: {name} declared with two ranges")
                self.declared[name] = bounds
        for name in module.header:
            if name not in module.ports:
                raise NetlistError(f"{path}:{module.line}: port {name} has no direction")
        for name, (_, _, line) in module.ports.items():
            if name not in module.header:
                raise NetlistError(f"{path}:{line}: {name} is declared but not in the port list")
        self.check_bit_names()

        self.parent = {}
        self.constant_count = 0
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        for target, source, line in module.assigns:
            self.alias(self.bits(target), self.bits(source), line)

        for name, (direction, bounds, _) in module.ports.items():
            for bit in self.expand(name, bounds):
                entry = ("port", bit_name(bit), None, direction)
                if direction == "input":
                    self.add_driver(self.net(bit), entry)
                elif direction == "output":
                    self.loads.setdefault(self.net(bit), []).append(entry)
                else:
                    raise NetlistError(f"{path}: inout port {name} is not supported")
        for cell, name, pins, line in module.instances:
            if name in self.cells:
                raise NetlistError(f"{path}:{line}: instance {name} appears twice")
            connections = {}
            for pin, expression in pins.items():
                direction = self.direction(cell, pin, line)
                bits = self.bits(expression) if expression else []
                for pin_bit, bit in self.pin_bits(cell, pin, bits, line):
                    net = self.net(bit)
                    connections[pin_bit] = net
                    entry = ("cell", name, cell, pin_bit)
                    if direction == "output":
                        self.add_driver(net, entry)
                    else:
                        self.loads.setdefault(net, []).append(entry)
            self.cells[name] = (cell, connections, line)

    def check_bit_names(self):
        # An escaped name that reads like a bit of a declared bus would be
        # the same net to some readers and a separate one to others.
        for name in self.declared:
            match = re.match(r"^\\?(.*)\[(\d+)\]$", name)
            if not match:
                continue
            base, index = match.group(1), int(match.group(2))
            for bus in (base, "\\" + base):
                bounds = self.declared.get(bus)
                if bounds and min(bounds) <= index <= max(bounds):
                    raise NetlistError(f"{self.path}: net {name} is ambiguous with bit {index} of bus {bus}")

    def expand(self, name, bounds):
        if bounds is None:
            return [(name, None)]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def bits(self, expression):
        kind = expression[0]
        if kind == "bits":
            return list(expression[1])
        if kind == "concat":
            return [bit for part in expression[1] for bit in self.bits(part)]
        _, name, select, line = expression
        if name not in self.declared:
            raise NetlistError(f"{self.path}:{line}: net {name} is not declared")
        bounds = self.declared[name]
        if select is None:
            return self.expand(name, bounds)
        if bounds is None:
            raise NetlistError(f"{self.path}:{line}: bit select on the scalar net {name}")
        low, high = min(bounds), max(bounds)
        if not (low <= select[0] <= high and low <= select[1] <= high):
            raise NetlistError(f"{self.path}:{line}: {name}[{select[0]}:{select[1]}] is outside [{bounds[0]}:{bounds[1]}]")
        return self.expand(name, select)

    def pin_bits(self, cell, pin, bits, line):
        if not bits:
            return []
        width = None
        if self.tile_module and cell == self.tile_module.name:
            if pin not in self.tile_module.ports:
                raise NetlistError(f"{self.path}:{line}: {cell} has no port {pin}")
            bounds = self.tile_module.ports[pin][1]
            if bounds is None:
                width, names = 1, [pin]
            else:
                names = [f"{pin}[{index}]" for _, index in self.expand(pin, bounds)]
                width = len(names)
        elif STD_CELL.match(cell):
            width, names = 1, [pin]
        else:
            width = len(bits)
            names = [pin] if width == 1 else [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
        if len(bits) != width:
            raise NetlistError(f"{self.path}:{line}: {len(bits)} bits on the {width}-bit pin {cell}.{pin}")
        return list(zip(names, bits))

    def direction(self, cell, pin, line):
        if self.tile_module and cell == self.tile_module.name:
            kind = self.tile_module.ports[pin][0]
            if kind not in ("input", "output"):
                raise NetlistError(f"{self.path}:{line}: {cell}.{pin} is {kind}")
            return kind
        if STD_CELL.match(cell):
            if pin in STD_OUTPUTS:
                return "output"
            if pin in STD_INPUTS:
                return "input"
            raise NetlistError(f"{self.path}:{line}: pin {pin} of {cell} has no known direction")
        for pattern, pins in MACROS.items():
            if pattern.match(cell):
                if pin in pins["outputs"]:
                    return "output"
                if pin in pins["inputs"]:
                    return "input"
                raise NetlistError(f"{self.path}:{line}: pin {pin} of {cell} has no known direction")
        raise NetlistError(f"{self.path}:{line}: cell {cell} is neither an ASAP7 cell, a known macro nor {self.tile_name()}")

    def tile_name(self):
        return self.tile_module.name if self.tile_module else "a tile"

    # Assigned nets are merged, and a constant gets a net of its own with
    # the constant as its driver.
    def net(self, bit):
        if bit[0] == CONSTANT:
            self.constant_count += 1
            net = (CONSTANT, self.constant_count)
            self.drivers[net] = [("const", bit[1], None, "output")]
            return net
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def alias(self, targets, sources, line):
        if len(targets) != len(sources):
            raise NetlistError(f"{self.path}:{line}: assign of {len(sources)} bits to {len(targets)}")
        for target, source in zip(targets, sources):
            if target[0] == CONSTANT:
                raise NetlistError(f"{self.path}:{line}: assign to a constant")
            target_net = self.net(target)
            source_net = self.net(source)
            if target_net != source_net:
                self.parent[target_net] = source_net
                if source_net in self.drivers and target_net in self.drivers:
                    raise NetlistError(f"{self.path}:{line}: assign joins two constants")
                if target_net in self.drivers:
                    self.drivers[source_net] = self.drivers.pop(target_net)

    def add_driver(self, net, entry):
        self.drivers.setdefault(net, []).append(entry)

    def port_bits(self, name):
        if name not in self.module.ports:
            return []
        direction, bounds, _ = self.module.ports[name]
        return [(bit, direction) for bit in self.expand(name, bounds)]


def bit_name(bit):
    if bit[0] == CONSTANT:
        return bit[1]
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def net_name(net):
    return "constant" if net[0] == CONSTANT else bit_name(net)


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def describe(entry):
    kind, name, cell, pin = entry[:4]
    if kind == "port":
        return f"port {name}"
    if kind == "const":
        return f"constant {name}"
    return f"{name} ({cell}) pin {pin}"


# PROOFS
class Report:
    def __init__(self):
        self.failures = []

    def item(self, ok, text):
        print(f"  {'pass' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failures.append(text)


def forward(level, port_bit):
    """Loads reached from a scan input through buffers and inverters."""
    start = level.net(port_bit)
    path_to = {start: bit_name(port_bit)}
    queue = [start]
    endpoints = []
    problems = []
    buffers = 0
    inverters = 0
    while queue:
        net = queue.pop()
        drivers = level.drivers.get(net, [])
        if len(drivers) != 1:
            problems.append(f"{path_to[net]} has {len(drivers)} drivers: " + ", ".join(describe(d) for d in drivers))
            continue
        for entry in level.loads.get(net, []):
            kind, name, cell, pin = entry
            here = f"{path_to[net]} -> {describe(entry)}"
            if kind == "port":
                problems.append(f"reaches an output: {here}")
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                if BUFFER.match(cell):
                    buffers += 1
                else:
                    inverters += 1
                output = level.cells[name][1].get("Y")
                if output is None:
                    continue
                if output in path_to:
                    problems.append(f"loops back: {here}")
                    continue
                path_to[output] = f"{here} -> {net_name(output)}"
                queue.append(output)
            elif SCAN_FLOP.match(cell) and pin == "SI":
                endpoints.append(("flop", name, pin))
            elif level.tile_module and cell == level.tile_module.name and pin.startswith("scan_in["):
                endpoints.append(("tile", name, pin))
            else:
                problems.append(f"reaches a {'scan enable' if pin == 'SE' else 'load that is not a scan input'}: {here}")
    if not endpoints and not problems:
        problems.append(f"{bit_name(port_bit)} reaches no scan input")
    return endpoints, (buffers, inverters), problems


def source(level, net, enable_port):
    """Trace a scan enable back through buffers and inverters to its port."""
    trail = []
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            return False, f"loops back through {' <- '.join(trail)}"
        seen.add(net)
        drivers = level.drivers.get(net, [])
        if len(drivers) != 1:
            listed = ", ".join(describe(d) for d in drivers) or "nothing"
            return False, f"net {net_name(net)} has {len(drivers)} drivers ({listed})"
        kind, name, cell, pin = drivers[0]
        if kind == "const":
            return False, f"tied to {name}" + (f" through {' <- '.join(trail)}" if trail else "")
        if kind == "port":
            if name != enable_port:
                return False, f"driven from port {name} through {count(len(trail), 'cell')}"
            if inversions % 2:
                return False, f"driven from {name} through {count(inversions, 'inverter')}"
            return True, f"from {name} through {count(len(trail) - inversions, 'buffer')} and {count(inversions, 'inverter')}"
        trail.append(f"{name} ({cell})")
        if BUFFER.match(cell) and pin == "Y":
            pass
        elif INVERTER.match(cell) and pin == "Y":
            inversions += 1
        else:
            return False, f"driven by {describe(drivers[0])}" + (f" after {' <- '.join(trail[:-1])}" if len(trail) > 1 else "")
        net = level.cells[name][1].get("A")
        if net is None:
            return False, f"{name} ({cell}) has no input"


def prove(level, label, report):
    ports = level.port_bits("scan_in")
    report.item(bool(ports) and all(d == "input" for _, d in ports),
                f"{label}: {len(ports)} scan_in inputs on {level.module.name}")
    enable = level.port_bits("scan_en")
    if len(enable) != 1 or enable[0][1] != "input":
        report.item(False, f"{label}: {level.module.name} has no one-bit scan_en input")

    # Scan inputs reach scan inputs only
    flops = {}
    tiles = {}
    for bit, _ in ports:
        endpoints, (buffers, inverters), problems = forward(level, bit)
        for problem in problems:
            report.item(False, f"{label} {bit_name(bit)} {problem}")
        if problems:
            continue
        names = ", ".join(f"{name} {pin}" for _, name, pin in endpoints)
        cells = f"{count(buffers, 'buffer')} and {count(inverters, 'inverter')}"
        report.item(True, f"{label} {bit_name(bit)} reaches only {names} through {cells}")
        for kind, name, _ in endpoints:
            (flops if kind == "flop" else tiles)[name] = bit_name(bit)

    # Every reached flop enabled by scan_en
    for name, port in sorted(flops.items()):
        cell, connections, _ = level.cells[name]
        net = connections.get("SE")
        if net is None:
            report.item(False, f"{label} SE of {name} ({cell}, on {port}) is not connected")
            continue
        ok, text = source(level, net, "scan_en")
        report.item(ok, f"{label} SE of {name} ({cell}, on {port}) {text}")
    for name, port in sorted(tiles.items()):
        cell, connections, _ = level.cells[name]
        net = connections.get("scan_en")
        if net is None:
            report.item(False, f"{label} scan_en of {name} ({cell}, on {port}) is not connected")
            continue
        ok, text = source(level, net, "scan_en")
        report.item(ok, f"{label} scan_en of {name} ({cell}, on {port}) {text}")


def read_module(path, role):
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"{path} is missing")
    modules = Parser(path.read_text(), path).parse()
    if len(modules) != 1:
        raise NetlistError(f"{path}: {len(modules)} modules, expected the {role} alone")
    return modules[0]


def check(top_path, tile_path):
    report = Report()
    started = time.monotonic()
    try:
        tile_module = read_module(tile_path, "tile")
        top_module = read_module(top_path, "top")
        if top_module.name == tile_module.name:
            raise NetlistError(f"{top_path} and {tile_path} both hold {top_module.name}")
        tile = Level(tile_module, tile_path)
        top = Level(top_module, top_path, tile_module)
    except (NetlistError, OSError, UnicodeDecodeError) as error:
        report.item(False, f"netlist: {error}")
    else:
        tile_count = sum(1 for cell, _, _ in top.cells.values() if cell == tile_module.name)
        print(f"top {top_path}: {top_module.name}, {len(top.cells)} instances, {tile_count} of them {tile_module.name}")
        print(f"tile {tile_path}: {tile_module.name}, {len(tile.cells)} instances")
        if tile_count == 0:
            report.item(False, f"top: no instance of {tile_module.name}")
        prove(top, "top", report)
        prove(tile, "tile", report)
    print(f"checked in {time.monotonic() - started:.1f} s, {count(len(report.failures), 'failure')}")
    print("an even number of inverters is accepted between scan_en and a scan enable")
    return report.failures


# SELF-TEST
# The good pair must pass, and every damaged netlist must fail on the
# expected text.
SELF_TEST = [
    ("good", "good_top.v", "good_tile.v", None),
    ("top scan_in to a D pin", "bad_top_data_pin.v", "good_tile.v", "pin D"),
    ("tile scan_in to a logic gate", "good_top.v", "bad_tile_logic_gate.v", "(NAND2x1_ASAP7_75t_L) pin A"),
    ("top SE tied to 1'b0", "bad_top_enable_tied.v", "good_tile.v", "tied to 1'b0"),
    ("tile SE from test_mode", "good_top.v", "bad_tile_enable_port.v", "driven from port test_mode"),
    ("tile SE through one inverter", "good_top.v", "bad_tile_enable_inverted.v", "through 1 inverter"),
    ("top scan_in to an output port", "bad_top_output_port.v", "good_tile.v", "reaches an output"),
    ("top tile scan_en from a tie cell", "bad_top_tile_enable.v", "good_tile.v", "(TIEHIx1_ASAP7_75t_L) pin H"),
    ("top attribute line", "bad_top_attribute.v", "good_tile.v", "unexpected character '*'"),
    ("tile truncated instance line", "good_top.v", "bad_tile_truncated.v", "expected ',' or ')' after a pin"),
]


def self_test():
    wrong = []
    for name, top_file, tile_file, expected in SELF_TEST:
        print(f"self-test case: {name}")
        failures = check(CASES / top_file, CASES / tile_file)
        if expected is None:
            ok = not failures
        else:
            ok = any(expected in text for text in failures)
        outcome = "fail" if failures else "pass"
        print(f"self-test case: {name}: {outcome}, {'as expected' if ok else 'NOT AS EXPECTED'}\n")
        if not ok:
            wrong.append(name)
    print(f"self-test: {len(SELF_TEST) - len(wrong)} of {len(SELF_TEST)} cases as expected")
    return not wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default=str(ROOT / "build/top/6_final.v"))
    parser.add_argument("--tile", default=str(ROOT / "build/tile/6_final.v"))
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        ok = self_test() if args.self_test else not check(args.top, args.tile)
    except Exception as error:
        print(f"internal error: {type(error).__name__}: {error}")
        ok = False
    print(f"check_scan_paths: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
TILE_NAME = re.compile(r"^g_ring\[(\d+)\]\.u_tile$")
CHAINS = 12
TILE_CHAINS = 4


class TraceError(Exception):
    pass


# NETLIST READER
# Reads the flat structural Verilog that OpenROAD writes: port and wire
# declarations, assigns and named-port instances. Bus pins of the tile and of
# the SRAM are split into bits from the declared widths.
TOKEN = re.compile(
    r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=])
    """,
    re.X | re.S,
)
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise TraceError(f"{path}: unexpected text {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            # An escaped name that needs no escape is the plain name.
            if SIMPLE.match(value[1:]):
                value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    if position != len(text):
        raise TraceError(f"{path}: unexpected text {text[position:position + 20]!r}")
    tokens.append(("end", ""))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name: (direction, bounds)
        self.wires = {}      # name: bounds
        self.assigns = []
        self.instances = []  # (cell, name, {pin: expression})


class Reader:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.tokens = tokenize(handle.read(), path)
        self.position = 0

    def take(self, value=None):
        token = self.tokens[self.position]
        if value is not None and token[1] != value:
            raise TraceError(f"{self.path}: expected {value!r}, found {token[1]!r}")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position][1]

    def modules(self):
        found = {}
        while self.tokens[self.position][0] != "end":
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek() == "(":
            while self.take()[1] != ")":
                pass
        self.take(";")
        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout"):
                self.take()
                bounds = self.bounds()
                for name in self.names():
                    module.ports[name] = (keyword, bounds)
            elif keyword == "wire":
                self.take()
                bounds = self.bounds()
                for name in self.names():
                    module.wires[name] = bounds
            elif keyword == "assign":
                self.take()
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                module.assigns.append((target, source))
            else:
                self.instance(module)

    def bounds(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return (msb, lsb)

    def names(self):
        names = [self.take()[1]]
        while self.take()[1] == ",":
            names.append(self.take()[1])
        return names

    def instance(self, module):
        cell = self.take()[1]
        name = self.take()[1].removeprefix("\\")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = None if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self):
        kind, value = self.take()
        if value == "{":
            parts = [self.expression()]
            while self.peek() == ",":
                self.take()
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if kind == "constant":
            return ("constant", value)
        if kind != "name":
            raise TraceError(f"{self.path}: expected a net, found {value!r}")
        if self.peek() == "[":
            self.take("[")
            first = int(self.take()[1])
            last = first
            if self.peek() == ":":
                self.take(":")
                last = int(self.take()[1])
            self.take("]")
            return ("ref", value, (first, last))
        return ("ref", value, None)


def span(bounds):
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


# NET GRAPH
class Graph:
    def __init__(self, module, macros):
        self.module = module
        self.macros = macros
        self.declared = dict(module.wires)
        for name, (_, bounds) in module.ports.items():
            self.declared[name] = bounds
        self.alias = {}
        for target, source in module.assigns:
            for left, right in zip(self.bits(target), self.bits(source), strict=True):
                self.alias[self.net(left)] = self.net(right)
        self.loads = {}
        self.driver = {}
        self.cells = {}
        for name, (direction, bounds) in module.ports.items():
            bits = [name] if bounds is None else [f"{name}[{index}]" for index in span(bounds)]
            for bit in bits:
                if direction == "input":
                    self.driver[self.net(bit)] = ("port", bit, None)
                else:
                    self.loads.setdefault(self.net(bit), []).append(("port", bit, None))
        for cell, name, pins in module.instances:
            connections = {}
            for pin, expression in pins.items():
                if expression is None:
                    continue
                bits = self.bits(expression)
                pin_bits = self.pin_bits(cell, pin, len(bits))
                for pin_bit, bit in zip(pin_bits, bits, strict=True):
                    net = self.net(bit)
                    connections[pin_bit] = net
                    if self.is_output(cell, pin):
                        if net in self.driver:
                            raise TraceError(f"{module.name}: net {net} has two drivers")
                        self.driver[net] = ("cell", name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append(("cell", name, pin_bit))
            self.cells[name] = (cell, connections)

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def bits(self, expression):
        kind = expression[0]
        if kind == "concat":
            return [bit for part in expression[1] for bit in self.bits(part)]
        if kind == "constant":
            width, digits = expression[1].split("'")
            return [f"constant {expression[1]}"] * int(width or 32)
        _, name, select = expression
        bounds = self.declared.get(name, "undeclared")
        if bounds == "undeclared":
            raise TraceError(f"{self.module.name}: net {name} is not declared")
        if select is None:
            return [name] if bounds is None else [f"{name}[{index}]" for index in span(bounds)]
        return [f"{name}[{index}]" for index in span(select)]

    def pin_bits(self, cell, pin, width):
        macro = self.macros.get(cell)
        if macro is not None:
            bounds = macro.ports[pin][1]
            return [pin] if bounds is None else [f"{pin}[{index}]" for index in span(bounds)]
        if width != 1:
            raise TraceError(f"{self.module.name}: {width} bits on the pin {cell}.{pin}")
        return [pin]

    def is_output(self, cell, pin):
        macro = self.macros.get(cell)
        if macro is not None:
            return macro.ports[pin][0] == "output"
        return pin in ("Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L")

    def output_net(self, name, pin):
        net = self.cells[name][1].get(pin)
        if net is None:
            raise TraceError(f"{self.module.name}: {name}.{pin} is unconnected")
        return net


# CHAIN TRACE
# From a net, buffers and inverters are followed to the next scan element:
# a scan input pin of a flop, a tile's scan_in bit or a scan_out port. Every
# other load is functional and ends the search on that branch.
def next_element(graph, net, tile_cell):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            raise TraceError(f"{graph.module.name}: buffer loop at {net}")
        seen.add(net)
        for kind, name, pin in graph.loads.get(net, []):
            if kind == "port":
                if name.startswith("scan_out["):
                    found.append((("port", name), inverted))
                continue
            cell = graph.cells[name][0]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append((("flop", name), inverted))
            elif cell == tile_cell and pin.startswith("scan_in["):
                found.append((("tile", name, int(pin[8:-1])), inverted))
            elif BUFFER.match(cell) and pin == "A":
                pending.append((graph.output_net(name, "Y"), inverted))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((graph.output_net(name, "Y"), inverted ^ 1))
    return found


def trace(graph, start, tiles=None, tile_cell=None):
    """Elements of the chain from input port start, its end port and its inversion."""
    elements = []
    visited = set()
    inverted = 0
    net = graph.net(start)
    while True:
        found = next_element(graph, net, tile_cell)
        if len(found) != 1:
            places = ", ".join(str(element) for element, _ in found) or "no scan element"
            raise TraceError(f"{graph.module.name}: chain from {start} continues into {places} after {len(elements)} elements")
        element, polarity = found[0]
        inverted ^= polarity
        if element[0] == "port":
            return elements, element[1], inverted
        if element[:2] in visited:
            raise TraceError(f"{graph.module.name}: chain from {start} passes {element[1]} twice")
        visited.add(element[:2])
        elements.append(element)
        if element[0] == "flop":
            cell, connections = graph.cells[element[1]]
            if "QN" in connections:
                net = connections["QN"]
                inverted ^= 1
            else:
                net = graph.output_net(element[1], "Q")
        else:
            inverted ^= tiles[element[2]][2]
            net = graph.output_net(element[1], f"scan_out[{element[2]}]")


# CLOCK SOURCES
def clock_source(graph, net, cache):
    path = []
    while net not in cache:
        path.append(net)
        driver = graph.driver.get(net)
        if driver is None:
            raise TraceError(f"{graph.module.name}: clock net {net} has no driver")
        kind, name, pin = driver
        if kind == "port":
            cache[net] = name
            break
        cell = graph.cells[name][0]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = graph.cells[name][1]["A"]
        elif CLOCK_GATE.match(cell):
            net = graph.cells[name][1]["CLK"]
        else:
            raise TraceError(f"{graph.module.name}: clock net {net} is driven by {cell} {name}")
    for step in path:
        cache[step] = cache[net]
    return cache[net]


def flop_clock(graph, name, cache):
    return clock_source(graph, graph.cells[name][1]["CLK"], cache)


# TILE
def tile_chains(path):
    modules = Reader(path).modules()
    if len(modules) != 1:
        raise TraceError(f"{path}: expected one module, found {len(modules)}")
    module = next(iter(modules.values()))
    graph = Graph(module, {})
    flops = {name for name, (cell, _) in graph.cells.items() if SCAN_FLOP.match(cell)}
    chains = {}
    covered = set()
    cache = {}
    for chain in range(TILE_CHAINS):
        elements, end, inverted = trace(graph, f"scan_in[{chain}]")
        if end != f"scan_out[{chain}]":
            raise TraceError(f"{path}: tile chain {chain} ends on {end}")
        covered.update(name for _, name in elements)
        chains[chain] = (len(elements), end, inverted)
        clocks = {flop_clock(graph, name, cache) for _, name in elements}
        if clocks != {"clk"}:
            raise TraceError(f"{path}: tile chain {chain} is clocked from {sorted(clocks)}")
    missing = flops - covered
    if missing:
        raise TraceError(f"{path}: {len(missing)} scan flops are on no chain, {sorted(missing)[0]} first")
    return module, chains


# TOP
def top_chains(path, tile_module, tile_lengths):
    modules = Reader(path).modules()
    top = [module for name, module in modules.items() if name != tile_module.name]
    if len(top) != 1:
        raise TraceError(f"{path}: expected one top module, found {len(top)}")
    macros = {tile_module.name: tile_module, "fakeram7_64x256": sram_module()}
    graph = Graph(top[0], macros)

    tiles = {}
    for name, (cell, connections) in graph.cells.items():
        if cell == tile_module.name:
            match = TILE_NAME.match(name)
            if not match:
                raise TraceError(f"{path}: tile instance {name} is not named g_ring[N].u_tile")
            tiles[int(match.group(1))] = name
    rings = len(tiles)
    if sorted(tiles) != list(range(rings)) or rings % 2:
        raise TraceError(f"{path}: tile instances for rings {sorted(tiles)}")
    half = rings // 2

    flops = {name for name, (cell, _) in graph.cells.items() if SCAN_FLOP.match(cell)}
    cache = {}
    covered = set()
    chains = []
    errors = []
    for chain in range(CHAINS):
        elements, end, inverted = trace(graph, f"scan_in[{chain}]", tile_lengths, tile_module.name)
        own = [name for kind, name, *_ in elements if kind == "flop"]
        passed = [(name, rest[0]) for kind, name, *rest in elements if kind == "tile"]
        covered.update(own)
        length = len(own) + sum(tile_lengths[bit][0] for _, bit in passed)
        clocks = Counter(flop_clock(graph, name, cache) for name in own)
        for name, _ in passed:
            clocks[clock_source(graph, graph.cells[name][1]["clk"], cache)] += 1
        chains.append((length, inverted, own, passed, clocks))
        print(f"chain {chain:2d}: {length:5d} flops ({len(own)} top flops, tiles {describe(passed)}), "
              f"clocked from {' and '.join(sorted(clocks))}, {'inverting' if inverted else 'not inverting'}")

        # plan structure
        if end != f"scan_out[{chain}]":
            errors.append(f"chain {chain} ends on {end}")
        if chain < 8:
            side = range(0, half) if chain < 4 else range(rings - 1, half - 1, -1)
            wanted = [(tiles[ring], chain % 4) for ring in side]
            if passed != wanted:
                errors.append(f"chain {chain} passes tiles {describe(passed)}, expected {describe(wanted)}")
            if own:
                errors.append(f"chain {chain} holds {len(own)} top flops")
        elif passed:
            errors.append(f"chain {chain} passes tiles {describe(passed)}")
        if chain >= 8 and not own:
            errors.append(f"chain {chain} holds no flops")
        if own and ".meta_q" in own[-1]:
            errors.append(f"chain {chain} ends on the synchronizer stage {own[-1]}")
        domain = "hclk" if chain == 11 else "clk"
        if set(clocks) - {domain}:
            errors.append(f"chain {chain} holds flops clocked from {sorted(set(clocks) - {domain})}")

    missing = flops - covered
    if missing:
        errors.append(f"{len(missing)} top scan flops are on no chain, {sorted(missing)[0]} first")
    if errors:
        raise TraceError("; ".join(errors))
    return chains


def sram_module():
    module = Module("fakeram7_64x256")
    module.ports = {
        "rd_out": ("output", (255, 0)),
        "wd_in": ("input", (255, 0)),
        "addr_in": ("input", (5, 0)),
        "we_in": ("input", None),
        "ce_in": ("input", None),
        "clk": ("input", None),
    }
    return module


def describe(passed):
    if not passed:
        return "none"
    rings = [TILE_NAME.match(name).group(1) for name, _ in passed]
    bits = sorted({bit for _, bit in passed})
    return f"{rings[0]}..{rings[-1]} chain {','.join(map(str, bits))}" if len(rings) > 1 else f"{rings[0]} chain {bits[0]}"


# SELF-TEST COPY
def cut_copy(path, flop, target):
    text = open(path).read()
    start = text.find(f" {flop} ")
    if start < 0:
        escaped = f" \\{flop} "
        start = text.find(escaped)
    if start < 0:
        raise TraceError(f"{path}: instance {flop} not found")
    end = text.index(";", start)
    statement = text[start:end]
    cut, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", statement)
    if count != 1:
        raise TraceError(f"{path}: {flop} has {count} SI connections")
    open(target, "w").write(text[:start] + cut + text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--plusargs", required=True, help="file for the simulator's +length and +invert arguments")
    parser.add_argument("--cut", help="write a copy of the top with the middle flop of chain 8 cut off its SI")
    options = parser.parse_args()
    try:
        tile_module, tiles = tile_chains(options.tile)
        for chain, (length, _, inverted) in tiles.items():
            print(f"tile chain {chain}: {length} flops, {'inverting' if inverted else 'not inverting'}")
        chains = top_chains(options.top, tile_module, tiles)
        if options.cut:
            own = chains[8][2]
            victim = own[len(own) // 2]
            cut_copy(options.top, victim, options.cut)
            print(f"self-test ties the SI of {victim} low, flop {len(own) // 2 + 1} of {len(own)} on chain 8")
    except (TraceError, OSError) as error:
        print(f"scan_chains: {error}")
        return 1
    arguments = []
    for chain, (length, inverted, *_) in enumerate(chains):
        arguments += [f"+length{chain}={length}", f"+invert{chain}={inverted}"]
    with open(options.plusargs, "w") as handle:
        handle.write(" ".join(arguments) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# TARGETS BY LEVEL
TILE_PORTS = [
    "clk", "rst_n", "tin_valid", "tin_first", "tin_last", "tin_start", "tin_data",
    "tout_valid", "tout_data", "cfg_we", "cfg_addr", "cfg_wdata", "cfg_rdata",
    "scan_en", "test_mode", "scan_in", "scan_out",
]
LEVELS = {
    "tile": {
        "config": "flow/tile/config.mk",
        "odb": "build/tile/3_place.odb",
        "top_layer": "M5",
        "utilization_pct": 58.0,
        "aspect": 2.0,
        "pin_edge": "east",
        "port_order": TILE_PORTS,
        "chains": 4,
    },
    "top": {
        "config": "flow/top/config.mk",
        "odb": "build/top/3_place.odb",
        "top_layer": "M7",
        "chains": 12,
        "keepout_um": 30.0,
    },
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
STORAGE = re.compile(r"^(DFF|DHL|DLL|SDF)")
SCAN_FLOP = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


# DATABASE FACTS
# Runs inside 'openroad -python', which alone reads an .odb, and writes what
# the checks need as JSON. FSE_MUTATION damages the database first (self-test).
def extract(odb_path, out_path, mutation):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    if mutation:
        mutate(odb, block, mutation)

    def box(rect):
        return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]

    facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea())}
    prop = odb.dbDoubleProperty.find(block, "fse_scan_netlist_area_um2")
    facts["scan_netlist_area_um2"] = prop.getValue() if prop else None

    facts["pins"] = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                facts["pins"].append({"name": bterm.getName(), "layer": shape.getTechLayer().getName(),
                                      "box": box(shape), "supply": bterm.getSigType() in ("POWER", "GROUND")})

    insts = []
    for inst in block.getInsts():
        master = inst.getMaster()
        entry = {"name": inst.getName(), "master": master.getName(), "type": master.getType(),
                 "status": inst.getPlacementStatus(), "box": box(inst.getBBox()),
                 "pins": {}}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                entry["pins"][iterm.getMTerm().getName()] = net.getName()
        slice_x = odb.dbIntProperty.find(inst, "fse_slice_x")
        slice_y = odb.dbIntProperty.find(inst, "fse_slice_y")
        if slice_x and slice_y:
            entry["slice"] = [slice_x.getValue() / dbu, slice_y.getValue() / dbu]
        insts.append(entry)
    facts["insts"] = insts

    nets = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        nets[net.getName()] = {
            "ports": [bterm.getName() for bterm in net.getBTerms()],
            "pins": [[iterm.getInst().getName(), iterm.getMTerm().getName(), iterm.isOutputSignal()]
                     for iterm in net.getITerms()],
        }
    facts["nets"] = nets

    layers = set()
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            for is_via, layer, _ in wire_shapes(odb, wire):
                if not is_via:
                    layers.add(layer)
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    layers.add(shape.getTechLayer().getName())
    facts["wire_layers"] = sorted(layers)
    Path(out_path).write_text(json.dumps(facts))


def mutate(odb, block, mutation):
    dbu = block.getDbUnitsPerMicron()
    if mutation == "pin_north":
        bpin = block.findBTerm("tin_data[5]").getBPins()[0]
        shape = bpin.getBoxes()[0]
        layer = shape.getTechLayer()
        die = block.getDieArea()
        odb.dbBox.destroy(shape)
        x = (die.xMin() + die.xMax()) // 2
        odb.dbBox_create(bpin, layer, x - 12, die.yMax() - 192, x + 12, die.yMax())
    elif mutation == "bit_order":
        first = block.findBTerm("tout_data[10]").getBPins()[0]
        second = block.findBTerm("tout_data[11]").getBPins()[0]
        shapes = [first.getBoxes()[0], second.getBoxes()[0]]
        rects = [(s.getTechLayer(), s.xMin(), s.yMin(), s.xMax(), s.yMax()) for s in shapes]
        for shape in shapes:
            odb.dbBox.destroy(shape)
        odb.dbBox_create(first, *rects[1])
        odb.dbBox_create(second, *rects[0])
    elif mutation == "plain_flop":
        inst = next(i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH"))
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
        si_net = inst.findITerm("SI").getNet()
        master = block.getDataBase().findMaster(re.sub(r"^SDFHx(\d)", r"DFFHQNx\1", inst.getMaster().getName()))
        location = inst.getLocation()
        name = inst.getName()
        odb.dbInst.destroy(inst)
        plain = odb.dbInst_create(block, master, name)
        plain.setLocation(*location)
        plain.setPlacementStatus("PLACED")
        for pin, net in nets.items():
            if net is not None:
                plain.findITerm(pin).connect(net)
        del si_net
    elif mutation == "chain":
        flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
        flops[len(flops) // 2].findITerm("SI").disconnect()
    elif mutation == "aspect":
        die = block.getDieArea()
        block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMin() + die.dx() * 3 // 4, die.yMax()))
    elif mutation == "utilization":
        prop = odb.dbDoubleProperty.find(block, "fse_scan_netlist_area_um2")
        prop.setValue(prop.getValue() * 0.9)
    elif mutation == "slice_moved":
        inst = next(i for i in block.getInsts() if odb.dbIntProperty.find(i, "fse_slice_x"))
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + 2 * dbu, y)
    elif mutation == "high_wire":
        net = next(n for n in block.getNets() if n.getSigType() == "POWER")
        swire = net.getSWires()[0]
        layer = block.getTech().findLayer("M6")
        die = block.getDieArea()
        odb.dbSBox_create(swire, layer, die.xMin(), die.yMin(), die.xMax(), die.yMin() + 288, "STRIPE")
    elif mutation != "settings_layer":
        raise SystemExit(f"check_floorplan: unknown mutation {mutation}")


def read_facts(odb_path, mutation=""):
    if not Path(odb_path).is_file():
        raise SystemExit(f"FAIL: {odb_path} is missing")
    openroad = shutil.which("openroad")
    if openroad is None:
        raise SystemExit("FAIL: openroad is not installed")
    with tempfile.TemporaryDirectory() as folder:
        out = Path(folder) / "facts.json"
        env = dict(os.environ, FSE_EXTRACT_ODB=str(odb_path), FSE_EXTRACT_OUT=str(out), FSE_MUTATION=mutation)
        result = subprocess.run([openroad, "-python", "-exit", "-no_splash", __file__],
                                env=env, capture_output=True, text=True, timeout=900)
        if result.returncode != 0 or not out.is_file():
            raise SystemExit(f"FAIL: openroad could not read {odb_path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        return json.loads(out.read_text())


# FLOW SETTINGS
def read_settings(path):
    settings = {}
    if not Path(path).is_file():
        raise SystemExit(f"FAIL: {path} is missing")
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# CHECKS
class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, text):
        print(f"{'pass' if ok else 'FAIL'}: {text}")
        if not ok:
            self.failures.append(text)


def check_outline(report, target, facts, settings):
    die = facts["die"]
    core = facts["core"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    report.check(abs(aspect - target["aspect"]) <= 0.01 * target["aspect"],
                 f"outline {width:.2f} x {height:.2f} um, aspect {aspect:.3f} (target {target['aspect']:.1f}, long side east-west)")

    setting = float(settings.get("TILE_UTILIZATION", "nan"))
    report.check(setting == target["utilization_pct"],
                 f"flow setting TILE_UTILIZATION {setting:g} (target {target['utilization_pct']:g})")
    area = facts["scan_netlist_area_um2"]
    if area is None:
        report.check(False, "the database has no scan netlist area from its floorplan")
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    report.check(abs(utilization - target["utilization_pct"]) <= 1.0,
                 f"scan netlist {area:.1f} um2 in a {core_area:.1f} um2 core, utilization {utilization:.2f}% "
                 f"(target {target['utilization_pct']:g} within a point)")
    placed = sum((i["box"][2] - i["box"][0]) * (i["box"][3] - i["box"][1])
                 for i in facts["insts"] if i["type"].startswith("CORE") and i["type"] != "CORE_SPACER")
    print(f"info: placed cells, taps included, fill {100.0 * placed / core_area:.1f}% of the core")


def check_pins(report, target, facts):
    die = facts["die"]
    edge_x = die[2]
    signals = [p for p in facts["pins"] if not p["supply"]]
    off_edge = [p["name"] for p in signals if abs(p["box"][2] - edge_x) > 1e-3]
    report.check(not off_edge, f"{len(signals)} signal pins on the {target['pin_edge']} edge"
                 + (f"; off it: {', '.join(off_edge[:5])}" if off_edge else ""))

    buses = {}
    for pin in signals:
        match = BIT.match(pin["name"])
        name, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], 0)
        y = (pin["box"][1] + pin["box"][3]) / 2
        buses.setdefault(name, []).append((bit, y))
    disorder = []
    for name, bits in buses.items():
        ys = [y for _, y in sorted(bits)]
        if any(b <= a for a, b in zip(ys, ys[1:])):
            disorder.append(name)
    report.check(not disorder, "every bus in ascending bit order from south to north"
                 + (f"; out of order: {', '.join(sorted(disorder))}" if disorder else ""))

    unknown = sorted(set(buses) - set(target["port_order"]))
    missing = sorted(set(target["port_order"]) - set(buses))
    report.check(not unknown and not missing, "ports are those of the interface"
                 + (f"; unknown {unknown}" if unknown else "") + (f"; missing {missing}" if missing else ""))
    spans = sorted((min(y for _, y in bits), max(y for _, y in bits), name) for name, bits in buses.items())
    order = [name for _, _, name in spans]
    overlapping = [b[2] for a, b in zip(spans, spans[1:]) if b[0] < a[1]]
    report.check(order == [p for p in target["port_order"] if p in buses] and not overlapping,
                 "ports follow the interface order from south to north, each bus in one block")


def check_layers(report, target, facts, settings):
    top = LAYERS.index(target["top_layer"])
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER"):
        if key in settings:
            layer = settings[key]
            report.check(layer in LAYERS and LAYERS.index(layer) <= top,
                         f"flow setting {key} {layer} (routing up to {target['top_layer']})")
    report.check("MAX_ROUTING_LAYER" in settings, "flow settings name MAX_ROUTING_LAYER")
    high = [layer for layer in facts["wire_layers"] if LAYERS.index(layer) > top]
    report.check(not high, f"wires and straps on {', '.join(facts['wire_layers']) or 'no layer'}"
                 + (f"; above {target['top_layer']}: {', '.join(high)}" if high else ""))
    high_pins = sorted({p["name"] for p in facts["pins"] if LAYERS.index(p["layer"]) > top})
    report.check(not high_pins, f"pins up to {target['top_layer']}"
                 + (f"; above: {', '.join(high_pins[:5])}" if high_pins else ""))


def check_scan(report, target, facts):
    insts = {i["name"]: i for i in facts["insts"]}
    nets = facts["nets"]
    plain = [i["name"] for i in facts["insts"] if STORAGE.match(i["master"]) and not SCAN_FLOP.match(i["master"])]
    flops = [i["name"] for i in facts["insts"] if SCAN_FLOP.match(i["master"])]
    report.check(not plain, f"{len(flops)} scan flops and no other storage element"
                 + (f"; not scan: {len(plain)}, such as {plain[0]} ({insts[plain[0]]['master']})" if plain else ""))

    # Buffers and inverters are looked through in both directions.
    def forward(net_name, seen):
        found = []
        net = nets.get(net_name)
        if net is None or net_name in seen:
            return found
        seen.add(net_name)
        found += [("port", port) for port in net["ports"]]
        for inst, pin, is_output in net["pins"]:
            if is_output:
                continue
            master = insts[inst]["master"]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", inst))
            elif PASS_THROUGH.match(master):
                out = next((n for p, n in insts[inst]["pins"].items() if p == "Y"), None)
                if out:
                    found += forward(out, seen)
        return found

    def source(net_name, depth=0):
        net = nets.get(net_name)
        if net is None or depth > 50:
            return None
        if net["ports"]:
            return net["ports"][0]
        for inst, pin, is_output in net["pins"]:
            if is_output and PASS_THROUGH.match(insts[inst]["master"]):
                return source(insts[inst]["pins"].get("A"), depth + 1)
        return None

    stray_enable = [f for f in flops if source(insts[f]["pins"].get("SE")) != "scan_en"]
    report.check(not stray_enable, "every scan enable comes from scan_en"
                 + (f"; not: {len(stray_enable)}, such as {stray_enable[0]}" if stray_enable else ""))

    visited = set()
    lengths = []
    broken = []
    for chain in range(target["chains"]):
        port_in = f"scan_in[{chain}]"
        net_in = next((n for n, v in nets.items() if port_in in v["ports"]), None)
        step = forward(net_in, set()) if net_in else []
        length = 0
        while True:
            targets = [t for t in step if t[0] == "flop" or t[1].startswith("scan_out")]
            if len(targets) != 1:
                broken.append(f"chain {chain} after {length} flops reaches {len(targets)} scan inputs")
                break
            kind, name = targets[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    broken.append(f"chain {chain} ends at {name}")
                break
            if name in visited:
                broken.append(f"chain {chain} meets {name} twice")
                break
            visited.add(name)
            length += 1
            step = forward(insts[name]["pins"].get("QN"), set())
        lengths.append(length)
    report.check(not broken, f"{target['chains']} chains from scan_in to scan_out, lengths {lengths}"
                 + (f"; {'; '.join(broken)}" if broken else ""))
    missing = len(flops) - len(visited)
    report.check(missing == 0, f"every scan flop on a chain ({len(visited)} of {len(flops)})")
    if lengths and min(lengths) > 0:
        report.check(max(lengths) - min(lengths) <= 1, "chain lengths balanced within one flop")


def check_slices(report, facts):
    placed = [i for i in facts["insts"] if "slice" in i]
    if not placed:
        report.check(False, "no register carries a slice site")
        return
    worst = 0.0
    worst_name = ""
    loose = []
    for inst in placed:
        dx = inst["box"][0] - inst["slice"][0]
        dy = inst["box"][1] - inst["slice"][1]
        distance = (dx * dx + dy * dy) ** 0.5
        if distance > worst:
            worst, worst_name = distance, inst["name"]
        if inst["status"] not in ("FIRM", "LOCKED"):
            loose.append(inst["name"])
    report.check(worst <= 1.0, f"{len(placed)} slice registers within 1 um of their sites (worst {worst:.3f} um"
                 + (f", {worst_name})" if worst_name else ")"))
    report.check(not loose, "slice registers are held" + (f"; free: {loose[:3]}" if loose else ""))


def check_keepout(report, target, facts):
    die = facts["die"]
    side = target["keepout_um"]
    centre = (die[0] + die[2]) / 2
    area = [centre - side / 2, die[3] - side, centre + side / 2, die[3]]
    inside = [i["name"] for i in facts["insts"]
              if i["box"][0] < area[2] and i["box"][2] > area[0] and i["box"][1] < area[3] and i["box"][3] > area[1]]
    report.check(not inside, f"no cell in the {side:g} um keep-out on the north edge"
                 + (f"; inside: {inside[:3]}" if inside else ""))


def run(level, odb_path, settings_path, mutation=""):
    target = LEVELS[level]
    settings = read_settings(settings_path)
    if mutation == "settings_layer":
        settings["MAX_ROUTING_LAYER"] = "M6"
    facts = read_facts(odb_path, mutation)
    report = Report()
    if "aspect" in target:
        check_outline(report, target, facts, settings)
    if "pin_edge" in target:
        check_pins(report, target, facts)
    if "keepout_um" in target:
        check_keepout(report, target, facts)
    check_layers(report, target, facts, settings)
    check_scan(report, target, facts)
    if level == "tile":
        check_slices(report, facts)
    return report.failures


# SELF-TEST
# Each damage to the good tile database must fail the check, and the good
# database must pass.
MUTATIONS = {
    "pin_north": "edge",
    "bit_order": "bit order",
    "plain_flop": "no other storage element",
    "chain": "chains from scan_in",
    "aspect": "aspect",
    "utilization": "utilization",
    "slice_moved": "of their sites",
    "high_wire": "wires and straps",
    "settings_layer": "MAX_ROUTING_LAYER",
}


def self_test(odb_path, settings_path):
    failed = []
    print("self-test: good database")
    if run("tile", odb_path, settings_path):
        failed.append("the good database fails")
    for mutation, expected in MUTATIONS.items():
        print(f"self-test: {mutation}")
        failures = run("tile", odb_path, settings_path, mutation)
        if not any(expected in text for text in failures):
            failed.append(f"{mutation} does not fail the check on '{expected}'")
    for text in failed:
        print(f"FAIL: self-test: {text}")
    print(f"self-test: {len(MUTATIONS) + 1 - len(failed)} of {len(MUTATIONS) + 1} cases as expected")
    return not failed


# TOP LEVEL
# The top is held to the plan's floorplan: tile columns and their order,
# mirrored stator column, SRAM banks beside their rows, plain channels, the
# keep-out, pin edges, routing layers and the twelve chains.
TOP = {
    "channel_max_um": 10.0,
    "keepout_um": 30.0,
    "keepout_layers": ["M1", "M2", "M3", "M4", "M5"],
    "signal_layer": "M7",
    "supply_layer": "M9",
    "ahb_layer": "M6",
    "clk_chains": [8, 9, 10],
    "hclk_chains": [11],
    "tile_chains": list(range(8)),
}
SOUTH_PORTS = re.compile(r"^(cur_\w+|res_\w+|clk|rst_n|scan_en|test_mode|scan_in|scan_out)(\[\d+\])?$")
AHB_PORTS = re.compile(r"^(h\w+)(\[\d+\])?$")
CLOCK_PASS = {"ICG": ("CLK", "GCLK")}


def extract_top(odb_path, out_path, mutation):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    if mutation:
        mutate_top(odb, block, mutation)

    def box(rect):
        return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]

    facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea())}
    facts["pins"] = [{"name": bterm.getName(), "layer": shape.getTechLayer().getName(), "box": box(shape)}
                     for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
                     for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
    facts["macros"] = [{"name": inst.getName(), "master": inst.getMaster().getName(), "orient": inst.getOrient(),
                        "status": inst.getPlacementStatus(), "box": box(inst.getBBox())}
                       for inst in block.getInsts() if inst.getMaster().isBlock()]
    facts["cells"] = [[inst.getName(), box(inst.getBBox())]
                      for inst in block.getInsts() if not inst.getMaster().isBlock()]
    facts["blockages"] = [{"box": box(b.getBBox()), "soft": b.isSoft(), "density": b.getMaxDensity()}
                          for b in block.getBlockages()]
    facts["obstructions"] = [{"layer": o.getBBox().getTechLayer().getName(), "box": box(o.getBBox())}
                             for o in block.getObstructions()]

    signal_layers, supply_layers, shapes = set(), set(), []
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        wire = net.getWire()
        if wire is not None:
            for is_via, layer, rect in wire_shapes(odb, wire):
                if not is_via:
                    signal_layers.add(layer)
                    shapes.append([layer, [value / dbu for value in rect]])
        for swire in net.getSWires():
            for shape in swire.getWires():
                for layer in shape_layers(shape):
                    (supply_layers if supply else signal_layers).add(layer)
                    shapes.append([layer, box(shape)])
    facts["signal_layers"] = sorted(signal_layers)
    facts["supply_layers"] = sorted(supply_layers)
    facts["keepout_shapes"] = keepout_shapes(facts["die"], shapes)

    # Scan: each flop's SI source and QN net, tile chain pins, and the clock port of each flop.
    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def clock_port(net, depth=0):
        if net is None or depth > 60:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        for prefix, (pin, _) in CLOCK_PASS.items():
            if master.startswith(prefix):
                return clock_port(inst.findITerm(pin).getNet(), depth + 1)
        if PASS_THROUGH.match(master):
            return clock_port(inst.findITerm("A").getNet(), depth + 1)
        return None

    facts["nets"] = {}
    facts["flops"] = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if STORAGE.match(master):
            clk = inst.findITerm("CLK")
            facts["flops"][inst.getName()] = {
                "master": master,
                "clock": clock_port(clk.getNet() if clk else None),
                "qn": (inst.findITerm("QN").getNet().getName() if inst.findITerm("QN") and inst.findITerm("QN").getNet() else None),
            }
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        facts["nets"][net.getName()] = {
            "ports": [bterm.getName() for bterm in net.getBTerms()],
            "pins": [[iterm.getInst().getName(), iterm.getMTerm().getName(), iterm.isOutputSignal(),
                      iterm.getInst().getMaster().getName()] for iterm in net.getITerms()],
        }
    Path(out_path).write_text(json.dumps(facts))



def wire_shapes(odb, wire):
    """Each segment and via of a routed net's wire, as (is_via, layer name, box in dbu)."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            rect = shape.shape
            if rect.isVia():
                shapes.append((True, None, None))
            else:
                shapes.append((False, shape.layer.getName(),
                               (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
    return shapes


def shape_layers(shape):
    if not shape.isVia():
        return [shape.getTechLayer().getName()]
    via = shape.getTechVia() or shape.getBlockVia()
    return [via.getBottomLayer().getName(), via.getTopLayer().getName()] if via else []


def keepout_area(die, side):
    centre = (die[0] + die[2]) / 2
    return [centre - side / 2, die[3] - side, centre + side / 2, die[3]]


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def keepout_shapes(die, shapes):
    area = keepout_area(die, TOP["keepout_um"])
    area = [area[0] + 0.001, area[1] + 0.001, area[2] - 0.001, area[3]]
    return [[layer, shape] for layer, shape in shapes
            if layer in TOP["keepout_layers"] and overlaps(shape, area)]


def mutate_top(odb, block, mutation):
    dbu = block.getDbUnitsPerMicron()
    tiles = sorted((i for i in block.getInsts() if i.getMaster().getName() == "fse_tile"), key=lambda i: i.getName())
    def unfix(*insts):
        for inst in insts:
            inst.setPlacementStatus("PLACED")

    def fix(*insts):
        for inst in insts:
            inst.setPlacementStatus("FIRM")

    if mutation == "tile_orient":
        stator = next(i for i in tiles if i.getOrient() == "MY")
        unfix(stator)
        stator.setOrient("R0")
        fix(stator)
    elif mutation == "tile_swap":
        first, second = [i for i in tiles if i.getOrient() == "R0"][:2]
        a, b = first.getLocation(), second.getLocation()
        unfix(first, second)
        first.setLocation(*b)
        second.setLocation(*a)
        fix(first, second)
    elif mutation == "sram_orient":
        sram = next(i for i in block.getInsts() if i.getMaster().getName().startswith("fakeram"))
        unfix(sram)
        sram.setOrient("MX" if sram.getOrient() == "R0" else "R0")
        fix(sram)
    elif mutation == "sram_abut":
        srams = [i for i in block.getInsts() if i.getMaster().getName().startswith("fakeram")]
        lower = min(srams, key=lambda i: i.getBBox().yMin())
        upper = min((i for i in srams if i.getBBox().yMin() >= lower.getBBox().yMax()
                     and i.getBBox().xMin() == lower.getBBox().xMin()), key=lambda i: i.getBBox().yMin())
        unfix(upper)
        upper.setLocation(upper.getLocation()[0], upper.getLocation()[1] - (upper.getBBox().yMin() - lower.getBBox().yMax()))
        fix(upper)
    elif mutation == "keepout_cell":
        die = block.getDieArea()
        inst = next(i for i in block.getInsts() if i.getMaster().getName().startswith("SDF"))
        inst.setLocation((die.xMin() + die.xMax()) // 2, die.yMax() - 10 * dbu)
    elif mutation == "keepout_wire":
        die = block.getDieArea()
        net = next(n for n in block.getNets() if n.getSigType() == "POWER")
        x = (die.xMin() + die.xMax()) // 2
        odb.dbSBox_create(net.getSWires()[0], block.getTech().findLayer("M3"), x, die.yMax() - 20 * dbu,
                          x + 18, die.yMax() - 2 * dbu, "STRIPE")
    elif mutation == "channel_cell":
        rotor = min((i for i in tiles if i.getOrient() == "R0"), key=lambda i: i.getBBox().yMin())
        inst = next(i for i in block.getInsts() if i.getMaster().getName().startswith("SDF"))
        inst.setLocation(rotor.getBBox().xMin() + 10 * dbu, rotor.getBBox().yMax() + 2 * dbu)
    elif mutation == "pin_east":
        bpin = block.findBTerm("res_data[5]").getBPins()[0]
        shape = bpin.getBoxes()[0]
        layer = shape.getTechLayer()
        die = block.getDieArea()
        odb.dbBox.destroy(shape)
        odb.dbBox_create(bpin, layer, die.xMax() - 600, die.yMax() // 3, die.xMax(), die.yMax() // 3 + 32)
    elif mutation == "ahb_north":
        bpin = block.findBTerm("hwdata[3]").getBPins()[0]
        shape = bpin.getBoxes()[0]
        die = block.getDieArea()
        odb.dbBox.destroy(shape)
        odb.dbBox_create(bpin, block.getTech().findLayer("M6"), 0, die.yMax() * 3 // 4, 600, die.yMax() * 3 // 4 + 32)
    elif mutation == "chain_domain":
        flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
        hclk_flop = next(i for i in flops if "u_ahb_port.state_q" in i.getName())
        clk_flop = next(i for i in flops if i.getName().startswith("g_bank"))
        a, b = hclk_flop.findITerm("CLK").getNet(), clk_flop.findITerm("CLK").getNet()
        hclk_flop.findITerm("CLK").disconnect()
        hclk_flop.findITerm("CLK").connect(b)
    elif mutation == "chain":
        flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
        flops[len(flops) // 2].findITerm("SI").disconnect()
    elif mutation != "settings_layer":
        raise SystemExit(f"check_floorplan: unknown mutation {mutation}")


def read_top_facts(odb_path, mutation=""):
    if not Path(odb_path).is_file():
        raise SystemExit(f"FAIL: {odb_path} is missing")
    openroad = shutil.which("openroad")
    if openroad is None:
        raise SystemExit("FAIL: openroad is not installed")
    with tempfile.TemporaryDirectory() as folder:
        out = Path(folder) / "facts.json"
        env = dict(os.environ, FSE_EXTRACT_TOP=str(odb_path), FSE_EXTRACT_OUT=str(out), FSE_MUTATION=mutation)
        result = subprocess.run([openroad, "-python", "-exit", "-no_splash", __file__],
                                env=env, capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or not out.is_file():
            raise SystemExit(f"FAIL: openroad could not read {odb_path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        return json.loads(out.read_text())


def top_columns(report, facts):
    tiles = {}
    for macro in facts["macros"]:
        if macro["master"] != "fse_tile":
            continue
        match = re.search(r"g_ring\\?\[(\d+)\\?\]", macro["name"])
        if match:
            tiles[int(match.group(1))] = macro
    rows = len(tiles) // 2
    report.check(rows > 2 and sorted(tiles) == list(range(2 * rows)), f"{len(tiles)} tiles, rings 0 to {2 * rows - 1}")
    if rows <= 2 or sorted(tiles) != list(range(2 * rows)):
        return None
    west = min(t["box"][0] for t in tiles.values())
    east = max(t["box"][2] for t in tiles.values())
    bottoms = sorted({round(t["box"][1], 3) for t in tiles.values()})
    wrong = []
    for ring, tile in tiles.items():
        rotor = ring < rows
        row = rows - 1 - ring if rotor else ring - rows
        expected = ("R0", west) if rotor else ("MY", east)
        edge = tile["box"][0] if rotor else tile["box"][2]
        if tile["orient"] != expected[0] or abs(edge - expected[1]) > 1e-3 or bottoms.index(round(tile["box"][1], 3)) != row:
            wrong.append(f"ring {ring} {tile['orient']} at ({tile['box'][0]:.1f}, {tile['box'][1]:.1f})")
        if tile["status"] not in ("FIRM", "LOCKED", "COVER"):
            wrong.append(f"ring {ring} is not fixed")
    report.check(len(bottoms) == rows and not wrong,
                 f"rotor rings 0 to {rows - 1} north to south in the west column (R0), stator rings {rows} to "
                 f"{2 * rows - 1} south to north in the east column (MY)" + (f"; wrong: {'; '.join(wrong[:4])}" if wrong else ""))

    height = tiles[0]["box"][3] - tiles[0]["box"][1]
    channels = [bottoms[i + 1] - bottoms[i] - height for i in range(len(bottoms) - 1)]
    report.check(channels and max(channels) <= TOP["channel_max_um"] and min(channels) >= 0,
                 f"channels between tile rows {min(channels):.3f} to {max(channels):.3f} um "
                 f"(at most {TOP['channel_max_um']:g})")
    die = facts["die"]
    span = bottoms[-1] + height - bottoms[0]
    report.check(die[3] - die[1] - span <= 2 * TOP["channel_max_um"] + 1e-3,
                 f"die height {die[3] - die[1]:.3f} um for a column of {span:.3f} um")

    width = tiles[0]["box"][2] - tiles[0]["box"][0]
    column_boxes = [[west, bottoms[0], west + width, bottoms[-1] + height],
                    [east - width, bottoms[0], east, bottoms[-1] + height]]
    intruders = [[name, box] for name, box in facts["cells"] if any(overlaps(box, c) for c in column_boxes)]
    places = {}
    for name, box in intruders:
        side = "west" if overlaps(box, column_boxes[0]) else "east"
        row = sum(1 for bottom in bottoms if box[1] >= bottom + height - 1e-3)
        place = f"{side} channel {row - 1}-{row}" if 0 < row < rows and box[3] <= bottoms[row] + 1e-3 else f"{side} column"
        places[place] = places.get(place, 0) + 1
    report.check(not intruders, "no cell in the tile columns or their channels"
                 + (f"; inside: {len(intruders)}, such as {intruders[0][0]}; "
                    + ", ".join(f"{place} {count}" for place, count in sorted(places.items())) if intruders else ""))
    return {"tiles": tiles, "rows": rows, "bottoms": bottoms, "height": height, "spine": [west + width, east - width]}


SRAM_STACK_GAP = 0.072  # M4 spacing to a wide shape, um


def top_srams(report, facts, columns):
    spine_west, spine_east = columns["spine"]
    axis = (spine_west + spine_east) / 2
    banks = {}
    for macro in facts["macros"]:
        if not macro["master"].startswith("fakeram"):
            continue
        match = re.search(r"g_bank\\?\[(\d)\\?\]", macro["name"])
        banks.setdefault(int(match.group(1)) if match else -1, []).append(macro)
    report.check(sorted(banks) == [0, 1, 2, 3] and all(len(m) == 2 for m in banks.values()),
                 f"eight SRAMs, two in each of banks 0 to 3")
    wrong = []
    north = (columns["rows"] - 2, columns["rows"] - 1)
    for bank, macros in sorted(banks.items()):
        rotor = bank < 2
        low, high = north if bank in (0, 3) else (1, 2)
        row_low = columns["bottoms"][low]
        row_high = columns["bottoms"][high] + columns["height"]
        for macro in macros:
            box = macro["box"]
            facing = macro["orient"] == ("R0" if rotor else "MY")
            side = box[2] <= axis + 1e-3 if rotor else box[0] >= axis - 1e-3
            beside = box[1] >= row_low - 1e-3 and box[3] <= row_high + 1e-3
            within = box[0] >= spine_west and box[2] <= spine_east
            if not (facing and side and beside and within):
                wrong.append(f"bank {bank} {macro['orient']} at ({box[0]:.1f}, {box[1]:.1f})")
        xs = sorted(abs((m["box"][2] if rotor else m["box"][0]) - axis) for m in macros)
        if xs and xs[-1] > 1.0:
            wrong.append(f"bank {bank} {xs[-1]:.2f} um off the axis")
    report.check(not wrong, "banks 0 and 1 face west (R0) and banks 2 and 3 east (MY), back to back on the spine "
                 f"axis, beside rows {north[0]}-{north[1]} (banks 0, 3) and 1-2 (banks 1, 2)" + (f"; wrong: {'; '.join(wrong[:4])}" if wrong else ""))

    # An SRAM pin 48 nm from the edge needs M4's wide-metal spacing to the
    # obstruction of the SRAM stacked next to it.
    srams = [m["box"] for m in facts["macros"] if m["master"].startswith("fakeram")]
    gaps = []
    for lower in srams:
        for upper in srams:
            beside = lower[0] < upper[2] and upper[0] < lower[2]
            if beside and upper[1] >= lower[3] - 1e-4 and upper[1] - lower[3] < SRAM_STACK_GAP:
                gaps.append(f"({upper[0]:.2f}, {upper[1]:.3f}) {1000 * (upper[1] - lower[3]):.0f} nm above the next")
    report.check(srams and not gaps, f"stacked SRAMs stand at least {1000 * SRAM_STACK_GAP:.0f} nm apart"
                 + (f"; too close: {'; '.join(gaps[:4])}" if gaps else ""))


def top_keepout(report, facts):
    area = keepout_area(facts["die"], TOP["keepout_um"])
    inside = [name for name, box in facts["cells"] + [[m["name"], m["box"]] for m in facts["macros"]]
              if overlaps(box, area)]
    report.check(not inside, f"no cell in the {TOP['keepout_um']:g} um keep-out on the north edge"
                 + (f"; inside: {inside[:3]}" if inside else ""))

    def covers(box):
        return box[0] <= area[0] + 1e-3 and box[2] >= area[2] - 1e-3 and box[1] <= area[1] + 1e-3 and box[3] >= area[3] - 1e-3

    hard = [b for b in facts["blockages"] if not b["soft"] and covers(b["box"])]
    report.check(bool(hard), "a hard placement blockage covers the keep-out")
    blocked = {o["layer"] for o in facts["obstructions"] if covers(o["box"])}
    missing = [layer for layer in TOP["keepout_layers"] if layer not in blocked]
    report.check(not missing, f"routing blockages on {', '.join(TOP['keepout_layers'])} over the keep-out"
                 + (f"; missing on {', '.join(missing)}" if missing else ""))
    shapes = facts["keepout_shapes"]
    report.check(not shapes, "no wire on M1 to M5 in the keep-out"
                 + (f"; {len(shapes)} there, such as {shapes[0][0]} at {shapes[0][1]}" if shapes else ""))


def top_pins(report, facts, columns):
    die = facts["die"]
    spine_west, spine_east = columns["spine"]
    south, ahb, other = [], [], []
    for pin in facts["pins"]:
        if SOUTH_PORTS.match(pin["name"]):
            south.append(pin)
        elif AHB_PORTS.match(pin["name"]):
            ahb.append(pin)
        else:
            other.append(pin["name"])
    report.check(not other, "every port is a stream, clock, reset, scan or AHB-Lite port"
                 + (f"; other: {other[:4]}" if other else ""))
    off = [p["name"] for p in south if abs(p["box"][1] - die[1]) > 1e-3
           or p["box"][0] < spine_west or p["box"][2] > spine_east]
    report.check(not off, f"{len(south)} stream, clock, reset and scan pins on the south edge across the spine"
                 + (f"; elsewhere: {', '.join(off[:4])}" if off else ""))
    half = (die[1] + die[3]) / 2
    off = [p["name"] for p in ahb if abs(p["box"][0] - die[0]) > 1e-3 or p["box"][3] > half
           or p["layer"] != TOP["ahb_layer"]]
    report.check(not off, f"{len(ahb)} AHB-Lite pins on the south half of the west edge on {TOP['ahb_layer']}"
                 + (f"; elsewhere: {', '.join(off[:4])}" if off else ""))
    clk = next((p for p in south if p["name"] == "clk"), None)
    rst = next((p for p in south if p["name"] == "rst_n"), None)
    report.check(clk is not None and rst is not None and abs(clk["box"][0] - rst["box"][0]) < 2.0,
                 "rst_n beside clk")


def top_layers(report, facts, settings):
    signal_top = LAYERS.index(TOP["signal_layer"])
    supply_top = LAYERS.index(TOP["supply_layer"])
    layer = settings.get("MAX_ROUTING_LAYER")
    report.check(layer in LAYERS and LAYERS.index(layer) <= signal_top,
                 f"flow setting MAX_ROUTING_LAYER {layer} (signals up to {TOP['signal_layer']})")
    high = [l for l in facts["signal_layers"] if LAYERS.index(l) > signal_top]
    report.check(not high, f"signal wires on {', '.join(facts['signal_layers']) or 'no layer yet'}"
                 + (f"; above {TOP['signal_layer']}: {', '.join(high)}" if high else ""))
    report.check(TOP["supply_layer"] in facts["supply_layers"] and
                 all(LAYERS.index(l) <= supply_top for l in facts["supply_layers"]),
                 f"supply grid on {', '.join(facts['supply_layers'])}, up to {TOP['supply_layer']}")
    high_pins = sorted({p["name"] for p in facts["pins"] if LAYERS.index(p["layer"]) > signal_top})
    report.check(not high_pins, f"signal pins up to {TOP['signal_layer']}"
                 + (f"; above: {', '.join(high_pins[:5])}" if high_pins else ""))


def top_scan(report, facts, rows):
    nets, flops = facts["nets"], facts["flops"]
    plain = [name for name, flop in flops.items() if not SCAN_FLOP.match(flop["master"])]
    report.check(not plain, f"{len(flops)} scan flops and no other storage element"
                 + (f"; not scan: {len(plain)}, such as {plain[0]}" if plain else ""))
    unclocked = [name for name, flop in flops.items() if flop["clock"] not in ("clk", "hclk")]
    report.check(not unclocked, "every flop is clocked from clk or hclk"
                 + (f"; not: {len(unclocked)}, such as {unclocked[0]}" if unclocked else ""))

    # Buffers and inverters are looked through; a tile passes its chain from scan_in[k] to scan_out[k].
    outputs = {}
    for name, net in nets.items():
        for inst, pin, is_output, master in net["pins"]:
            if is_output and (PASS_THROUGH.match(master) or master == "fse_tile"):
                outputs[(inst, pin)] = name

    def forward(net_name, seen):
        found = []
        net = nets.get(net_name)
        if net is None or net_name in seen:
            return found
        seen.add(net_name)
        found += [("port", port) for port in net["ports"]]
        for inst, pin, is_output, master in net["pins"]:
            if is_output:
                continue
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", inst))
            elif master == "fse_tile" and pin.startswith("scan_in"):
                found.append(("tile", f"{inst}/{pin}"))
            elif PASS_THROUGH.match(master) and (inst, "Y") in outputs:
                found += forward(outputs[(inst, "Y")], seen)
        return found

    broken, lengths, domains, visited = [], [], [], set()
    for chain in range(12):
        net_in = next((n for n, v in nets.items() if f"scan_in[{chain}]" in v["ports"]), None)
        step = forward(net_in, set()) if net_in else []
        length, tiles, clocks = 0, 0, set()
        while True:
            targets = [t for t in step if t[0] in ("flop", "tile") or t[1].startswith("scan_out")]
            if len(targets) != 1:
                broken.append(f"chain {chain} after {length} flops and {tiles} tiles reaches {len(targets)} scan inputs")
                break
            kind, name = targets[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    broken.append(f"chain {chain} ends at {name}")
                break
            if name in visited:
                broken.append(f"chain {chain} meets {name} twice")
                break
            visited.add(name)
            if kind == "tile":
                inst, pin = name.split("/")
                tiles += 1
                ring = re.search(r"g_ring\\?\[(\d+)\\?\]", inst)
                clocks.add("rotor" if ring and int(ring.group(1)) < rows else "stator")
                step = forward(outputs.get((inst, pin.replace("scan_in", "scan_out"))), set())
                continue
            length += 1
            clocks.add(flops[name]["clock"])
            step = forward(flops[name]["qn"], set())
        lengths.append(length if chain >= 8 else tiles)
        domains.append(clocks)
    report.check(not broken, f"12 chains from scan_in to scan_out; tiles on chains 0-7 {lengths[:8]}, "
                 f"flops on chains 8-11 {lengths[8:]}" + (f"; {'; '.join(broken[:3])}" if broken else ""))
    expected_tiles = [rows] * 8
    sides = [{"rotor"}] * 4 + [{"stator"}] * 4
    report.check(lengths[:8] == expected_tiles and domains[:8] == sides,
                 f"chains 0 to 3 run through the {rows} rotor tiles and chains 4 to 7 through the {rows} stator "
                 "tiles, with no top flop")
    wrong = [c for c in TOP["clk_chains"] if domains[c] != {"clk"}] + \
            [c for c in TOP["hclk_chains"] if domains[c] != {"hclk"}]
    report.check(not wrong, "chains 8 to 10 hold only clk flops and chain 11 only hclk flops"
                 + (f"; wrong: {', '.join(f'chain {c} {sorted(map(str, domains[c]))}' for c in wrong)}" if wrong else ""))
    missing = len([f for f in flops if SCAN_FLOP.match(flops[f]["master"])]) - len([v for v in visited if "/" not in v])
    report.check(missing == 0, f"every scan flop on a chain ({missing} off)")


def run_top(odb_path, settings_path, mutation=""):
    settings = read_settings(settings_path)
    if mutation == "settings_layer":
        settings["MAX_ROUTING_LAYER"] = "M8"
    facts = read_top_facts(odb_path, mutation)
    report = Report()
    columns = top_columns(report, facts)
    if columns:
        top_srams(report, facts, columns)
        top_pins(report, facts, columns)
    top_keepout(report, facts)
    top_layers(report, facts, settings)
    top_scan(report, facts, columns["rows"] if columns else 0)
    return report.failures


TOP_MUTATIONS = {
    "tile_orient": "east column (MY)",
    "tile_swap": "east column (MY)",
    "sram_orient": "back to back",
    "sram_abut": "stacked SRAMs",
    "keepout_cell": "keep-out on the north edge",
    "keepout_wire": "no wire on M1 to M5",
    "channel_cell": "tile columns or their channels",
    "pin_east": "south edge across the spine",
    "ahb_north": "south half of the west edge",
    "chain_domain": "chains 8 to 10 hold only clk",
    "chain": "12 chains from scan_in",
    "settings_layer": "MAX_ROUTING_LAYER",
}


def self_test_top(odb_path, settings_path):
    failed = []
    print("self-test: good top database")
    if run_top(odb_path, settings_path):
        failed.append("the good database fails")
    for mutation, expected in TOP_MUTATIONS.items():
        print(f"self-test: {mutation}")
        failures = run_top(odb_path, settings_path, mutation)
        if not any(expected in text for text in failures):
            failed.append(f"{mutation} does not fail the check on '{expected}'")
    for text in failed:
        print(f"FAIL: self-test: {text}")
    print(f"self-test: {len(TOP_MUTATIONS) + 1 - len(failed)} of {len(TOP_MUTATIONS) + 1} cases as expected")
    return not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), default="tile")
    parser.add_argument("--odb", help="placed or routed database; default: the level's placed one")
    parser.add_argument("--settings", help="flow settings; default: the level's config.mk")
    parser.add_argument("--self-test", action="store_true", help="damage the tile database and expect failures")
    args = parser.parse_args()
    target = LEVELS[args.level]
    odb_path = Path(args.odb or ROOT / target["odb"])
    settings_path = Path(args.settings or ROOT / target["config"])
    if args.self_test:
        test = self_test_top if args.level == "top" else self_test
        sys.exit(0 if test(odb_path, settings_path) else 1)
    failures = run_top(odb_path, settings_path) if args.level == "top" else run(args.level, odb_path, settings_path)
    print(f"check_floorplan: {args.level}: {'FAIL, ' + str(len(failures)) + ' failed' if failures else 'pass'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    if os.environ.get("FSE_EXTRACT_TOP"):
        extract_top(os.environ["FSE_EXTRACT_TOP"], os.environ["FSE_EXTRACT_OUT"], os.environ.get("FSE_MUTATION", ""))
    elif os.environ.get("FSE_EXTRACT_ODB"):
        extract(os.environ["FSE_EXTRACT_ODB"], os.environ["FSE_EXTRACT_OUT"], os.environ.get("FSE_MUTATION", ""))
    else:
        main()

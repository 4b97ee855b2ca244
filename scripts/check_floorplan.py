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
            for shape in wire.getShapes():
                if not shape.isVia():
                    layers.add(shape.getTechLayer().getName())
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
        sys.exit(0 if self_test(odb_path, settings_path) else 1)
    failures = run(args.level, odb_path, settings_path)
    print(f"check_floorplan: {args.level}: {'FAIL, ' + str(len(failures)) + ' failed' if failures else 'pass'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    if os.environ.get("FSE_EXTRACT_ODB"):
        extract(os.environ["FSE_EXTRACT_ODB"], os.environ["FSE_EXTRACT_OUT"], os.environ.get("FSE_MUTATION", ""))
    else:
        main()

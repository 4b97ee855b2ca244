import argparse
import json
import re
import sys

import odb


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def clip(a, b):
    return [max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])]


def block_shapes(block, area, bounds):
    """Every routing shape of the block that reaches into area, by layer, in dbu, clipped to bounds."""
    found = {}

    def add(layer, rect):
        if overlaps(rect, area):
            found.setdefault(layer, set()).add(tuple(clip(rect, bounds)))

    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                rect = [shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    add(via.getBottomLayer().getName(), rect)
                    add(via.getTopLayer().getName(), rect)
                else:
                    add(shape.getTechLayer().getName(), rect)
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                rect = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
                if box.isVia():
                    via = box.getTechVia()
                    if via is not None:
                        add(via.getBottomLayer().getName(), rect)
                        add(via.getTopLayer().getName(), rect)
                else:
                    add(shape.layer.getName(), rect)
    # Via enclosures inside a strap add nothing.
    kept = {}
    for layer, rects in found.items():
        kept[layer] = sorted(rect for rect in rects
                             if not any(other != rect and contains(other, rect) for other in rects))
    return kept


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--raw", required=True, help="write_abstract_lef output")
    parser.add_argument("--out", required=True)
    parser.add_argument("--facts", required=True)
    parser.add_argument("--keepout", type=float, required=True, help="side of the square, um")
    parser.add_argument("--keepout-center", type=float, help="x of its centre, um; the die's centre by default")
    parser.add_argument("--keepout-layers", nargs="+", required=True)
    parser.add_argument("--header", default="", help="comment lines for the file's head")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die_box = block.getDieArea()
    die = [die_box.xMin(), die_box.yMin(), die_box.xMax(), die_box.yMax()]

    # KEEP-OUT
    # A square on the north edge, centred on the die unless told otherwise.
    side = round(args.keepout * dbu)
    centre = round(args.keepout_center * dbu) if args.keepout_center is not None else (die[0] + die[2]) // 2
    keepout = [centre - side // 2, die[3] - side, centre + side // 2, die[3]]
    inner = [keepout[0] + 1, keepout[1] + 1, keepout[2] - 1, keepout[3]]

    cells = [inst.getName() for inst in block.getInsts()
             if overlaps([inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax()], inner)]
    shapes = block_shapes(block, inner, keepout)

    # PINS
    # The supply pins on M9 are the grid's own stripes. Any other M9 shape
    # would need an obstruction of its own.
    pin_boxes = {}
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pin_boxes.setdefault(box.getTechLayer().getName(), []).append(
                    [box.xMin(), box.yMin(), box.xMax(), box.yMax()])

    # OBSTRUCTIONS
    # Every layer that the abstract obstructs is closed over the die, and
    # over the keep-out only by the block's own shapes there.
    text = open(args.raw).read()
    match = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not match:
        sys.exit("abstract: no OBS section in " + args.raw)
    raw_layers = re.findall(r"LAYER (\S+) ;", match.group(1))
    routing = {layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"}

    def um(value):
        return f"{value / dbu:.3f}".rstrip("0").rstrip(".")

    around = [[die[0], die[1], die[2], keepout[1]],
              [die[0], keepout[1], keepout[0], die[3]],
              [keepout[2], keepout[1], die[2], die[3]]]
    obstructions = {}
    for layer in raw_layers:
        if layer == "M9" and m9_only_pins(block, pin_boxes.get("M9", [])):
            continue
        obstructions[layer] = around + (shapes.get(layer, []) if layer in routing else [])

    lines = ["  OBS"]
    for layer, rects in obstructions.items():
        lines.append(f"    LAYER {layer} ;")
        lines.extend(f"     RECT  {um(r[0])} {um(r[1])} {um(r[2])} {um(r[3])} ;" for r in rects)
    lines.append("  END")
    body = text[:match.start()] + "\n" + "\n".join(lines) + "\n" + text[match.end():]
    header = "".join(f"# {line}\n" if line else "#\n" for line in args.header.splitlines())
    with open(args.out, "w") as out:
        out.write(header + body)

    # KEEP-OUT CHECK
    # Read back from the written file: no obstruction of a keep-out layer may
    # reach into the square, and the block may hold no cell or shape there.
    written = re.search(r"\n  OBS\n(.*?)\n  END\n", open(args.out).read(), re.S).group(1)
    closed = []
    layer = None
    for line in written.splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if found and layer in args.keepout_layers:
            rect = [round(float(value) * dbu) for value in found.groups()]
            if overlaps(rect, inner):
                closed.append(layer)
    faults = []
    if cells:
        faults.append(f"{len(cells)} cells in the keep-out, such as {cells[0]}")
    for layer in args.keepout_layers:
        if shapes.get(layer):
            faults.append(f"{len(shapes[layer])} shapes of the block on {layer} in the keep-out")
    for layer in sorted(set(closed)):
        faults.append(f"the abstract obstructs {layer} in the keep-out")

    facts = {
        "keepout_um": [value / dbu for value in keepout],
        "keepout_layers": args.keepout_layers,
        "cells_inside": len(cells),
        "shapes_inside": {layer: len(rects) for layer, rects in sorted(shapes.items())},
        "obstructed_layers": list(obstructions),
        "open_in_keepout": [layer for layer in obstructions if layer in routing and not shapes.get(layer)],
        "pins_by_layer": {layer: len(boxes) for layer, boxes in sorted(pin_boxes.items())},
        "faults": faults,
    }
    with open(args.facts, "w") as out:
        json.dump(facts, out, indent=1)
    for layer, count in facts["shapes_inside"].items():
        print(f"abstract: {count} shapes of the block on {layer} inside the keep-out")
    if faults:
        for fault in faults:
            print("abstract: FAIL: " + fault)
        sys.exit(1)
    print(f"abstract: keep-out {args.keepout:g} um open on {' '.join(facts['open_in_keepout'])}; "
          f"obstructed by the block's own shapes on {' '.join(layer for layer in obstructions if shapes.get(layer)) or 'no layer'}")


def m9_only_pins(block, pins):
    """True when every M9 shape of the block's supply nets is one of the supply pins."""
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia() or shape.getTechLayer().getName() != "M9":
                    continue
                rect = [shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]
                if not any(rect[0] >= pin[0] and rect[1] >= pin[1] and rect[2] <= pin[2] and rect[3] <= pin[3]
                           for pin in pins):
                    return False
    return True


if __name__ == "__main__":
    main()

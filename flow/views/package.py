#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = {"SS": "slow", "TT": "typ", "FF": "fast"}


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True)
    return head.stdout.strip() + (" with uncommitted changes" if changes.stdout.strip() else "")


def comment(text, mark):
    lines = text.strip("\n").splitlines()
    if mark == "/*":
        return "/*\n" + "".join(f"   {line}\n" if line else "\n" for line in lines) + "*/\n"
    return "".join(f"{mark} {line}\n" if line else f"{mark}\n" for line in lines)


def copy(source, target, header=""):
    with open(target, "w") as out:
        out.write(header)
        with open(source) as text:
            shutil.copyfileobj(text, out)


def conditions(corner, liberty):
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", liberty)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", liberty)
    if not voltage or not temperature:
        sys.exit(f"package: the {corner} timing model names no voltage or temperature")
    return f"{corner}, {float(voltage.group(1)):g} V, {float(temperature.group(1)):g} C"


def pin_layers(lef):
    """Signal and supply pins of a LEF abstract by layer, as text."""
    found = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", lef, re.S):
        kind = "supply" if re.search(r"USE (POWER|GROUND)", body) else "signal"
        for layer in set(re.findall(r"LAYER (\S+) ;", body)):
            found.setdefault((kind, layer), 0)
            found[(kind, layer)] += 1
    return ", ".join(f"{count} {kind} pins on {layer}" for (kind, layer), count in sorted(found.items()))


def read_facts(path):
    facts = {"mean": {}, "ports": {}, "macro_ports": {}, "early_shift": {}, "check_shift": {}}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] in ("setup_ps", "hold_ps"):
            facts[fields[0]] = float(fields[1])
        elif fields[0] == "mean_arrival_ps":
            facts["mean"][fields[1]] = float(fields[2])
        elif fields[0] == "port_registers":
            clock, count, mean, early, early_pin, late, late_pin = fields[1:8]
            facts["ports"][clock] = {"count": int(count), "mean": float(mean), "early": float(early),
                                     "early_pin": early_pin, "late": float(late), "late_pin": late_pin}
        elif fields[0] == "macro_port":
            facts["macro_ports"][fields[1]] = fields[2:]
        elif fields[0] == "check_shift_ps":
            facts["check_shift"].setdefault(fields[1], {}).setdefault(fields[2], {})[fields[3]] = float(fields[4])
        elif fields[0] == "early_shift_ps":
            facts["early_shift"].setdefault(fields[1], {})[fields[2]] = float(fields[3])
    if not facts["mean"]:
        sys.exit(f"package: {path} gives no clock arrival")
    return facts


def buses(names):
    """scan_in[0] to scan_in[7] as scan_in[0:7]."""
    groups = {}
    for name in names:
        found = re.match(r"^(.*)\[(\d+)\]$", name)
        if found:
            groups.setdefault(found.group(1), []).append(int(found.group(2)))
        else:
            groups.setdefault(name, [])
    text = []
    for base, bits in sorted(groups.items()):
        if not bits:
            text.append(base)
            continue
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            text.append(f"{base}[{start}]" if start == previous else f"{base}[{start}:{previous}]")
            if bit is not None:
                start = previous = bit
    return ", ".join(text)


def set_insertion_delay(text, means):
    """Both clock tree paths of each clock pin take that clock's mean arrival."""
    lines = text.splitlines(keepends=True)
    pin = None
    in_path = False
    changed = set()
    for index, line in enumerate(lines):
        found = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if found:
            pin = found.group(1)
            continue
        if re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", line):
            in_path = pin in means
            continue
        if in_path and "values(" in line:
            lines[index] = re.sub(r'values\("[^"]*"\)', f'values("{means[pin]:.5f}")', line)
            changed.add((pin, index))
        if in_path and line.strip() == "}" and lines[index - 1].strip() == "}":
            in_path = False
    for clock in means:
        if sum(1 for name, _ in changed if name == clock) != 4:
            sys.exit(f"package: the timing model has no clock tree paths on {clock}")
    return "".join(lines)


def move_output_arcs(text, shifts):
    """Adds each output's shift, by output edge, to its clock-to-output delay tables."""
    lines = text.splitlines(keepends=True)
    pin = None
    clocked = False
    table = None
    moved = 0
    for index, line in enumerate(lines):
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin, clocked, table = found.group(1), False, None
            continue
        if re.match(r"\s*timing\(\)", line):
            clocked, table = False, None
            continue
        found = re.search(r"timing_type\s*:\s*(\S+);", line)
        if found:
            clocked = found.group(1) == "rising_edge"
            continue
        found = re.match(r"\s*cell_(rise|fall)\(", line)
        if found:
            table = found.group(1)
            continue
        if re.match(r"\s*(rise|fall)_transition\(", line):
            table = None
            continue
        if clocked and table and pin in shifts and table in shifts[pin] and "values(" in line:
            shift = shifts[pin][table]
            lines[index] = re.sub(r'values\("([^"]*)"\)', lambda match: 'values("' + ",".join(
                f"{float(value) + shift:.5f}" for value in match.group(1).split(",")) + '")', line)
            table = None
            moved += 1
    wanted = sum(len(edges) for edges in shifts.values())
    if moved != wanted:
        sys.exit(f"package: moved {moved} of {wanted} clock-to-output tables")
    return "".join(lines), moved


def move_check_arcs(text, shifts):
    """Adds each input's derate share, by check and data edge, to its check tables."""
    lines = text.splitlines(keepends=True)
    pin = None
    check = None
    table = None
    moved = 0
    wanted = 0
    for index, line in enumerate(lines):
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin, check, table = found.group(1), None, None
            continue
        if re.match(r"\s*timing\(\)", line):
            check, table = None, None
            continue
        found = re.search(r"timing_type\s*:\s*(\S+);", line)
        if found:
            kind = found.group(1).split("_")[0]
            check = {"setup": "setup", "recovery": "setup", "hold": "hold", "removal": "hold"}.get(kind)
            continue
        found = re.match(r"\s*(rise|fall)_constraint\(", line)
        if found:
            table = found.group(1)
            continue
        if check and table and "values(" in line:
            wanted += 1
            if pin not in shifts or check not in shifts[pin] or table not in shifts[pin][check]:
                sys.exit(f"package: no derate share for the {check} {table} table of {pin}")
            shift = shifts[pin][check][table]
            lines[index] = re.sub(r'values\("([^"]*)"\)', lambda match: 'values("' + ",".join(
                f"{float(value) + shift:.5f}" for value in match.group(1).split(",")) + '")', line)
            table = None
            moved += 1
    if moved == 0:
        sys.exit("package: no check table took its derate share")
    return "".join(lines), moved


def reference_pins(sdc):
    return sorted(set(re.findall(r"-clock \[get_clocks \{(\S+)\}\] .*?-reference_pin \[get_pins \{([^}]+)\}\]", sdc)))


# TILE
def tile(args, source, out, stamp):
    out.mkdir(parents=True, exist_ok=True)
    origin = f"{source}/6_final.odb (run {args.tile_run})"

    shutil.copyfile(source / "6_final.gds", out / "fse_tile.gds")
    lef = (source / "fse_tile.lef").read_text()
    obstructed = re.search(r"\n  OBS\n(.*?)\n  END\n", lef, re.S)
    layers = " ".join(re.findall(r"LAYER (M\d+) ;", obstructed.group(1))) if obstructed else "nothing"
    copy(source / "fse_tile.lef", out / "fse_tile.lef", comment(f"""
fse_tile abstract, from the tile flow's view stage on {origin}.
{pin_layers(lef)}.
Obstructed over the tile: {layers}.""", "#"))

    for corner, flow_name in CORNERS.items():
        liberty = (source / f"fse_tile_{flow_name}.lib").read_text()
        copy(source / f"fse_tile_{flow_name}.lib", out / f"fse_tile_{corner}.lib", comment(f"""
fse_tile timing model at {conditions(corner, liberty)}, functional mode, library
fse_tile_{flow_name}. Written by write_timing_model in the tile flow's view
stage (7_views_{flow_name}), in a session of its own, from {origin},
with parasitics extracted from the routed tile and the clock propagated
from the undriven clk pin. The top was built and signed off on this model.
min_clock_tree_path and max_clock_tree_path of clk give the earliest and
the latest clock arrival at the tile's registers.
No figure rests on an SRAM model or an abstract: the tile holds neither.""", "/*"))

    copy(source / "6_final.v", out / "fse_tile.v", comment(f"""
fse_tile netlist from {origin}. Tap and filler cells are left out.""", "//"))
    for corner in ("SS", "FF"):
        shutil.copyfile(source / "6_final.spef", out / f"fse_tile_{corner}.spef")

    references = {}
    for mode in ("func", "shift"):
        raw = (args.work / f"fse_tile_{mode}.sdc.raw").read_text()
        references[mode] = reference_pins(raw)
        copy(args.work / f"fse_tile_{mode}.sdc.raw", out / f"fse_tile_{mode}.sdc", comment(f"""
fse_tile constraints, {'functional mode' if mode == 'func' else 'scan shift'}, written by write_sdc
from constraints/fse_tile.sdc on {origin} at SS.
Port budgets count from the clock arrival at
{' and '.join(pin for _, pin in references[mode])},
the register nearest the mean clock arrival at the tile's registers at SS.""", "#"))

    readme = f"""fse_tile hand-off views

Built by make views from {source}/6_final.odb (run {args.tile_run}),
with the project at commit {stamp}.

file                  view                                   source
fse_tile.gds          layout                                 the tile flow's GDS
fse_tile.lef          abstract, M1 to M5 obstructed          the tile flow's view stage
fse_tile_SS.lib       timing model, SS, functional mode      the tile flow's view stage, one session
fse_tile_TT.lib       timing model, TT, functional mode      the tile flow's view stage, one session
fse_tile_FF.lib       timing model, FF, functional mode      the tile flow's view stage, one session
fse_tile.v            netlist without taps and fillers       the final database
fse_tile_SS.spef      parasitics, slow corner                the final database's extraction
fse_tile_FF.spef      parasitics, fast corner                the same extraction
fse_tile_func.sdc     constraints, functional mode           write_sdc from constraints/fse_tile.sdc
fse_tile_shift.sdc    constraints, scan shift                write_sdc from constraints/fse_tile.sdc

ASAP7 has one set of extraction rules, so both SPEF files hold the same
extraction. The timing models are the ones that the top was built and
signed off on. The constraints are written from the routed tile, so the
port budgets' reference register is named in them: {', '.join(f'{clock} at {pin}' for clock, pin in references['func'])}.

Estimates: none. The tile holds no SRAM and no other block.
"""
    (out / "README").write_text(readme)


# TOP
def top(args, source, out, stamp):
    out.mkdir(parents=True, exist_ok=True)
    origin = f"{source}/6_final.odb (run {args.top_run})"
    facts = {corner: read_facts(args.work / f"fse_top_{corner}.facts") for corner in CORNERS}
    abstract = json.loads((args.work / "fse_top_abstract.json").read_text())
    macro_ports = facts["SS"]["macro_ports"]
    tile_ports = [port for port, masters in macro_ports.items() if "fse_tile" in masters]
    sram_ports = [port for port, masters in macro_ports.items() if "fakeram7_64x256" in masters]
    other_ports = [port for port, masters in macro_ports.items()
                   if not set(masters) <= {"fse_tile", "fakeram7_64x256"}]

    # LAYOUT
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(str(source / "6_final.gds"))
    tile_cell = layout.cell("fse_tile")
    sram_cell = layout.cell("fakeram7_64x256")
    tile_shapes = sum(tile_cell.shapes(layer).size() for layer in layout.layer_indexes()) if tile_cell else 0
    if not tile_shapes or tile_cell.child_instances() == 0:
        sys.exit("package: the top's GDS holds no layout for fse_tile")
    sram_empty = sram_cell is not None and sram_cell.bbox().empty()
    shutil.copyfile(source / "6_final.gds", out / "fse_top.gds")

    # ABSTRACT
    top_pins = pin_layers((args.work / "fse_top.lef").read_text())
    copy(args.work / "fse_top.lef", out / "fse_top.lef", comment(f"""
fse_top abstract, pins and power pins from write_abstract_lef on {origin}.
{top_pins}.
Every layer that the block uses is obstructed over the die except the
{abstract['keepout_um'][2] - abstract['keepout_um'][0]:g} um keep-out on the north edge ({', '.join(f'{v:g}' for v in abstract['keepout_um'])}).
There the block holds no cell, {', '.join(abstract['open_in_keepout'])} are left open, and
{', '.join(layer for layer, count in abstract['shapes_inside'].items() if layer not in ('M9',)) or 'no layer'} are obstructed only by the block's own power straps and vias.
VDD and VSS are pins on the M9 grid.""", "#"))

    # TIMING MODELS
    tile_note = (f"Arcs of {buses(tile_ports)} pass through the tiles and rest on the tile's timing model: they are estimates."
                 if tile_ports else "No port arc passes through a tile.")
    sram_note = (f"Arcs of {buses(sram_ports)} pass through an SRAM and rest on its typical-only model: they are estimates."
                 if sram_ports else "No port arc passes through an SRAM, so no arc rests on its typical-only model.")
    for corner in CORNERS:
        corner_facts = facts[corner]
        means = corner_facts["mean"]
        spread = "\n".join(
            f"{clock}: {value['count']} port registers, mean {value['mean']:.1f} ps, earliest {value['early']:.1f} ps, "
            f"latest {value['late']:.1f} ps ({value['late_pin']})"
            for clock, value in sorted(corner_facts["ports"].items()))
        raw = (args.work / f"fse_top_{corner}.lib.raw").read_text()
        tile_lib = dict(item.split("=", 1) for item in args.tile_lib)[corner]
        header = comment(f"""
fse_top timing model at {conditions(corner, raw)}, functional mode. Written by
write_timing_model in a session of its own from {origin},
with its extracted parasitics, the tile's model {tile_lib}
and the SRAM's typical model, and the clocks propagated from undriven
clock pins.
min_clock_tree_path and max_clock_tree_path of each clock give the mean
clock arrival at the block's registers, which the port budgets count from:
{', '.join(f'{clock} {value:.1f} ps' for clock, value in sorted(means.items()))}.
A chip tree that balances on them clocks its own port registers with
that mean. The block's port registers lie around it as follows:
{spread}
{tile_note}
{sram_note}""", "/*")
        model = set_insertion_delay(raw, means)
        model, checks = move_check_arcs(model, corner_facts["check_shift"])
        largest = max(shift for checks_of in corner_facts["check_shift"].values()
                      for edges in checks_of.values() for shift in edges.values())
        header = header[:-3] + comment(f"""
The {checks} setup and hold tables carry the derates that flat timing puts
on the block's path behind each input (up to {largest:.1f} ps), which a chip
does not put on a model's check arcs.""", "/*")[3:]
        if corner == "FF":
            model, moved = move_output_arcs(model, corner_facts["early_shift"])
            largest = min(shift for edges in corner_facts["early_shift"].values() for shift in edges.values())
            header = header[:-3] + comment(f"""
The {moved} clock-to-output tables give the earliest arrival at each output,
as hold at the chip needs, moved by up to {-largest:.1f} ps from the latest.
The SS and TT models keep the latest.""", "/*")[3:]
        (out / f"fse_top_{corner}.lib").write_text(header + model)

    # NETLIST AND PARASITICS
    copy(source / "6_final.v", out / "fse_top.v", comment(f"""
fse_top netlist from {origin}. Tap and filler cells are left out.
fse_tile and fakeram7_64x256 are instances of blocks defined elsewhere.""", "//"))
    for corner in ("SS", "FF"):
        shutil.copyfile(source / "6_final.spef", out / f"fse_top_{corner}.spef")

    # CONSTRAINTS
    references = {}
    for mode in ("func", "shift"):
        raw = (args.work / f"fse_top_{mode}.sdc.raw").read_text()
        references[mode] = reference_pins(raw)
        copy(args.work / f"fse_top_{mode}.sdc.raw", out / f"fse_top_{mode}.sdc", comment(f"""
fse_top constraints, {'functional mode' if mode == 'func' else 'scan shift'}, written by write_sdc
from constraints/fse_top.sdc on {origin} at SS.
Port budgets count from the clock arrival at the register nearest the
mean clock arrival at SS: {'; '.join(f'{clock} at {pin}' for clock, pin in references[mode])}.""", "#"))

    # README
    rows = []
    for corner in CORNERS:
        corner_facts = facts[corner]
        cells = []
        for clock in ("clk", "hclk"):
            ports = corner_facts["ports"].get(clock)
            cells.append(f"{corner_facts['mean'][clock]:7.1f}")
            cells.append(f"{ports['mean']:7.1f} {ports['early']:7.1f} {ports['late']:7.1f}" if ports else "      -")
        rows.append(f"{corner:6s}  {cells[0]}   {cells[1]}     {cells[2]}   {cells[3]}")
    keepout = abstract["keepout_um"]
    readme = f"""fse_top hand-off views

Built by make views from {source}/6_final.odb (run {args.top_run}),
with the project at commit {stamp}, and timed on the tile models
{', '.join(args.tile_lib)}.

file                  view                                   source
fse_top.gds           layout with the tiles' cells           the top flow's merged GDS
fse_top.lef           abstract                               write_abstract_lef, obstructions redrawn
fse_top_SS.lib        timing model, SS, functional mode      write_timing_model, one session
fse_top_TT.lib        timing model, TT, functional mode      write_timing_model, one session
fse_top_FF.lib        timing model, FF, functional mode      write_timing_model, one session
fse_top.v             netlist without taps and fillers       the final database
fse_top_SS.spef       parasitics, slow corner                the final database's extraction
fse_top_FF.spef       parasitics, fast corner                the same extraction
fse_top_func.sdc      constraints, functional mode           write_sdc from constraints/fse_top.sdc
fse_top_shift.sdc     constraints, scan shift                write_sdc from constraints/fse_top.sdc

Clock insertion delay, in ps from the clock pin, with the clock pins
undriven. The mean is taken over the block's registers, as the port
budgets are; the port registers are those that take an input port's data
or drive an output port. Sign-off drives the clock ports with
BUFx4_ASAP7_75t_L, so its figures are later by that buffer's delay.

corner  clk mean  port registers mean, earliest, latest  hclk mean  port registers
{chr(10).join(rows)}

Worst slack in the sessions that wrote the timing models, with the clock
pins undriven: {'; '.join(f"{corner} setup {facts[corner]['setup_ps']:.1f} ps, hold {facts[corner]['hold_ps']:.1f} ps" for corner in CORNERS)}.

Estimates
- {tile_note}
- {sram_note} The SRAM's timing enters the block's own paths through its
  typical model, which the constraints derate by 10% either way.
- The SRAM has no layout in the kit. fakeram7_64x256 is {'an empty cell' if sram_empty else 'a cell'} in
  the GDS and a black box in the netlist, and its LEF comes from the kit.
- The SPEF files hold the top's own nets. Each tile's nets are in the
  tile's SPEF.

Keep-out
The {keepout[2] - keepout[0]:g} um square at ({keepout[0]:g}, {keepout[1]:g}) to ({keepout[2]:g}, {keepout[3]:g}) holds {abstract['cells_inside']} cells of the
block and no shape on {', '.join(abstract['keepout_layers'])}, and the abstract leaves it open on
{', '.join(abstract['open_in_keepout'])}. The block's own shapes inside it: {', '.join(f'{layer} {count}' for layer, count in abstract['shapes_inside'].items()) or 'none'}
(power straps, vias and, on M9, the supply pins), which the abstract
obstructs one by one.

The GDS holds fse_tile with {tile_shapes} shapes of its own and its cells.
"""
    (out / "README").write_text(readme)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-from", type=Path, required=True)
    parser.add_argument("--top-from", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--tile-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--tile-lib", nargs=3, required=True, help="SS=FILE TT=FILE FF=FILE, the tile models of the top")
    args = parser.parse_args()

    stamp = commit()
    tile(args, args.tile_from, args.out / "fse_tile", stamp)
    top(args, args.top_from, args.out / "fse_top", stamp)


if __name__ == "__main__":
    main()

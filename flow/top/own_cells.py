#!/usr/bin/env python3
"""Counts the top's own cells and flops in a netlist, apart from the tiles and SRAMs."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\(.*?\)\s*)?(\\\S+|\w+)\s*\(", re.M | re.S)
MACROS = ("fse_tile", "fakeram7_64x256")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--planned", type=int, default=32000, help="planned cells of the top's own logic")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    masters = Counter(master for master, _ in INSTANCE.findall(text) if master not in ("module",))
    macros = {name: masters.pop(name, 0) for name in MACROS}
    cells = {master: count for master, count in masters.items()
             if "_ASAP7_75t_" in master and not PHYSICAL.match(master)}
    if not cells:
        sys.exit(f"own_cells: no ASAP7 cell in {args.netlist}")
    total = sum(cells.values())
    flops = sum(count for master, count in cells.items() if FLOP.match(master))
    buffers = sum(count for master, count in cells.items() if BUFFER.match(master))
    gates = sum(count for master, count in cells.items() if master.startswith("ICG"))
    print(f"own_cells: {args.netlist}: {total} cells ({total / args.planned:.0%} of the planned {args.planned}), "
          f"{flops} flops, {gates} clock gates, {buffers} buffers; "
          f"{macros['fse_tile']} tiles, {macros['fakeram7_64x256']} SRAMs")


if __name__ == "__main__":
    main()

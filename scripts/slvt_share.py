#!/usr/bin/env python3
"""SLVT share of a netlist's standard cells, against the 25% limit of each level."""
import argparse
import re
import sys
from pathlib import Path

FLAVOR = re.compile(r"^\s*(\w+_ASAP7_75t_(SL|L|R|SRAM))\s+\\?[\w\[\]\.\$/]+\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)", re.I)


def share(path):
    text = Path(path).read_text()
    counts = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    for cell, flavor in FLAVOR.findall(text):
        if not PHYSICAL.match(cell):
            counts[flavor] += 1
    total = sum(counts.values())
    if total == 0:
        raise SystemExit(f"slvt_share: no ASAP7 standard cell found in {path}")
    return counts, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    failed = False
    for path in args.netlist:
        counts, total = share(path)
        percent = 100.0 * counts["SL"] / total
        verdict = "pass" if percent <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}: {path}: {counts['SL']} SLVT of {total} cells, {percent:.1f}% (limit {args.limit:.0f}%); "
              f"LVT {counts['L']}, RVT {counts['R']}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

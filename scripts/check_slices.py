#!/usr/bin/env python3
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOLERANCE_UM = 1.0


# SLICE PATTERNS
# TILE_SLICES in flow/tile.mk lists one bus per brace group: a Tcl glob of
# its registers, then for a bus beside its pins the port and its first bit.
def slice_patterns(makefile):
    text = Path(makefile).read_text().replace("\\\n", " ")
    match = re.search(r"^TILE_SLICES\s*\??=\s*(.*)$", text, re.MULTILINE)
    if not match:
        raise SystemExit(f"FAIL: no TILE_SLICES in {makefile}")
    groups = re.findall(r"\{([^}]*)\}", match.group(1))
    if not groups:
        raise SystemExit(f"FAIL: TILE_SLICES in {makefile} names no bus")
    return [group.split()[0] for group in groups]


def glob_regex(pattern):
    parts = []
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == "\\" and index + 1 < len(pattern):
            parts.append(re.escape(pattern[index + 1]))
            index += 2
            continue
        parts.append(".*" if char == "*" else "." if char == "?" else re.escape(char))
        index += 1
    return re.compile("^" + "".join(parts) + "$")


# DATABASE
def read_registers(odb_path, damage):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    registers = []
    for inst in block.getInsts():
        if not inst.getMaster().isSequential():
            continue
        x_prop = odb.dbIntProperty.find(inst, "fse_slice_x")
        y_prop = odb.dbIntProperty.find(inst, "fse_slice_y")
        x, y = inst.getLocation()
        registers.append({
            "name": inst.getName().replace("\\", ""),
            "x": x / dbu,
            "y": y / dbu,
            "site": (x_prop.getValue() / dbu, y_prop.getValue() / dbu) if x_prop and y_prop else None,
        })
    if damage:
        # Self-test: one slice register 1.2 um off its site, as a repair step could leave it.
        victim = next(reg for reg in registers if reg["site"] is not None)
        victim["x"] += 1.2
        print(f"self-test: moved {victim['name']} by 1.2 um")
        os.environ["FSE_SLICES_VICTIM"] = victim["name"]
    return registers


def bit_of(name):
    match = re.search(r"\[(\d+)\][^\[]*$", name)
    return int(match.group(1)) if match else None


# CHECK
def check(registers, patterns):
    failures = []
    total = 0
    for pattern in patterns:
        regex = glob_regex(pattern)
        bus = [reg for reg in registers if regex.match(reg["name"])]
        if not bus:
            failures.append(f"{pattern} matches no register")
            continue
        worst = 0.0
        for reg in bus:
            if reg["site"] is None:
                failures.append(f"{reg['name']} has no recorded slice site")
                continue
            distance = math.hypot(reg["x"] - reg["site"][0], reg["y"] - reg["site"][1])
            worst = max(worst, distance)
            if distance > TOLERANCE_UM:
                failures.append(f"{reg['name']} is {distance:.3f} um from its site "
                                f"({reg['site'][0]:.3f}, {reg['site'][1]:.3f})")

        # Sites run south to north in port bit order. Beside the pins two
        # neighbouring bits can share a row.
        sited = sorted((bit_of(reg["name"]), reg["site"][1], reg["name"]) for reg in bus if reg["site"])
        for (bit, y, name), (next_bit, next_y, next_name) in zip(sited, sited[1:]):
            if bit is None or next_bit is None or next_y < y:
                failures.append(f"{next_name} does not stand north of {name}")
                break
        total += len(bus)
        print(f"slices: {pattern}: {len(bus)} registers, worst {worst:.3f} um from site")
    print(f"slices: {total} registers in {len(patterns)} buses")
    return failures


def run(odb_path, damage):
    registers = read_registers(odb_path, damage)
    failures = check(registers, slice_patterns(ROOT / "flow/tile.mk"))
    for text in failures[:20]:
        print(f"FAIL: {text}")
    if len(failures) > 20:
        print(f"FAIL: and {len(failures) - 20} more")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=str(ROOT / "build/tile/6_final.odb"))
    parser.add_argument("--self-test", action="store_true", help="move one slice register and expect a failure")
    args = parser.parse_args()
    if not Path(args.odb).is_file():
        raise SystemExit(f"FAIL: {args.odb} is missing")

    # Only openroad's Python reads an .odb, so the script starts itself there.
    try:
        import odb  # noqa: F401
    except ImportError:
        openroad = shutil.which("openroad")
        if openroad is None:
            raise SystemExit("FAIL: openroad is not installed")
        env = dict(os.environ, FSE_SLICES_ODB=args.odb, FSE_SLICES_DAMAGE="1" if args.self_test else "")
        result = subprocess.run([openroad, "-python", "-exit", "-no_splash", __file__], env=env, timeout=900)
        sys.exit(result.returncode)
    finish(args.odb, args.self_test)


def finish(odb_path, self_test):
    failures = run(odb_path, self_test)
    if self_test:
        found = any(text.startswith(os.environ.get("FSE_SLICES_VICTIM", "?") + " ") for text in failures)
        print(f"check_slices: self-test {'pass, the damage was found' if found else 'FAIL, the damage was missed'}")
        sys.exit(0 if found else 1)
    print(f"check_slices: {'FAIL, ' + str(len(failures)) + ' failed' if failures else 'pass'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    if os.environ.get("FSE_SLICES_ODB"):
        finish(os.environ["FSE_SLICES_ODB"], bool(os.environ.get("FSE_SLICES_DAMAGE")))
    else:
        main()

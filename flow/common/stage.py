#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path


def digest(inputs, command):
    sha = hashlib.sha256()
    for name in sorted(set(inputs)):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stage: input {name} is missing")
        sha.update(name.encode() + b"\0")
        sha.update(hashlib.sha256(path.read_bytes()).digest())
    sha.update("\0".join(command).encode())
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--stamps", required=True, help="folder of the stage stamps")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="+", required=True)
    if "--" not in sys.argv:
        sys.exit("stage: no command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        sys.exit("stage: no command")

    stamps = Path(args.stamps)
    stamps.mkdir(parents=True, exist_ok=True)
    stamp = stamps / f"{args.name}.sha256"
    key = digest(args.inputs, command)
    outputs_present = all(Path(out).is_file() for out in args.outputs)
    if outputs_present and stamp.is_file() and stamp.read_text().strip() == key:
        print(f"stage {args.name}: inputs unchanged, kept {' '.join(args.outputs)}")
        return

    # A failed or interrupted run must never look current.
    stamp.unlink(missing_ok=True)
    start = time.monotonic()
    print(f"stage {args.name}: running", flush=True)
    result = subprocess.run(command, env=os.environ)
    minutes = (time.monotonic() - start) / 60
    if result.returncode != 0:
        sys.exit(f"stage {args.name}: failed with exit code {result.returncode} after {minutes:.1f} min")
    missing = [out for out in args.outputs if not Path(out).is_file()]
    if missing:
        sys.exit(f"stage {args.name}: finished without {' '.join(missing)}")
    stamp.write_text(key + "\n")
    print(f"stage {args.name}: done in {minutes:.1f} min")


if __name__ == "__main__":
    main()

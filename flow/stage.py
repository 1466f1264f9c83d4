#!/usr/bin/env python3
# ============================================================================
# stage.py : run a flow stage only when its inputs changed
# ============================================================================

import argparse
import hashlib
import os
import subprocess
import sys


def digest(inputs, settings, command):
    total = hashlib.sha256()
    for path in inputs:
        total.update(path.encode() + b"\0")
        if not os.path.isfile(path):
            sys.exit(f"stage: input {path} is missing")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
        total.update(b"\0")
    for item in settings:
        total.update(item.encode() + b"\0")
    total.update(" ".join(command).encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command

    wanted = digest(options.inputs, options.settings, command)
    present = all(os.path.isfile(path) for path in options.outputs)
    if present and os.path.isfile(options.stamp):
        with open(options.stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"stage {options.name}: inputs unchanged, kept")
                return 0

    # Stale stamp first, so that a stage cut short is run again
    if os.path.exists(options.stamp):
        os.remove(options.stamp)
    print(f"stage {options.name}: running", flush=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage {options.name}: failed with exit code {result.returncode}")
        return result.returncode
    missing = [path for path in options.outputs if not os.path.isfile(path)]
    if missing:
        print(f"stage {options.name}: no output {' '.join(missing)}")
        return 1
    os.makedirs(os.path.dirname(options.stamp) or ".", exist_ok=True)
    with open(options.stamp, "w") as handle:
        handle.write(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of the placed cells of both levels
# ============================================================================

import argparse
import hashlib
import re
import subprocess
import sys

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# Taps, fill and decap have no logic and come in every threshold voltage,
# so they are counted apart and left out of the share.
PHYSICAL = {"TAPCELL": "taps", "FILLER": "fill", "DECAP": "decap"}


class CheckError(Exception):
    pass


def components(path):
    """Yield (name, master, placed) for every component of a DEF."""
    declared = None
    found = 0
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise CheckError(f"{path}:{number}: component without its closing ';'")
                if found != declared:
                    raise CheckError(f"{path}: {found} components where {declared} are declared")
                return
            statement.extend(words)
            if not statement or statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 4:
                raise CheckError(f"{path}:{number}: unparsed line: {' '.join(statement)}")
            placed = any(word in ("PLACED", "FIXED", "COVER") for word in statement[3:])
            yield statement[1], statement[2], placed
            found += 1
            statement = []
    raise CheckError(f"{path}: no complete COMPONENTS section")


def count(path, tile, macros):
    """Cells of one DEF by threshold voltage and physical kind, and its tiles."""
    tally = {name: 0 for name in list(VT_NAMES.values()) + list(PHYSICAL.values())}
    tiles = 0
    for name, master, placed in components(path):
        if not placed:
            raise CheckError(f"{path}: {name} ({master}) is not placed")
        if master == tile:
            tiles += 1
            continue
        if master in macros:
            continue
        suffix = VT_SUFFIX.search(master)
        if not suffix:
            raise CheckError(f"{path}: {name} has the unknown master {master}")
        kind = next((label for prefix, label in PHYSICAL.items() if master.startswith(prefix)), None)
        tally[kind or VT_NAMES[suffix.group(1)]] += 1
    return tally, tiles


def describe(path):
    with open(path, "rb") as handle:
        digest = hashlib.sha256()
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return f"{digest.hexdigest()[:12]} {path}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile", default="aru_tile")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, percent")
    options = parser.parse_args()

    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        print(f"  commit {commit}")
        for path in (options.top_def, options.tile_def):
            print(f"  {describe(path)}")
        top, copies = count(options.top_def, options.tile, set(options.macro))
        tile, nested = count(options.tile_def, options.tile, set(options.macro))
    except (CheckError, OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL slvt_share: {error}")
        return 1
    if copies == 0 or nested:
        print(f"FAIL slvt_share: the top holds {copies} tiles and the tile {nested}")
        return 1

    # Both levels together
    total = {kind: top[kind] + copies * tile[kind] for kind in top}
    cells = sum(total[name] for name in VT_NAMES.values())
    share = 100.0 * total["SLVT"] / cells if cells else 0.0
    verdict = "PASS" if cells and share <= options.limit else "FAIL"
    print(f"{verdict} slvt_share: {share:.1f}% SLVT (limit {options.limit:g}%), "
          f"{total['SLVT']} of {cells} cells of the top and {copies} tiles")

    print(f"  {'level':<10} {'copies':>6} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'share':>7}"
          f" {'taps':>7} {'fill':>7} {'decap':>7}")
    for label, tally, number in (("aru_top", top, 1), ("aru_tile", tile, copies), ("all", total, "")):
        level_cells = sum(tally[name] for name in VT_NAMES.values())
        level_share = 100.0 * tally["SLVT"] / level_cells if level_cells else 0.0
        print(f"  {label:<10} {number:>6} {level_cells:>8} {tally['SLVT']:>8} {tally['LVT']:>8}"
              f" {tally['RVT']:>8} {level_share:>6.1f}% {tally['taps']:>7} {tally['fill']:>7}"
              f" {tally['decap']:>7}")
    print("  taps, fill and decap are left out of the share")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

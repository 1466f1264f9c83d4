#!/usr/bin/env python3
# ============================================================================
# bump_sources.py : supply feed points under the top's bump pads
# ============================================================================
"""Print the sign-off feed points of VDD and VSS as TOML lines.

The bumps stand on a square grid of the given pitch, centred on the die,
with VDD and VSS alternating in both directions (VDD where the column and
row numbers add up to an even number). Each bump feeds its own rail's M9
strap under its pad, at three points along the pad and, on a strap of 4 um
or more, at three across it.
"""

import argparse
import re
import sys


def die_and_straps(path, layer):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for net in ("VDD", "VSS"):
        start = special.index(f"- {net} ")
        body = special[start:special.index(";", start)]
        found = set()
        pattern = rf"{layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)"
        for match in re.finditer(pattern, body):
            found.add((int(match.group(2)) / units, int(match.group(1)) / units))
        straps[net] = sorted(found)
    return die, straps


def feed_points(def_file, pitch, pad, layer):
    """The bumps as (net, x, y) and each net's feed points as (x, y)."""
    die, straps = die_and_straps(def_file, layer)
    width = die[2] - die[0]
    height = die[3] - die[1]
    columns = int(width // pitch)
    rows = int(height // pitch)
    first_x = die[0] + (width - (columns - 1) * pitch) / 2
    first_y = die[1] + (height - (rows - 1) * pitch) / 2
    reach = pad / 2

    bumps = []
    points = {"VDD": [], "VSS": []}
    for column in range(columns):
        x = first_x + column * pitch
        for row in range(rows):
            y = first_y + row * pitch
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            bumps.append((net, x, y))
            under = [(centre, width) for centre, width in straps[net]
                     if abs(centre - x) + width / 2 <= reach]
            if not under:
                sys.exit(f"bump_sources: no {layer} strap of {net} under the bump at ({x:.1f}, {y:.1f})")
            for centre, width in under:
                across = (0.0,) if width < 4.0 else (-width / 2 + 1.0, 0.0, width / 2 - 1.0)
                for step in across:
                    for offset in (-reach + 2.0, 0.0, reach - 2.0):
                        points[net].append((centre + step, y + offset))
    return die, bumps, points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=20.0)
    parser.add_argument("--layer", default="M9")
    options = parser.parse_args()

    _, _, points = feed_points(options.def_file, options.pitch, options.pad, options.layer)
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["{options.layer}", {x:.3f}, {y:.3f}]' for x, y in points[net])
        print(f"sources.{net} = [{entries}]")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# eco_layers.py : nets and layers that an ECO changed
# ============================================================================
"""Compare the wiring of two DEFs of one design: each changed net with its
length and layers, and the layers whose shapes changed at all. Fails if a
net outside the ECO's list changed."""

import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def sections(path):
    """Yield (section, net name, statement) for NETS and SPECIALNETS."""
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                section = line.split()[0]
                continue
            if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                match = re.match(r"-\s+(\S+)", text)
                if match:
                    yield section, match.group(1).replace("\\", ""), text


def wiring(text):
    """Shapes of one statement as (layer, item) and its length by layer."""
    shapes = set()
    length = defaultdict(float)
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", text)[1:]:
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        rest = " ".join(tokens[1:])
        rest = re.split(r"\s\+\s", rest)[0]
        x = y = None
        points = []
        for match in POINT.finditer(rest):
            px = x if match.group(1) == "*" else int(match.group(1))
            py = y if match.group(2) == "*" else int(match.group(2))
            points.append((px, py))
            x, y = px, py
        for first, second in zip(points, points[1:]):
            length[layer] += abs(second[0] - first[0]) + abs(second[1] - first[1])
        shapes.add((layer, rest))
        via = re.search(r"\bVIA(\d)(\d)\b", rest)
        if via:
            for cut in (f"M{via.group(1)}", f"V{via.group(1)}", f"M{via.group(2)}"):
                shapes.add((cut, rest))
    return shapes, length


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--nets", required=True, help="the ECO's changed nets, one a line")
    parser.add_argument("--units", type=float, default=1000.0, help="DEF units a micron")
    parser.add_argument("--report", required=True)
    args = parser.parse_args(argv)

    with open(args.nets) as handle:
        planned = [line.strip() for line in handle if line.strip() and not line.startswith("#")]

    before = {name: (section, text) for section, name, text in sections(args.before)}
    after = {name: (section, text) for section, name, text in sections(args.after)}

    changed = []
    layers = defaultdict(lambda: [0, 0])
    for name in sorted(set(before) | set(after)):
        old = before.get(name, (None, ""))
        new = after.get(name, (None, ""))
        if old == new:
            continue
        old_shapes, _ = wiring(old[1])
        new_shapes, new_length = wiring(new[1])
        for layer, _ in old_shapes - new_shapes:
            layers[layer][0] += 1
        for layer, _ in new_shapes - old_shapes:
            layers[layer][1] += 1
        changed.append((name, new_length, old[1] == "", old[0] != new[0] and old[0] is not None))

    lines = [f"wiring of {args.after} against {args.before}", ""]
    lines.append(f"{'net':28} {'um':>7}  layers")
    for name, length, new_net, moved in changed:
        used = " ".join(f"{layer} {value / args.units:.2f}" for layer, value in sorted(length.items()) if value)
        total = sum(length.values()) / args.units
        lines.append(f"{name:28} {total:7.2f}  {used}{'  (new net)' if new_net else ''}")
    lines.append("")
    lines.append(f"{'layer':6} {'removed':>8} {'added':>8}  shapes (paths and vias)")
    for layer in sorted(layers, key=lambda item: (int(re.sub(r'\D', '', item) or 0), item)):
        removed, added = layers[layer]
        lines.append(f"{layer:6} {removed:8d} {added:8d}")
    untouched = [f"M{level}" for level in range(1, 10) if f"M{level}" not in layers]
    lines.append(f"metal layers without a changed shape: {' '.join(untouched) or 'none'}")

    names = [name for name, _, _, _ in changed]
    unplanned = [name for name in names if name not in planned]
    unchanged = [name for name in planned if name not in names]
    status = 0
    if unplanned:
        lines.append(f"FAIL eco_layers: nets outside the ECO changed: {', '.join(unplanned[:10])}")
        status = 1
    if unchanged:
        lines.append(f"FAIL eco_layers: planned nets kept their wiring: {', '.join(unchanged)}")
        status = 1
    if not status:
        lines.append(f"PASS eco_layers: {len(names)} nets changed, exactly the ECO's")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())

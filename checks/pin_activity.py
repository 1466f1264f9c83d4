#!/usr/bin/env python3
# ============================================================================
# pin_activity.py : net activity of a window as pin activity
# ============================================================================

import argparse
import re
import sys

from netlist import NetlistError, read_netlist

FIELDS = ("T0", "T1", "TX", "TC")


# ----------------------------------------------------------------------------
# SAIF
# ----------------------------------------------------------------------------
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    # The power tool reads bracket, dot and dollar as they are in a name.
    return re.sub(r"([()/\\\s])", r"\\\1", name)


def read_saif(path):
    """Net activity of every instance, keyed by the instance path."""
    with open(path) as handle:
        text = handle.read()
    items = re.findall(r'\(|\)|"[^"]*"|(?:\\.|[^\s()])+', text)
    position = 0

    def parse():
        nonlocal position
        if items[position] != "(":
            raise ValueError(f"{path}: expected '(' at item {position}")
        position += 1
        node = []
        while items[position] != ")":
            if items[position] == "(":
                node.append(parse())
            else:
                node.append(items[position])
                position += 1
        position += 1
        return node

    tree = parse()
    if not tree or tree[0] != "SAIFILE":
        raise ValueError(f"{path}: not a SAIF file")
    duration = None
    scale = None
    nets = {}

    def walk(node, path_names):
        for child in node:
            if not isinstance(child, list) or not child:
                continue
            if child[0] == "INSTANCE":
                name = unescape(child[1])
                walk(child[2:], path_names + (name,))
            elif child[0] == "NET":
                table = nets.setdefault(path_names, {})
                for entry in child[1:]:
                    values = {field[0]: int(field[1]) for field in entry[1:]
                              if isinstance(field, list) and field[0] in FIELDS}
                    if set(values) != set(FIELDS):
                        raise ValueError(f"{path}: net {entry[0]} lacks one of {', '.join(FIELDS)}")
                    table[unescape(entry[0])] = tuple(values[field] for field in FIELDS)

    for child in tree[1:]:
        if isinstance(child, list) and child and child[0] == "DURATION":
            duration = int(child[1])
        elif isinstance(child, list) and child and child[0] == "TIMESCALE":
            scale = " ".join(child[1:])
    walk(tree[1:], ())
    if duration is None:
        raise ValueError(f"{path}: no DURATION")
    return duration, scale, nets


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def pin_activity(module, modules, nets, scope, counts):
    """Yields (instance path, pin, activity) for every leaf cell pin."""
    table = nets.get(scope, {})
    for name, cell, pins in module.instances:
        if cell in modules:
            inner = scope + (name,)
            if inner not in nets:
                raise NetlistError(f"no activity for the instance {'/'.join(inner)}")
            yield from pin_activity(modules[cell], modules, nets, inner, counts)
            continue
        for pin, bits in pins.items():
            if len(bits) != 1 or bits[0].startswith("1'b"):
                continue
            counts["pins"] += 1
            activity = table.get(bits[0])
            if activity is None:
                counts["missing"] += 1
                if len(counts["examples"]) < 5:
                    counts["examples"].append("/".join(scope + (name,)) + " " + pin + " on " + bits[0])
                continue
            yield scope + (name,), pin, activity


def main():
    parser = argparse.ArgumentParser(description="window net activity and write it for every cell pin")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True, help="module of the netlist that the scope holds")
    parser.add_argument("--scope", required=True, help="instance path in the activity, divided by '/'")
    parser.add_argument("--start", required=True, help="activity from the start of the window to the run's end")
    parser.add_argument("--end", help="activity from the end of the window to the run's end")
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", required=True, help="file for the number of cell pins written")
    parser.add_argument("--name", required=True, help="name of the check in its verdict")
    parser.add_argument("--missing-limit", type=float, default=0.5, help="percent of pins allowed without activity")
    options = parser.parse_args()

    try:
        modules = {}
        for path in options.netlist:
            modules.update(read_netlist(path))
        if options.top not in modules:
            raise NetlistError(f"no module {options.top}")
        duration, scale, nets = read_saif(options.start)
        if options.end:
            end_duration, end_scale, end_nets = read_saif(options.end)
            if end_scale != scale or end_duration >= duration:
                raise ValueError("the two activity files do not nest")
            for path_names, table in nets.items():
                later = end_nets.get(path_names, {})
                for net, values in table.items():
                    if net not in later:
                        raise ValueError(f"net {net} of {'/'.join(path_names)} missing from {options.end}")
                    table[net] = tuple(a - b for a, b in zip(values, later[net]))
            duration -= end_duration
        scope = tuple(options.scope.split("/"))
        if scope not in nets:
            raise NetlistError(f"no activity for the scope {options.scope}")
        counts = {"pins": 0, "missing": 0, "examples": []}
        rows = list(pin_activity(modules[options.top], modules, nets, scope, counts))
    except (NetlistError, ValueError, OSError, IndexError) as error:
        print(f"FAIL {options.name}: {error}")
        return 1

    # Nested as the netlist's hierarchy, under one instance named window
    tree = {}
    for path_names, pin, activity in rows:
        node = tree
        for name in path_names[len(scope):]:
            node = node.setdefault(name, {})
        node.setdefault(None, []).append((pin, activity))

    def write(out, node):
        pins = node.get(None)
        if pins:
            out.write("(NET\n")
            for pin, activity in pins:
                fields = " ".join(f"({field} {value})" for field, value in zip(FIELDS, activity))
                out.write(f"({escape(pin)} {fields})\n")
            out.write(")\n")
        for name, child in node.items():
            if name is not None:
                out.write(f"(INSTANCE {escape(name)}\n")
                write(out, child)
                out.write(")\n")

    with open(options.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE {scale})\n(DURATION {duration})\n(INSTANCE window\n")
        write(out, tree)
        out.write(")\n)\n")

    with open(options.count, "w") as out:
        out.write(f"{len(rows)}\n")

    share = 100.0 * counts["missing"] / max(counts["pins"], 1)
    for example in counts["examples"]:
        print(f"  no activity: {example}")
    if counts["pins"] == 0 or share > options.missing_limit:
        print(f"FAIL {options.name}: {share:.2f}% of {counts['pins']} cell pins have no activity")
        return 1
    print(f"PASS {options.name}: {len(rows)} cell pins with activity over {duration} x {scale}, "
          f"{counts['missing']} without")
    return 0


if __name__ == "__main__":
    sys.exit(main())

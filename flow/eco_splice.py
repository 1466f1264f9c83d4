#!/usr/bin/env python3
# ============================================================================
# eco_splice.py : routed ECO nets spliced into the patched DEF
# ============================================================================
"""Replace the NETS entries of the changed nets in the patched DEF by the
entries that the scratch route wrote, and keep every other line."""

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def net_entries(lines):
    """Yield (name, first, last) line ranges of the NETS section."""
    inside = False
    name = None
    first = 0
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            return
        if not inside:
            continue
        match = ENTRY.match(line)
        if name is None and match:
            name = match.group(1)
            first = number
        if name is not None and line.rstrip().endswith(";"):
            yield name, first, number
            name = None
    raise ValueError("no END NETS")


def unescape(name):
    return name.replace("\\", "")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF with the ECO's netlist, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch route")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    with open(args.nets) as handle:
        nets = [line.strip() for line in handle if line.strip() and not line.startswith("#")]

    with open(args.routed) as handle:
        routed_lines = handle.readlines()
    routed = {}
    for name, first, last in net_entries(routed_lines):
        if unescape(name) in nets:
            routed[unescape(name)] = routed_lines[first:last + 1]
    missing = [net for net in nets if net not in routed]
    if missing:
        print(f"FAIL eco_splice: the scratch route holds no entry of {', '.join(missing)}")
        return 1
    unrouted = [net for net, entry in routed.items() if not any("ROUTED" in line for line in entry)]
    if unrouted:
        print(f"FAIL eco_splice: no wiring for {', '.join(unrouted)}")
        return 1

    with open(args.patched) as handle:
        lines = handle.readlines()
    spliced = set()
    replacements = []
    for name, first, last in net_entries(lines):
        if unescape(name) in nets:
            replacements.append((first, last, routed[unescape(name)]))
            spliced.add(unescape(name))
    if spliced != set(nets):
        print(f"FAIL eco_splice: the patched DEF lacks {', '.join(sorted(set(nets) - spliced))}")
        return 1
    for first, last, entry in sorted(replacements, reverse=True):
        lines[first:last + 1] = entry

    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"eco_splice: {len(spliced)} nets spliced into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

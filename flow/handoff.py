#!/usr/bin/env python3
# ============================================================================
# handoff.py : hand-off checks, power files and manifest
# ============================================================================

import argparse
import hashlib
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "aru_top"))
import bump_sources  # noqa: E402


def fail(message):
    sys.exit(f"handoff: {message}")


# ----------------------------------------------------------------------------
# Modes of a sign-off configuration
# ----------------------------------------------------------------------------
def modes(options):
    with open(options.config, "rb") as handle:
        config = tomllib.load(handle)
    entries = config.get("mode", [])
    if not entries:
        fail(f"{options.config} names no mode")
    for entry in entries:
        if not entry.get("sdc"):
            fail(f"{options.config}: mode {entry.get('name')} names no constraints")
        print(f"{entry['name']}:{','.join(entry['sdc'])}")


# ----------------------------------------------------------------------------
# Tile cell in the top's GDS
# ----------------------------------------------------------------------------
def cell_content(layout, cell):
    shapes = {}
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = layout.get_info(layer)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        children[name] = children.get(name, 0) + instance.size()
    return shapes, children, cell.bbox().to_s()


def placements(layout, cell, wanted):
    found = 0
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        if child.name == wanted:
            found += instance.size()
        else:
            found += instance.size() * placements(layout, child, wanted)
    return found


def gds(options):
    import klayout.db

    top = klayout.db.Layout()
    top.read(options.top)
    tile = klayout.db.Layout()
    tile.read(options.tile)

    top_cells = [cell.name for cell in top.top_cells()]
    if top_cells != [options.top_cell]:
        fail(f"{options.top} has top cells {top_cells}, not {options.top_cell} alone")
    tile_cells = [cell.name for cell in tile.top_cells()]
    if tile_cells != [options.tile_cell]:
        fail(f"{options.tile} has top cells {tile_cells}, not {options.tile_cell} alone")

    merged = top.cell(options.tile_cell)
    if merged is None:
        fail(f"{options.top} holds no cell {options.tile_cell}")
    count = placements(top, top.cell(options.top_cell), options.tile_cell)
    if count != options.count:
        fail(f"{options.top} places {options.tile_cell} {count} times, not {options.count}")

    # The merged cell must carry the tile's own layout, not an empty
    # abstract of the same name.
    expected = cell_content(tile, tile.cell(options.tile_cell))
    present = cell_content(top, merged)
    for label, want, have in zip(("shapes by layer", "child cells", "bounding box"), expected, present):
        if want != have:
            fail(f"{options.tile_cell} in {options.top} differs from {options.tile} in its {label}")

    shapes = sum(expected[0].values())
    children = sum(expected[1].values())
    print(f"handoff: {options.top} places {options.tile_cell} {count} times, "
          f"each with the tile's {shapes} shapes and {children} cell instances")


# ----------------------------------------------------------------------------
# Settings that a power grid script reads
# ----------------------------------------------------------------------------
def settings(options):
    with open(options.script) as handle:
        names = sorted(set(re.findall(r"\$::env\((\w+)\)", handle.read())))
    with open(options.config) as handle:
        text = handle.read()
    lines = []
    for name in names:
        match = re.search(rf"^export\s+{name}\s*\??=\s*(.*?)\s*$", text, re.M)
        if not match:
            fail(f"{options.script} reads {name}, which {options.config} does not set")
        lines.append(f"{name} = {match.group(1)}")
    with open(options.out, "w") as handle:
        if lines:
            handle.write(f"# Settings that {os.path.basename(options.script)} reads, from {options.config}\n")
            handle.write("\n".join(lines) + "\n")
        else:
            handle.write(f"# {os.path.basename(options.script)} reads no setting of {options.config}\n")
    print(f"handoff: {len(lines)} settings of {options.script}")


# ----------------------------------------------------------------------------
# Bump feed points of the static drop
# ----------------------------------------------------------------------------
def bumps(options):
    with open(options.config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    used = set()
    for net in ("VDD", "VSS"):
        if not sources.get(net):
            fail(f"{options.config} gives no feed points for {net}")
        for layer, x, y in sources[net]:
            used.add((net, layer, round(x, 3), round(y, 3)))

    die, grid, points = bump_sources.feed_points(options.def_file, options.pitch, options.pad, options.layer)
    present = {(net, options.layer, round(x, 3), round(y, 3)) for net in points for x, y in points[net]}
    with open(options.bumps, "w") as handle:
        handle.write(f"# Bump array on the die of {os.path.basename(options.def_file)} "
                     f"({die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um): "
                     f"{options.pitch:g} um pitch, {options.pad:g} um pads, centres in um\n")
        handle.write(f"{'net':<5} {'x':>9} {'y':>9}\n")
        for net, x, y in grid:
            handle.write(f"{net:<5} {x:9.3f} {y:9.3f}\n")
    with open(options.points, "w") as handle:
        handle.write(f"# Feed points of the static drop in sign-off, from {options.config}, in um\n")
        handle.write(f"{'net':<5} {'layer':<5} {'x':>9} {'y':>9}\n")
        for net, layer, x, y in sorted(used):
            handle.write(f"{net:<5} {layer:<5} {x:9.3f} {y:9.3f}\n")

    # The points are compared with the bump rule on the present die, and
    # each with the pads of its rail.
    differ = len(used - present)
    reach = options.pad / 2
    outside = sum(1 for net, _, x, y in used
                  if not any(other == net and abs(x - bx) <= reach and abs(y - by) <= reach
                             for other, bx, by in grid))
    summary = (f"{differ} of {len(used)} differ from the bump rule on the present die, "
               f"and {outside} lie outside every pad of their rail")
    print(f"handoff: {len(grid)} bumps; feed points: {summary}")
    with open(options.summary, "w") as handle:
        handle.write(summary + "\n")
    if differ or outside:
        fail(f"the static drop of {options.config} was fed at points off the present bumps: {summary}")


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
NOTES = [
    "WC, TC and BC are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C) corners.",
    "Each SPEF serves SS, TT and FF. The kit has one set of extraction rules, and sign-off extracts "
    "the same file for all three corners.",
    "Liberty arcs count from the clock edge at the level's own clock ports, with the level's tree "
    "propagated inside the view. The latency reports give that tree.",
    "Liberty views are timed from the constraints without set_driving_cell, one corner a session, "
    "on the flow's own extraction of the routed layout.",
    "Each SDC in sdc/ is a sign-off constraint file as read on the routed layout at one corner, with "
    "the reference pins of its port budgets resolved.",
    "sdc/source holds the constraint files as committed, with the reasons of their exceptions. They "
    "take their reference pins from the sign-off command's helper script.",
    "The table SRAM (fakeram_256x64) is the kit's. Its views stay under $FLOW_HOME/platforms/asap7, "
    "and its timing view is typical only.",
]


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def manifest(options):
    rows = []
    for row in options.row:
        parts = row.split("|")
        if len(parts) != 3:
            fail(f"a manifest row needs file, target and script: {row}")
        rows.append(parts)

    listed = {path for path, _, _ in rows}
    if len(listed) != len(rows):
        fail("a file is listed twice")
    for path in sorted(listed):
        full = os.path.join(options.folder, path)
        if not os.path.isfile(full) or os.path.getsize(full) == 0:
            fail(f"{full} is missing or empty")
    present = set()
    for root, _, files in os.walk(options.folder):
        for name in files:
            present.add(os.path.relpath(os.path.join(root, name), options.folder))
    present.discard("MANIFEST")
    unlisted = sorted(present - listed)
    if unlisted:
        fail(f"{len(unlisted)} files are not in the manifest: {' '.join(unlisted[:5])}")

    widths = [max(len(row[column]) for row in rows + [["file", "target", "script"]]) for column in range(3)]
    with open(os.path.join(options.folder, "MANIFEST"), "w") as handle:
        handle.write(f"Hand-off views of {options.design}, built from commit {options.commit}\n\n")
        header = ["file", "target", "script"]
        handle.write("  ".join(word.ljust(width) for word, width in zip(header, widths)) + "  sha256\n")
        for path, target, script in sorted(rows):
            digest = sha256(os.path.join(options.folder, path))
            handle.write("  ".join(word.ljust(width) for word, width in zip((path, target, script), widths)))
            handle.write(f"  {digest}\n")
        with open(options.feed_summary) as summary:
            stale = summary.read().strip()
        handle.write("\nNotes\n\n")
        for note in NOTES + [f"Feed points of the static drop in sign-off: {stale}."]:
            handle.write(f"- {note}\n")
    print(f"handoff: MANIFEST lists {len(rows)} files")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("modes")
    command.add_argument("config")
    command.set_defaults(run=modes)

    command = commands.add_parser("gds")
    command.add_argument("--top", required=True)
    command.add_argument("--top-cell", required=True)
    command.add_argument("--tile", required=True)
    command.add_argument("--tile-cell", required=True)
    command.add_argument("--count", type=int, required=True)
    command.set_defaults(run=gds)

    command = commands.add_parser("settings")
    command.add_argument("--script", required=True)
    command.add_argument("--config", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=settings)

    command = commands.add_parser("bumps")
    command.add_argument("--config", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--pitch", type=float, default=50.0)
    command.add_argument("--pad", type=float, default=20.0)
    command.add_argument("--layer", default="M9")
    command.add_argument("--bumps", required=True)
    command.add_argument("--points", required=True)
    command.add_argument("--summary", required=True)
    command.set_defaults(run=bumps)

    command = commands.add_parser("manifest")
    command.add_argument("--folder", required=True)
    command.add_argument("--design", required=True)
    command.add_argument("--commit", required=True)
    command.add_argument("--row", action="append", default=[])
    command.add_argument("--feed-summary", required=True)
    command.set_defaults(run=manifest)

    options = parser.parse_args()
    options.run(options)


if __name__ == "__main__":
    main()

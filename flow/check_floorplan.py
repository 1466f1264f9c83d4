#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against the flow's floorplan settings
# ============================================================================

import argparse
import math
import fnmatch
import re
import sys
import tomllib

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
        for line in text.splitlines():
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        skipping = False
        output = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["PROPERTYDEFINITIONS"] or words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    skipping = words[0] != "END"
                elif skipping:
                    continue
                elif len(words) >= 2 and words[0] in ("MACRO", "SITE") and name is None:
                    name = words[1]
                    masters[name] = {"class": words[0], "size": (0.0, 0.0)}
                elif name and words[:1] == ["CLASS"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["PIN"]:
                    output = False
                elif name and words[:2] == ["DIRECTION", "OUTPUT"]:
                    output = True
                elif name and output and words[:1] == ["RECT"] and len(words) >= 5:
                    low, high = masters[name].get("outputs", (float(words[2]), float(words[4])))
                    masters[name]["outputs"] = (min(low, float(words[2])), max(high, float(words[4])))
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def sections(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not found:
        return []
    return [item.strip() for item in found.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    box = [float(value) / units for value in
           re.search(r"^DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text, re.M).groups()]

    rows = []
    for found in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\S+)",
                             text, re.M):
        site, x, y, count, step = found.groups()
        rows.append((site, float(x) / units, float(y) / units, int(count) * float(step) / units))

    components = []
    for item in sections(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", item)
        components.append({
            "name": words[1].replace("\\", ""), "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "origin": (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None,
            "orient": ORIENTATIONS.get(placed.group(4), placed.group(4)) if placed else None,
            "halo": [float(value) for value in re.search(r"\+\s+HALO\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", item).groups()]
                    if "+ HALO" in item else None})

    pins = []
    for item in sections(text, "PINS"):
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", item):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", item)
        placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", item)
        pins.append({"name": item.split()[1].replace("\\", ""),
                     "layer": layer.group(1) if layer else None,
                     "at": (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None})

    wires = set()
    for name in ("SPECIALNETS", "NETS"):
        for item in sections(text, name):
            wires.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+|Pad)", item))
    return {"die": box, "rows": rows, "components": components, "pins": pins, "wires": wires}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def level(layer):
    return int(layer[1:]) if layer and layer[0] == "M" and layer[1:].isdigit() else 99


def side_of(at, die, margin):
    x, y = at
    if abs(y - die[3]) <= margin:
        return "top"
    if abs(y - die[1]) <= margin:
        return "bottom"
    if abs(x - die[0]) <= margin:
        return "left"
    if abs(x - die[2]) <= margin:
        return "right"
    return "inside"


def pairs(setting):
    found = []
    for token in setting.split():
        key, _, values = token.partition(":")
        found.append((key, values.split(",") if values else []))
    return found


def check(layout, masters, settings, limits, faults):
    die = layout["die"]
    spans = [(x, y, x + length, y + masters[site]["size"][1]) for site, x, y, length in layout["rows"]]
    core = [min(span[0] for span in spans), min(span[1] for span in spans),
            max(span[2] for span in spans), max(span[3] for span in spans)]
    blocks = [item for item in layout["components"]
              if masters.get(item["master"], {}).get("class", "").startswith("BLOCK")]
    cells = [item for item in layout["components"]
             if masters.get(item["master"], {}).get("class", "") == "CORE"]

    # Utilization
    cell_area = sum(masters[item["master"]]["size"][0] * masters[item["master"]]["size"][1] for item in cells)
    block_area = 0.0
    for item in blocks:
        width, height = masters[item["master"]]["size"]
        if item["orient"] in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        x, y = item["origin"] or (0.0, 0.0)
        overlap_x = max(0.0, min(x + width, core[2]) - max(x, core[0]))
        overlap_y = max(0.0, min(y + height, core[3]) - max(y, core[1]))
        block_area += overlap_x * overlap_y
    free_area = (core[2] - core[0]) * (core[3] - core[1]) - block_area
    utilization = 100.0 * cell_area / free_area
    target = float(settings["FLOORPLAN_UTILIZATION"])
    growth = float(settings.get("UTILIZATION_GROWTH", "0"))
    print(f"utilization {utilization:.1f}% of {free_area:.0f} um2, start {target:.0f}%, at most {target + growth:.0f}%")
    if not target - 1.0 <= utilization <= target + growth:
        faults.append(f"utilization: {utilization:.1f}% lies outside {target - 1.0:.0f}% to {target + growth:.0f}%")

    # Keep-outs
    halo = float(settings.get("MACRO_KEEPOUT", "0"))
    for item in cells:
        x, y = item["origin"]
        width, height = masters[item["master"]]["size"]
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + width > core[2] + 1e-6 or y + height > core[3] + 1e-6:
            faults.append(f"keep-out: cell {item['name']} lies outside the core")
    for block in blocks:
        width, height = masters[block["master"]]["size"]
        if block["orient"] in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        x, y = block["origin"]
        box = (x - halo, y - halo, x + width + halo, y + height + halo)
        for item in cells:
            cell_x, cell_y = item["origin"]
            cell_width, cell_height = masters[item["master"]]["size"]
            if cell_x < box[2] and cell_x + cell_width > box[0] and cell_y < box[3] and cell_y + cell_height > box[1]:
                faults.append(f"keep-out: cell {item['name']} lies within {halo} um of {block['name']}")

    # Pins
    sides = pairs(settings["PIN_SIDES"])
    layers = dict(pairs(settings["PIN_LAYERS"]))
    corner = float(settings.get("PIN_CORNER_SPACE", "0"))
    for pin in layout["pins"]:
        if pin["at"] is None:
            faults.append(f"pin side: {pin['name']} is not placed")
            continue
        side = side_of(pin["at"], die, 0.5)
        wanted = next((values for pattern, values in sides if fnmatch.fnmatchcase(pin["name"], pattern)), [])
        if side not in wanted:
            faults.append(f"pin side: {pin['name']} lies on the {side} edge, not the {' or '.join(wanted) or 'none'}")
        elif pin["layer"] not in layers.get(side, []):
            faults.append(f"pin layer: {pin['name']} is on {pin['layer']}, the {side} edge takes {' '.join(layers.get(side, []))}")
        x, y = pin["at"]
        if min(x - die[0], die[2] - x) < corner and min(y - die[1], die[3] - y) < corner:
            faults.append(f"keep-out: pin {pin['name']} lies within {corner} um of a corner")

    # Macro orientation
    orients = pairs(settings.get("MACRO_ORIENT", ""))
    for block in blocks:
        wanted = next((values for pattern, values in orients if fnmatch.fnmatchcase(block["name"], pattern)), None)
        if block["status"] not in ("FIXED", "PLACED"):
            faults.append(f"macro orientation: {block['name']} is not placed")
        elif wanted is None:
            faults.append(f"macro orientation: {block['name']} has no orientation in MACRO_ORIENT")
        elif block["orient"] not in wanted:
            faults.append(f"macro orientation: {block['name']} is {block['orient']}, not {' or '.join(wanted)}")

    # Routing layers
    top_layer = limits["routing"]["top_layer"]
    if settings["MAX_ROUTING_LAYER"] != top_layer:
        faults.append(f"routing layer: MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, the limit is {top_layer}")
    supply_layer = limits["routing"].get("top_supply_layer", top_layer)
    for layer in sorted(layout["wires"]):
        if level(layer) > level(supply_layer):
            faults.append(f"routing layer: wires on {layer}, above {supply_layer}")
    for pin in layout["pins"]:
        if level(pin["layer"]) > level(top_layer):
            faults.append(f"routing layer: pin {pin['name']} on {pin['layer']}, above {top_layer}")

    print(f"{len(cells)} cells, {len(blocks)} macros, {len(layout['pins'])} signal pins, "
          f"wires on {' '.join(sorted(layout['wires'])) or 'no layer'}")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The stitch report lists each chain's flops in shift order. A chain that
# passes through a hardened block names the block's own chain instead.
def planned_spare_sites(layout, masters, settings, core):
    """Sites of the spare clusters, as the layout script plans them."""
    sites = []
    if "SPARE_GRID" in settings:
        columns, rows = (int(value) for value in settings["SPARE_GRID"].split())
        pitch_x = (core[2] - core[0]) / columns
        pitch_y = (core[3] - core[1]) / rows
        sites = [(core[0] + (column + 0.5) * pitch_x, core[1] + (row + 0.5) * pitch_y)
                 for row in range(rows) for column in range(columns)]
    if "SPARE_STRIP" in settings:
        strip_rows, strip_pitch = settings["SPARE_STRIP"].split()
        srams = []
        for item in layout["components"]:
            if item["master"] == settings.get("SPARE_SRAM") and item["origin"]:
                width, height = masters[item["master"]]["size"]
                x, y = item["origin"]
                low, high = masters[item["master"]].get("outputs", (0.0, height))
                if item["orient"] in ("R180", "MX"):
                    low, high = height - high, height - low
                srams.append((x, y, x + width, y + height, y + (low + high) / 2.0))
        middle = (core[1] + core[3]) / 2.0
        low = max([core[1]] + [sram[3] for sram in srams if sram[3] <= middle])
        high = min([core[3]] + [sram[1] for sram in srams if sram[3] > middle])
        columns = round((core[2] - core[0]) / float(strip_pitch))
        pitch_x = (core[2] - core[0]) / columns
        pitch_y = (high - low) / int(strip_rows)
        sites = [(core[0] + (column + 0.5) * pitch_x, low + (row + 0.5) * pitch_y)
                 for row in range(int(strip_rows)) for column in range(columns)]
        for sram in srams:
            for other in srams:
                if other[1] == sram[1] and other[0] > sram[2] and other[0] - sram[2] < sram[2] - sram[0]:
                    sites.append(((sram[2] + other[0]) / 2.0, sram[4]))
        if "SPARE_BANDS" in settings:
            sites.extend(band_sites(layout, masters, settings, core, srams, middle))
    return sites


def band_sites(layout, masters, settings, core, srams, middle):
    """Sites along the pin-access bands and in the wider stretches of the SRAM bands."""
    band_pitch, stretch_clusters = settings["SPARE_BANDS"].split()
    blocks = []
    for item in layout["components"]:
        master = masters[item["master"]]
        if master["class"].startswith("BLOCK") and item["master"] != settings.get("SPARE_SRAM") and item["origin"]:
            x, y = item["origin"]
            blocks.append((x, y, x + master["size"][0], y + master["size"][1]))
    sites = []
    for lower in (True, False):
        band = [sram for sram in srams if (sram[3] <= middle) == lower]
        band_low = min(sram[1] for sram in band)
        band_high = max(sram[3] for sram in band)
        if lower:
            access = (max([core[1]] + [block[3] for block in blocks if block[3] <= band_low]), band_low)
        else:
            access = (band_high, min([core[3]] + [block[1] for block in blocks if block[1] >= band_high]))
        columns = math.ceil((core[2] - core[0]) / float(band_pitch))
        pitch_x = (core[2] - core[0]) / columns
        sites += [(core[0] + (column + 0.5) * pitch_x, sum(access) / 2.0) for column in range(columns)]
        edges = [core[0]] + [edge for sram in sorted(band) for edge in (sram[0], sram[2])] + [core[2]]
        for start, end in zip(edges[0::2], edges[1::2]):
            if end - start <= band[0][2] - band[0][0]:
                continue
            step = (end - start) / int(stretch_clusters)
            sites += [(start + (index + 0.5) * step, (band_low + band_high) / 2.0)
                      for index in range(int(stretch_clusters))]
    return sites


def check_spares(layout, masters, settings, core, faults):
    sites = planned_spare_sites(layout, masters, settings, core)
    if not sites:
        return
    clusters = {}
    for item in layout["components"]:
        found = re.match(r"spare_(\d+)_([a-z]+)\d+$", item["name"])
        if found:
            clusters.setdefault(int(found.group(1)), []).append(item)
    if len(clusters) < len(sites):
        faults.append(f"spare site: {len(clusters)} spare clusters against {len(sites)} planned")

    # A cluster takes the free stretch of row nearest its site, which lies
    # within a cluster's length unless taps or macros crowd it.
    tolerance = float(settings.get("SPARE_TOLERANCE", "6.0"))
    worst = 0.0
    taken = {}
    for number, items in sorted(clusters.items()):
        for item in items:
            if item["status"] != "FIXED" and not item["master"].startswith(("SDF", "ICG")):
                faults.append(f"spare site: {item['name']} is {item['status'].lower()}, not fixed")
        placed = [item for item in items if item["origin"]]
        if len(placed) != len(items) or not placed:
            faults.append(f"spare site: cluster {number} has unplaced cells")
            continue
        x_low = min(item["origin"][0] for item in placed)
        x_high = max(item["origin"][0] + masters[item["master"]]["size"][0] for item in placed)
        y_low = min(item["origin"][1] for item in placed)
        y_high = max(item["origin"][1] + masters[item["master"]]["size"][1] for item in placed)
        centre = ((x_low + x_high) / 2.0, (y_low + y_high) / 2.0)
        distance, site = min((abs(centre[0] - x) + abs(centre[1] - y), (x, y)) for x, y in sites)
        worst = max(worst, distance)
        if distance > tolerance:
            faults.append(f"spare site: cluster {number} lies {distance:.1f} um from the nearest planned "
                          f"site ({site[0]:.1f}, {site[1]:.1f}), at most {tolerance:.1f}")
        elif site in taken:
            faults.append(f"spare site: clusters {taken[site]} and {number} share the site "
                          f"({site[0]:.1f}, {site[1]:.1f})")
        else:
            taken[site] = number
    print(f"{len(clusters)} spare clusters of {len(sites)} planned, at most {worst:.1f} um from their sites")


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] == "chain":
                continue
            if len(words) == 3 and words[0].isdigit() and words[1].isdigit():
                chains.setdefault(int(words[0]), []).append(words[2].replace("\\", ""))
            elif words[0].isdigit() and ("/" in words or words[2:3] == ["tile"]):
                continue
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    return chains


def check_chains(layout, chains, limit, faults):
    scan_flops = {item["name"].replace("\\", "") for item in layout["components"]
                  if item["master"].startswith("SDF")}
    seen = {}
    for chain, flops in sorted(chains.items()):
        if len(flops) > limit:
            faults.append(f"scan chain length: chain {chain} holds {len(flops)} flops, at most {limit}")
        if flops and flops[-1].rsplit(".", 1)[-1].startswith("first_stage"):
            faults.append(f"scan chain end: chain {chain} ends on the synchronizer stage {flops[-1]}")
        for flop in flops:
            if flop not in scan_flops:
                faults.append(f"scan chain membership: {flop} of chain {chain} is no scan flop of the layout")
            elif flop in seen:
                faults.append(f"scan chain membership: {flop} lies on chains {seen[flop]} and {chain}")
            else:
                seen[flop] = chain
    for flop in sorted(scan_flops - set(seen)):
        faults.append(f"scan chain membership: scan flop {flop} lies on no chain")
    counts = [len(flops) for flops in chains.values()]
    print(f"{len(chains)} chains of {min(counts, default=0)} to {max(counts, default=0)} flops, "
          f"{len(seen)} of {len(scan_flops)} scan flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--chain-limit", type=int, default=1500)
    options = parser.parse_args()

    settings = read_settings(options.settings)
    with open(options.limits, "rb") as handle:
        limits = tomllib.load(handle)
    layout = read_def(options.layout)
    masters = read_lef(options.lef)
    missing = sorted({item["master"] for item in layout["components"]} - set(masters))
    if missing:
        print(f"FAIL: no LEF for {' '.join(missing[:5])}")
        return 1

    faults = []
    check(layout, masters, settings, limits, faults)
    spans = [(x, y, x + length, y + masters[site]["size"][1]) for site, x, y, length in layout["rows"]]
    core = [min(span[0] for span in spans), min(span[1] for span in spans),
            max(span[2] for span in spans), max(span[3] for span in spans)]
    check_spares(layout, masters, settings, core, faults)
    if options.chains:
        try:
            chains = read_chains(options.chains)
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            return 1
        if not chains:
            print(f"FAIL: no chain in {options.chains}")
            return 1
        check_chains(layout, chains, options.chain_limit, faults)
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    print(f"floorplan check: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

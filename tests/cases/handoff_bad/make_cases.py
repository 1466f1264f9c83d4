#!/usr/bin/env python3
# ============================================================================
# make_cases.py : good and bad merged layouts for the hand-off check
# ============================================================================
"""Write a top of eight tiles from the tile's GDS, and three faulty copies.

good.gds     aru_top placing aru_tile eight times
few.gds      seven placements
renamed.gds  the tile's cell under another name
hollow.gds   the tile's cell without its own shapes
"""

import argparse
import os

import klayout.db


def top_of_tiles(tile_gds, count):
    layout = klayout.db.Layout()
    layout.read(tile_gds)
    tile = layout.cell("aru_tile")
    top = layout.create_cell("aru_top")
    pitch = tile.bbox().width() + 12 * int(1 / layout.dbu)
    for index in range(count):
        top.insert(klayout.db.CellInstArray(tile.cell_index(), klayout.db.Trans(index * pitch, 0)))
    return layout, tile


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    layout, _ = top_of_tiles(options.tile, 8)
    layout.write(os.path.join(options.out, "good.gds"))

    layout, _ = top_of_tiles(options.tile, 7)
    layout.write(os.path.join(options.out, "few.gds"))

    layout, tile = top_of_tiles(options.tile, 8)
    tile.name = "aru_tile_abstract"
    layout.write(os.path.join(options.out, "renamed.gds"))

    layout, tile = top_of_tiles(options.tile, 8)
    for layer in layout.layer_indexes():
        tile.shapes(layer).clear()
    layout.write(os.path.join(options.out, "hollow.gds"))


if __name__ == "__main__":
    main()

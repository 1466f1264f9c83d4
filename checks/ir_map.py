#!/usr/bin/env python3
# ============================================================================
# ir_map.py : static drop maps of each rail and level
# ============================================================================

import argparse
import csv
import glob
import gzip
import hashlib
import os
import re
import subprocess
import sys

import matplotlib
import numpy

matplotlib.use("Agg")
import matplotlib.pyplot as plot  # noqa: E402

BINS = 150
SMALLEST_BIN = 1.0
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class CheckError(Exception):
    pass


def nominal_supply(pattern):
    """nom_voltage of the Liberty file that the pattern names."""
    found = glob.glob(pattern)
    if len(found) != 1:
        raise CheckError(f"{len(found)} Liberty files match {pattern}")
    opener = gzip.open if found[0].endswith(".gz") else open
    with opener(found[0], "rt") as handle:
        for line in handle:
            match = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)\s*;", line)
            if match:
                return float(match.group(1))
    raise CheckError(f"no nom_voltage in {found[0]}")


def read_voltages(path):
    """Place (um) and voltage (V) of every pin of one rail."""
    points = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != COLUMNS:
            raise CheckError(f"{path}: header {header}, expected {COLUMNS}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != len(COLUMNS):
                    raise ValueError
                points.append((float(row[3]), float(row[4]), float(row[5]), row[0]))
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line: {','.join(row)}") from None
    if not points:
        raise CheckError(f"{path}: no pins")
    return points


def draw(points, drops, worst, title, path):
    # Pins lie in rows 0.27 um apart, so the map shows the largest drop in
    # square bins of a few rows each.
    xs = numpy.array([point[0] for point in points])
    ys = numpy.array([point[1] for point in points])
    size = max(xs.max() - xs.min(), ys.max() - ys.min(), SMALLEST_BIN * BINS) / BINS
    columns = ((xs - xs.min()) / size).astype(int)
    rows = ((ys - ys.min()) / size).astype(int)
    grid = numpy.full((rows.max() + 1, columns.max() + 1), numpy.nan)
    for row, column, drop in zip(rows, columns, drops):
        if not drop <= grid[row, column]:
            grid[row, column] = drop

    figure, axes = plot.subplots(figsize=(8, 7), dpi=120)
    extent = (xs.min(), xs.min() + size * grid.shape[1], ys.min(), ys.min() + size * grid.shape[0])
    shown = axes.imshow(grid, origin="lower", extent=extent, cmap="inferno", vmin=0.0,
                        interpolation="nearest")
    figure.colorbar(shown, ax=axes, label="static drop (mV)")
    x, y, drop, instance = worst
    axes.plot([x], [y], marker="x", markersize=14, markeredgewidth=2.5, color="cyan")
    axes.annotate(f"{drop:.2f} mV\n{instance}", (x, y), xytext=(8, 8), textcoords="offset points",
                  fontsize=8, bbox={"boxstyle": "round", "facecolor": "white", "alpha": 0.8})
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(title)
    figure.tight_layout()
    figure.savefig(path)
    plot.close(figure)


def describe(path):
    with open(path, "rb") as handle:
        digest = hashlib.sha256()
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return f"{digest.hexdigest()[:12]} {path}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FOLDER",
                        help="a level and the folder of its NET.voltage.csv files")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--liberty", required=True, help="Liberty file of the corner, for its supply")
    parser.add_argument("--limit", type=float, required=True, help="drop of all levels, percent of supply")
    parser.add_argument("--load", type=float, required=True, help="load at which the limit stands")
    parser.add_argument("--pictures", required=True)
    options = parser.parse_args()

    # The maps are at full load and drop scales with current, so the
    # limit at the higher load is scaled down to full load.
    limit = options.limit / options.load
    try:
        supply = nominal_supply(options.liberty)
        print(f"  commit {subprocess.run(['git', 'rev-parse', '--short', 'HEAD'], capture_output=True, text=True, check=True).stdout.strip()}")
    except (CheckError, OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL ir_map: {error}")
        return 1
    os.makedirs(options.pictures, exist_ok=True)

    # Worst drop of each rail at each level
    worst = {}
    failed = False
    for entry in options.level:
        level, _, folder = entry.partition("=")
        for rail in (options.power, options.ground):
            path = os.path.join(folder, f"{rail}.voltage.csv")
            try:
                points = read_voltages(path)
            except (CheckError, OSError) as error:
                print(f"FAIL ir_map_{rail}: {level}: {error}")
                failed = True
                continue
            if rail == options.power:
                drops = [1000.0 * (supply - point[2]) for point in points]
            else:
                drops = [1000.0 * point[2] for point in points]
            index = max(range(len(drops)), key=drops.__getitem__)
            pin = (points[index][0], points[index][1], drops[index], points[index][3])
            worst[level, rail] = pin
            picture = os.path.join(options.pictures, f"{level}_{rail}.png")
            title = f"{level} {rail}: static drop at full load, {supply:g} V"
            draw(points, drops, pin, title, picture)
            print(f"  {describe(path)}")
            print(f"  {level} {rail}: {pin[2]:.2f} mV ({100.0 * pin[2] / (1000.0 * supply):.2f}%) "
                  f"at {pin[3]} ({pin[0]:.1f}, {pin[1]:.1f}) um, {len(points)} pins, {picture}")

    # The drops of the levels add up along each rail.
    for rail in (options.power, options.ground):
        levels = [entry.partition("=")[0] for entry in options.level]
        if not all((level, rail) in worst for level in levels):
            continue
        total = sum(worst[level, rail][2] for level in levels)
        share = 100.0 * total / (1000.0 * supply)
        verdict = "PASS" if share <= limit else "FAIL"
        failed = failed or verdict == "FAIL"
        print(f"{verdict} ir_map_{rail}: {total:.2f} mV, {share:.2f}% of {supply:g} V over "
              f"{' and '.join(levels)} (limit {limit:.2f}% at full load, "
              f"{options.limit:g}% at {options.load:g} times)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# gate_enables.py : verdict of the tiles' clock gate enable runs
# ============================================================================

import argparse
import re
import sys

EXERCISED = [
    ("load_port_update", "load copy port gates open on their update bit"),
    ("load_port_reset", "load copy port gates open in reset"),
    ("load_port_shut", "load copy port gates shut under an open group gate"),
    ("load_group_update", "load copy group gates open on an update bit"),
    ("load_group_reset", "load copy group gates open in reset"),
    ("load_group_shut", "load copy group gates shut"),
    ("count_port_own", "count port gates open on a decision of the tile"),
    ("count_port_new", "count port gates open on a new slot"),
    ("count_port_retire", "count port gates open on a retire slot"),
    ("count_port_reset", "count port gates open in reset"),
    ("count_port_shut", "count port gates shut under an open group gate"),
    ("count_group_own", "count group gates open on a decision of the tile"),
    ("count_group_new", "count group gates open on a new slot"),
    ("count_group_retire", "count group gates open on a retire slot"),
    ("count_group_reset", "count group gates open in reset"),
    ("count_group_shut", "count group gates shut"),
]

SUMMARY = re.compile(r"^gate_monitor (\S+) (\w+=\d+(?: \w+=\d+)*)\s*$")
WRONG = re.compile(r"^CHECK FAILED at [\d.]+ ns, core cycle (\d+): clock gate (\S+) enable (\S+), expected (\S+)")


def read_run(directory, test):
    """Return the log lines and the exit code of one run, or an error."""
    try:
        with open(f"{directory}/{test}.log", errors="replace") as handle:
            lines = handle.read().splitlines()
        with open(f"{directory}/{test}.exit") as handle:
            code = int(handle.read().strip())
    except (OSError, ValueError) as error:
        return None, None, str(error)
    return lines, code, ""


def main():
    parser = argparse.ArgumentParser(description="check the gate monitor's counts of several bench runs")
    parser.add_argument("--dir", required=True, help="folder of TEST.log and TEST.exit")
    parser.add_argument("--tests", nargs="+", required=True)
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--name", default="gate_enables")
    options = parser.parse_args()
    name = options.name

    faults = []
    totals = {}
    first_wrong = {}
    compared_all = 0

    print(f"{'run':<12} {'bench':<11} {'tiles':>5} {'cycles':>8} {'gate-cycles':>12} {'mismatches':>10}")
    for test in options.tests:
        lines, code, error = read_run(options.dir, test)
        if lines is None:
            faults.append(f"run {test} left no log or exit code ({error})")
            continue

        # The bench's verdict stands above the monitor's closing lines.
        own = [line for line in lines
               if line.strip() and not line.startswith("- ") and not line.startswith("gate_monitor ")]
        verdict = own[-1].strip() if own else ""
        if code != 0:
            faults.append(f"run {test} stopped with exit code {code}")
        if verdict != "BENCH PASS" or any(line.strip() == "BENCH FAIL" for line in lines):
            faults.append(f"run {test} ends with '{verdict or 'no verdict'}'")

        counts = {}
        for line in lines:
            match = SUMMARY.match(line)
            if match:
                fields = dict((key, int(value)) for key, value in
                              (item.split("=") for item in match.group(2).split()))
                counts.setdefault(match.group(1), {}).update(fields)
                continue
            match = WRONG.match(line)
            if match:
                gate = match.group(2)
                if gate not in first_wrong:
                    first_wrong[gate] = (test, int(match.group(1)), match.group(3), match.group(4))

        cycles = sum(tile.get("cycles", 0) for tile in counts.values())
        compared = sum(tile.get("compared", 0) for tile in counts.values())
        mismatches = sum(tile.get("mismatches", 0) for tile in counts.values())
        compared_all += compared
        print(f"{test:<12} {verdict or '-':<11} {len(counts):>5} {cycles:>8} {compared:>12,} {mismatches:>10,}")

        if len(counts) != options.tiles:
            faults.append(f"run {test} reports {len(counts)} tiles, not {options.tiles}")
        for tile, fields in sorted(counts.items()):
            missing = [key for key, _ in EXERCISED if key not in fields]
            missing += [key for key in ("cycles", "compared", "mismatches") if key not in fields]
            if missing:
                faults.append(f"run {test}, {tile}: no count of {', '.join(missing)}")
            if fields.get("compared", 0) == 0:
                faults.append(f"run {test}, {tile}: no gate-cycle compared")
            if fields.get("mismatches", 0) != 0:
                faults.append(f"run {test}, {tile}: {fields['mismatches']} gate-cycles wrong")
            for key, _ in EXERCISED:
                totals.setdefault(tile, {}).setdefault(key, 0)
                totals[tile][key] += fields.get(key, 0)

    # Every expectation must have been met in every tile over the runs.
    print()
    tiles = sorted(totals)
    print(f"{'gate-cycles, all runs':<54}" + "".join(f"{tile.split('.')[-2]:>11}" for tile in tiles))
    for key, text in EXERCISED:
        print(f"{text:<54}" + "".join(f"{totals[tile][key]:>11,}" for tile in tiles))
        for tile in tiles:
            if totals[tile][key] == 0:
                faults.append(f"{tile}: no cycle of '{text}' in any run")

    for gate, (test, cycle, actual, expected) in sorted(first_wrong.items()):
        print(f"FAIL {name}: {gate} first wrong in run {test}, core cycle {cycle}, "
              f"enable {actual} where {expected} was expected")
    for fault in faults:
        print(f"FAIL {name}: {fault}")
    if faults or first_wrong:
        return 1
    print(f"PASS {name}: {compared_all:,} gate-cycles in {len(options.tests)} runs and "
          f"{len(tiles)} tiles, no mismatch, every expectation exercised in every tile")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# power_ratios.py : idle and partial power against full load
# ============================================================================

import argparse
import re
import sys

WORKLOADS = ("workload", "partial", "idle")
GROUPS = ("total", "sequential", "combinational", "clock", "leakage", "macro")


class ResultError(Exception):
    pass


def read_result(path, workload):
    with open(path) as handle:
        lines = [line for line in handle.read().splitlines() if line.strip()]
    if len(lines) != 1:
        raise ResultError(f"{path}: expected one line, found {len(lines)}")
    words = lines[0].split()
    if words[0] != workload or len(words) % 2 != 1:
        raise ResultError(f"{path}: cannot read '{lines[0][:60]}'")
    values = dict(zip(words[1::2], words[2::2]))
    missing = [key for key in GROUPS + ("annotated", "listed") if key not in values]
    if missing:
        raise ResultError(f"{path}: no {', '.join(missing)}")
    try:
        result = {key: float(values[key]) for key in GROUPS}
        annotated, listed = int(values["annotated"]), int(values["listed"])
    except ValueError as error:
        raise ResultError(f"{path}: {error}")
    if listed == 0 or annotated < listed:
        raise ResultError(f"{path}: {annotated} of {listed} cell pins took the run's activity")
    # Standard cells alone: the SRAM macros are left out of the total.
    result["total"] -= result["macro"]
    if result["total"] <= 0.0:
        raise ResultError(f"{path}: no standard-cell power")
    return result


def read_lookups(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\w+) cycles (\d+) lookups (\d+)\s*$", line)
            if not match:
                raise ResultError(f"{path}: cannot read '{line.strip()[:60]}'")
            found[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return found


def main():
    parser = argparse.ArgumentParser(description="power ratios of the three workloads")
    parser.add_argument("--level", required=True)
    parser.add_argument("--name", required=True, help="name of the check in its verdict")
    parser.add_argument("--result", nargs=2, action="append", required=True, metavar=("WORKLOAD", "FILES"),
                        help="a workload and its results, several summed when given as one word of paths")
    parser.add_argument("--lookups", required=True, help="lookup counts of the SRAM enable check")
    parser.add_argument("--idle-limit", type=float, required=True, help="percent of full load")
    parser.add_argument("--partial-limit", type=float, required=True, help="percent of full load")
    options = parser.parse_args()

    name = options.name
    try:
        files = {workload: paths.split() for workload, paths in options.result}
        if set(files) != set(WORKLOADS) or len({len(paths) for paths in files.values()}) != 1:
            raise ResultError(f"needs as many results of each of {', '.join(WORKLOADS)}")
        power = {}
        for workload in WORKLOADS:
            parts = [read_result(path, workload) for path in files[workload]]
            power[workload] = {group: sum(part[group] for part in parts) for group in GROUPS}
        copies = len(files["workload"])
        lookups = read_lookups(options.lookups)
        if not set(WORKLOADS) <= set(lookups) or lookups["workload"][1] == 0:
            raise ResultError(f"{options.lookups}: no lookup counts of every workload")
    except (ResultError, OSError) as error:
        print(f"FAIL {name}: {error}")
        return 1

    # Power in mW, summed over the instances given
    print(f"  {'workload':<10} {'total':>9} {'sequential':>11} {'combinational':>14} {'clock':>9} "
          f"{'leakage':>9} {'SRAMs':>9} {'lookups':>8}   (mW at SS, {copies} x {options.level})")
    for workload in WORKLOADS:
        values = power[workload]
        print(f"  {workload:<10} " + " ".join(f"{1000.0 * values[group]:>{width}.3f}"
                                            for group, width in zip(GROUPS, (9, 11, 14, 9, 9, 9)))
              + f" {lookups[workload][1]:>8}")

    full = power["workload"]["total"]
    idle = 100.0 * power["idle"]["total"] / full
    partial = 100.0 * power["partial"]["total"] / full

    # Power taken as a fixed share plus a share that grows with the lookups,
    # from the two runs whose load reports arrive at the same rate.
    rate = lookups["partial"][1] / lookups["workload"][1]
    fixed = (power["partial"]["total"] - rate * full) / (1.0 - rate)
    fixed_share = 100.0 * fixed / full

    print(f"  idle {idle:.1f}% of full load (limit {options.idle_limit:g}%)")
    print(f"  partial {partial:.1f}% of full load at {100.0 * rate:.1f}% of its lookups "
          f"(limit {options.partial_limit:g}%)")
    print(f"  header-independent share {fixed_share:.1f}% of full load, by a straight line through "
          f"the partial and full-load runs")

    failures = []
    if idle > options.idle_limit:
        failures.append(f"idle {idle:.1f}% > {options.idle_limit:g}%")
    if partial > options.partial_limit:
        failures.append(f"partial {partial:.1f}% > {options.partial_limit:g}%")
    if failures:
        print(f"FAIL {name}: {', '.join(failures)} of full load ({1000.0 * full:.2f} mW)")
        return 1
    print(f"PASS {name}: idle {idle:.1f}%, partial {partial:.1f}% of full load "
          f"({1000.0 * full:.2f} mW), header-independent {fixed_share:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# check_stage.py : slack and router violations of a layout stage
# ============================================================================
"""Fails on negative slack, router violations or overflow in a stage summary
unless signoff/pending lists the miss as flow_LEVEL_STAGE_FIGURE."""

import argparse
import os
import re
import sys

JUDGED = re.compile(r"^(setup_wns_ps|hold_wns_ps|wns_ps|router_violations|overflow)(_\w+)?$")


def read_summary(path):
    figures = {}
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                sys.exit(f"FAIL {path}:{number}: unparsed line: {line.rstrip()}")
            figures[fields[0]] = fields[1]
    return figures


def read_pending(path):
    keys = set()
    try:
        with open(path) as pending:
            for line in pending:
                if line.strip() and not line.startswith("#"):
                    keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("summaries", nargs="+")
    args = parser.parse_args()

    listed = read_pending(args.pending)
    misses = 0
    judged = 0
    for path in args.summaries:
        figures = read_summary(path)
        # the placement report names the design, not the stage
        stage = figures.get("stage")
        if stage is None and "design" in figures:
            stage = os.path.basename(path).split("_summary")[0]
        if stage is None:
            sys.exit(f"FAIL {path}: no stage line")
        for name, text in figures.items():
            if not JUDGED.match(name):
                continue
            try:
                value = float(text)
            except ValueError:
                sys.exit(f"FAIL {path}: {name} is not a number: {text}")
            judged += 1
            bad = value > 0 if name.startswith(("router", "overflow")) else value < 0
            key = f"flow_{args.level}_{stage}_{name}"
            if bad and key in listed:
                print(f"OPEN {key} {value} (listed in {args.pending})")
            elif bad:
                print(f"FAIL {key} {value}")
                misses += 1
            else:
                print(f"PASS {key} {value}")
    if judged == 0:
        sys.exit("FAIL no slack, violation or overflow figure was found")
    print(f"{args.level}: {judged} figures judged, {misses} unlisted misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# bench_verdict.py : verdict line of one testbench run from its log
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="turn a testbench log into a PASS or FAIL line")
    parser.add_argument("--log", required=True)
    parser.add_argument("--exit", type=int, required=True, help="exit code of the simulator")
    parser.add_argument("--name", required=True, help="name of the check in its verdict")
    parser.add_argument("--limit", default="", help="time limit of the run, for the message")
    options = parser.parse_args()

    try:
        with open(options.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL {options.name}: {error}")
        return 1

    # The simulator's own closing lines start with '- '.
    own = [line for line in lines if line.strip() and not line.startswith("- ")]
    last = own[-1].strip() if own else ""
    summary = next((line for line in reversed(lines) if re.match(r"^aru_tb: test \w+, \d+ checks", line)), "")
    failed = [line for line in lines if line.startswith("CHECK FAILED")]
    figures = [line for line in lines if line.startswith("FIGURE ")]

    for line in failed[:5]:
        print(f"  {line}")
    for line in figures:
        print(f"  {line}")
    if options.exit == 124:
        print(f"FAIL {options.name}: no result after {options.limit or 'the time limit'}, see {options.log}")
        return 1
    if options.exit != 0:
        print(f"FAIL {options.name}: the simulator stopped with exit code {options.exit}, see {options.log}")
        return 1
    if last != "BENCH PASS" or any(line.strip() == "BENCH FAIL" for line in lines):
        print(f"FAIL {options.name}: {summary.replace('aru_tb: ', '') or 'no verdict of the bench'}, "
              f"see {options.log}")
        return 1
    print(f"PASS {options.name}: {summary.replace('aru_tb: ', '')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

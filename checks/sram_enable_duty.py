#!/usr/bin/env python3
# ============================================================================
# sram_enable_duty.py : SRAM enables against each lane's lookup cycles
# ============================================================================

import argparse
import re
import sys

LANES = 16


class DumpError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_window(log_path):
    """Playback window of a bench run, in ps, from its FIGURE lines."""
    found = {}
    verdict = None
    with open(log_path) as handle:
        for line in handle:
            figure = re.match(r"^FIGURE (playback_start_ns|playback_end_ns) ([0-9.]+)\s*$", line)
            if figure:
                found[figure.group(1)] = float(figure.group(2))
            if line.strip() in ("BENCH PASS", "BENCH FAIL"):
                verdict = line.strip()
    if verdict != "BENCH PASS":
        raise DumpError(f"{log_path}: the run did not end with BENCH PASS")
    if set(found) != {"playback_start_ns", "playback_end_ns"}:
        raise DumpError(f"{log_path}: no playback window")
    return round(found["playback_start_ns"] * 1000), round(found["playback_end_ns"] * 1000)


def read_dump(path):
    """Samples before every rising edge of core_clk: (time, valid, ready, ce)."""
    codes = {}
    scope = []
    scale = None
    with open(path) as handle:
        header = []
        for line in handle:
            header.append(line)
            if "$enddefinitions" in line:
                break
        text = " ".join(header)
        unit = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", text)
        if not unit or unit.group(2) not in ("ps", "ns", "fs"):
            raise DumpError(f"{path}: no timescale in ps, ns or fs")
        scale = int(unit.group(1)) * {"fs": 0.001, "ps": 1, "ns": 1000}[unit.group(2)]
        words = text.split()
        for index, word in enumerate(words):
            if word == "$scope":
                scope.append(words[index + 2])
            elif word == "$upscope":
                scope.pop()
            elif word == "$var":
                codes[words[index + 3]] = (".".join(scope + [words[index + 4]]), int(words[index + 2]))

        signals = {}
        for code, (name, width) in codes.items():
            lane = re.search(r"g_lane\[(\d+)\]\.u_table_ram\.u_ram\.ce_in$", name)
            if name == "aru_tb.core_clk":
                signals[code] = ("clock", None)
            elif name in ("aru_tb.hdr_valid", "aru_tb.hdr_ready") and width == LANES:
                signals[code] = (name.split(".")[-1], None)
            elif lane:
                signals[code] = ("ce", int(lane.group(1)))
        kinds = {kind if lane is None else (kind, lane) for kind, lane in signals.values()}
        wanted = {"clock", "hdr_valid", "hdr_ready"} | {("ce", lane) for lane in range(LANES)}
        if kinds != wanted:
            raise DumpError(f"{path}: lacks {', '.join(str(item) for item in sorted(wanted - kinds, key=str))}")

        state = {"clock": "x", "hdr_valid": "x" * LANES, "hdr_ready": "x" * LANES}
        ce = ["x"] * LANES
        samples = []
        time = 0
        pending = []

        def apply(changes):
            rising = False
            for code, value in changes:
                kind, lane = signals[code]
                if kind == "clock":
                    rising = rising or (state["clock"] == "0" and value == "1")
                    state["clock"] = value
                elif kind == "ce":
                    ce[lane] = value
                else:
                    state[kind] = value.rjust(LANES, "0" if value[0] in "01" else value[0])[-LANES:]
            return rising

        for line in handle:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                before = (state["hdr_valid"], state["hdr_ready"], "".join(reversed(ce)))
                if apply(pending):
                    samples.append((time * scale,) + before)
                pending = []
                time = int(line[1:])
            elif line[0] in "bB":
                value, code = line[1:].split()
                if code in signals:
                    pending.append((code, value.lower()))
            elif line[0] in "01xXzZ":
                if line[1:] in signals:
                    pending.append((line[1:], line[0].lower()))
            else:
                raise DumpError(f"{path}: cannot read '{line[:40]}'")
        before = (state["hdr_valid"], state["hdr_ready"], "".join(reversed(ce)))
        if apply(pending):
            samples.append((time * scale,) + before)
    return samples


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(samples, start, end):
    """A header accepted at edge e uses its SRAM in the cycle that edge e+1 ends."""
    window = [index for index, sample in enumerate(samples) if start <= sample[0] < end]
    if not window or window[-1] + 1 >= len(samples):
        raise DumpError("the dump does not cover the playback window and one edge more")
    lanes = [{"lookups": 0, "enables": 0, "extra": 0, "missing": 0, "unknown": 0} for _ in range(LANES)]
    for index in window:
        _, valid, ready, _ = samples[index]
        _, _, _, ce = samples[index + 1]
        for lane in range(LANES):
            bit = LANES - 1 - lane
            accept_bits = valid[bit] + ready[bit]
            enable = ce[bit]
            counts = lanes[lane]
            if "x" in accept_bits or "z" in accept_bits or enable not in "01":
                counts["unknown"] += 1
                continue
            accepted = accept_bits == "11"
            counts["lookups"] += accepted
            counts["enables"] += enable == "1"
            counts["extra"] += enable == "1" and not accepted
            counts["missing"] += accepted and enable == "0"
    return len(window), lanes


def main():
    parser = argparse.ArgumentParser(description="check SRAM enables against lookups")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("WORKLOAD", "LOG", "DUMP"),
                        help="a workload, its bench log and its dump of the enables")
    parser.add_argument("--name", required=True, help="name of the check in its verdict")
    parser.add_argument("--out", required=True, help="lookup counts for the power ratios")
    options = parser.parse_args()

    problems = []
    rows = []
    try:
        for workload, log_path, dump_path in options.run:
            start, end = read_window(log_path)
            cycles, lanes = compare(read_dump(dump_path), start, end)
            rows.append((workload, cycles, lanes))
    except (DumpError, OSError, ValueError, IndexError) as error:
        print(f"FAIL {options.name}: {error}")
        return 1

    print(f"  {'workload':<10} {'cycles':>7} {'lookups':>8} {'enables':>8} {'extra':>6} {'missing':>8} "
          f"{'unknown':>8} {'duty min':>9} {'duty max':>9}")
    with open(options.out, "w") as out:
        for workload, cycles, lanes in rows:
            total = {key: sum(lane[key] for lane in lanes) for key in lanes[0]}
            duty = [100.0 * lane["enables"] / cycles for lane in lanes]
            print(f"  {workload:<10} {cycles:>7} {total['lookups']:>8} {total['enables']:>8} {total['extra']:>6} "
                  f"{total['missing']:>8} {total['unknown']:>8} {min(duty):>8.1f}% {max(duty):>8.1f}%")
            out.write(f"{workload} cycles {cycles} lookups {total['lookups']}\n")
            for lane, counts in enumerate(lanes):
                if counts["extra"] or counts["missing"] or counts["unknown"]:
                    problems.append(f"{workload} lane {lane}: {counts['extra']} enables outside lookups, "
                                    f"{counts['missing']} lookups without enable, {counts['unknown']} unknown")
            if workload == "workload" and total["lookups"] == 0:
                problems.append("the full-load run made no lookup")

    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        print(f"FAIL {options.name}: {len(problems)} SRAM and workload pairs with an enable off its lookups")
        return 1
    print(f"PASS {options.name}: every SRAM enabled exactly in its lane's lookup cycles "
          f"in {', '.join(row[0] for row in rows)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# prove.py : one eqcheck job of a netlist against the RTL
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

VERDICTS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "netlist refused",
    4: "job, library or reference refused",
    5: "checker could not run",
}

# Findings of the reference that change what a pass means
NOTABLE = ("x", "z", "undriven", "latch", "async", "full_case", "parallel_case", "init")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def remove_outputs(text, top, ports):
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"prove: the netlist holds no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # The nets stay as wires, so that whatever drives them is left as it is
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(r"\g<1>wire\g<2>%s;" % port, text, count=1)
        if count != 1:
            sys.exit(f"prove: the netlist declares no output {port}")
    return text


def notable_findings(path):
    if not os.path.isfile(path):
        return []
    found = []
    with open(path) as handle:
        for line in handle:
            words = line.split(maxsplit=1)
            if words and words[0] in NOTABLE:
                found.append(line.strip())
    return found


# ----------------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------------
def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def job_text(options, candidate, libraries, hints):
    golden = ["inputs/ref.v", "inputs/ref.v.boxes"]
    lines = [
        "input_paths:",
        f"  - {quoted(golden)}",
        f"  - {quoted([candidate, 'inputs/ref.v.boxes'])}",
        f"verilog_design1_top: {options.top}",
        f"verilog_design2_top: {options.top}",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {options.golden_x}",
        "coarse_cells: true",
        "no_guess: true",
        f"clock: {quoted(options.clock)}",
    ]
    if options.constant:
        held = ", ".join(f"{name}: {value}" for name, value in
                         (item.split("=", 1) for item in options.constant))
        lines.append(f"constants: {{{held}}}")
    if options.control_rule:
        lines.append(f"control_rule: {options.control_rule}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"threads: {options.threads}",
        f"budget_wall_s: {options.wall}",
        f"report_json: {options.job}.json",
        f"log_file: {options.job}.log",
        f"trace_vcd: {options.job}.vcd",
    ]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--job", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[])
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--control-rule", choices=["on", "off"])
    parser.add_argument("--golden-x", choices=["free", "dont_care"], default="free")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--expect", choices=["equivalent", "different"], default="equivalent")
    parser.add_argument("--eqcheck", default="eqcheck")
    options = parser.parse_args()

    # The checker refuses a path through a symbolic link and inputs in its
    # own folder, so it runs in the real folder with the inputs below it.
    work = os.path.realpath(options.work)
    inputs = os.path.join(work, "inputs")
    for name in ("ref.v", "ref.v.boxes"):
        if not os.path.isfile(os.path.join(inputs, name)):
            sys.exit(f"prove: no reference {name} in {inputs}")
    if not os.path.isfile(options.netlist):
        sys.exit(f"prove: no netlist {options.netlist}")
    libraries = [os.path.realpath(path) for path in options.liberty]
    for path in libraries:
        if not os.path.isfile(path):
            sys.exit(f"prove: no library {path}")

    # Netlist copy without the scan outputs
    with open(options.netlist, "rb") as handle:
        raw = handle.read()
    digest = hashlib.sha256(raw).hexdigest()
    candidate = f"inputs/{options.job}.v"
    with open(os.path.join(work, candidate), "w") as handle:
        handle.write(remove_outputs(raw.decode(), options.top, options.remove_port))

    hints = ["inputs/stages"] if os.path.isfile(os.path.join(inputs, "stages", "hints.lec")) else []
    job = os.path.join(work, f"{options.job}.yaml")
    with open(job, "w") as handle:
        handle.write(job_text(options, candidate, libraries, hints))
    report = os.path.join(work, f"{options.job}.json")
    if os.path.exists(report):
        os.remove(report)

    # The checker keeps its own wall budget. The margin beyond it only
    # catches a checker that hangs, which then fails like no answer.
    start = time.monotonic()
    with open(os.path.join(work, f"{options.job}.out"), "w") as output:
        try:
            code = subprocess.run([options.eqcheck, "--config", job], cwd=work,
                                  stdout=output, stderr=subprocess.STDOUT,
                                  timeout=options.wall + 600).returncode
        except subprocess.TimeoutExpired:
            output.write(f"prove: the checker ran past {options.wall + 600} s and was stopped\n")
            code = 2
        except OSError as error:
            output.write(f"prove: the checker did not start: {error}\n")
            code = 5
    seconds = time.monotonic() - start

    # Result
    claim = ""
    memory = "?"
    if os.path.isfile(report):
        with open(report) as handle:
            summary = json.load(handle)
        claim = summary.get("claim") or summary.get("why") or ""
        memory = (summary.get("resources") or {}).get("peak_rss_mb", "?")
    verdict = VERDICTS.get(code, f"ended by signal {-code}" if code < 0 else f"exit {code}")
    print(f"eqcheck {options.top} {options.job}: {verdict} (exit {code}) in {seconds:.0f} s, "
          f"{memory} MB, {'with' if hints else 'without'} stages")
    print(f"  netlist {options.netlist} sha256 {digest[:16]}")
    for finding in notable_findings(os.path.join(inputs, "ref.findings")):
        print(f"  reference finding: {finding}")
    if claim:
        print(f"  {claim}")

    wanted = 0 if options.expect == "equivalent" else 1
    if code != wanted:
        with open(os.path.join(work, f"{options.job}.out")) as handle:
            tail = handle.read().splitlines()[-12:]
        print("\n".join(f"  | {line}" for line in tail))
        if options.expect == "different" and code == 0:
            print(f"eqcheck {options.top} {options.job}: a netlist with a changed gate passed")
        print(f"eqcheck {options.top} {options.job}: FAIL")
        return 1
    if options.expect == "different":
        print(f"eqcheck {options.top} {options.job}: the changed gate is found, as it must be")
    else:
        print(f"eqcheck {options.top} {options.job}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through a gate-level netlist
# ============================================================================

import argparse
import hashlib
import os
import re
import sys

from netlist import VT_SUFFIX, NetlistError, read_cell_outputs, read_netlist

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d\w*_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Connectivity:
    def __init__(self, module, modules, cell_outputs):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        for name, cell, pins in module.instances:
            for pin, bits in pins.items():
                output = self.is_output(cell, pin, cell_outputs)
                for index, bit in enumerate(reversed(bits)):
                    if bit.startswith("1'b"):
                        continue
                    net = self.root(bit)
                    key = (name, cell, pin, index)
                    if output:
                        if net in self.drivers:
                            raise NetlistError(f"{module.name}: net {net} has two drivers, "
                                               f"{self.drivers[net][0]} and {name}")
                        self.drivers[net] = key
                    else:
                        self.loads.setdefault(net, []).append(key)

    def is_output(self, cell, pin, cell_outputs):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin) == "output"
        base = VT_SUFFIX.sub("", cell)
        if base not in cell_outputs:
            raise NetlistError(f"{self.module.name}: no model gives the pins of cell {cell}")
        return pin in cell_outputs[base]

    def root(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, left, right):
        left, right = self.root(left), self.root(right)
        if left != right:
            self.parent[left] = right

    def port_bits(self, name):
        bits = self.module.bits(name)
        return sorted(bits, key=lambda bit: int(re.search(r"\[(\d+)\]$", bit).group(1)) if bit.endswith("]") else 0)


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
class Chain:
    def __init__(self, scan_in):
        self.scan_in = scan_in
        self.scan_out = None
        self.flops = []
        self.inverters = 0
        self.buffers = 0
        self.problem = None

    @property
    def invert(self):
        return (len(self.flops) + self.inverters) % 2


def endpoints(connect, net):
    """Scan inputs reached from a net through buffers and inverters."""
    found = []
    pending = [(net, 0, 0, 0)]
    seen = set()
    while pending:
        current, inverted, buffers, inverters = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in connect.out_bits:
            found.append(("port", current, inverted, buffers, inverters))
        for name, cell, pin, index in connect.loads.get(current, []):
            if BUFFER.match(cell) and pin == "A":
                pending.append((connect.root(connect.output_of(name, "Y")), inverted, buffers + 1, inverters))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((connect.root(connect.output_of(name, "Y")), inverted ^ 1, buffers, inverters + 1))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inverted, buffers, inverters))
            elif cell in connect.modules and pin == "scan_in":
                found.append(("block", (name, cell, index), inverted, buffers, inverters))
    return found


def trace_module(module, modules, cell_outputs, cache):
    if module.name in cache:
        return cache[module.name]
    connect = Connectivity(module, modules, cell_outputs)
    outputs = {}
    for name, cell, pins in module.instances:
        for pin, bits in pins.items():
            if connect.is_output(cell, pin, cell_outputs):
                outputs[(name, pin)] = bits[-1] if bits else None
    connect.output_of = lambda name, pin: outputs[(name, pin)]
    connect.out_bits = {connect.root(bit) for bit in connect.port_bits("scan_out")}
    out_names = {connect.root(bit): bit for bit in connect.port_bits("scan_out")}
    flop_cells = {name: cell for name, cell, pins in module.instances if SCAN_FLOP.match(cell)}
    instance_pins = {name: pins for name, cell, pins in module.instances}

    chains = []
    for scan_in in connect.port_bits("scan_in"):
        chain = Chain(scan_in)
        chains.append(chain)
        net = connect.root(scan_in)
        visited = set()
        while True:
            found = endpoints(connect, net)
            if len(found) != 1:
                what = "no scan input" if not found else \
                    "more than one scan input (" + ", ".join(str(item[1]) for item in found[:4]) + ")"
                last = chain.flops[-1][0] if chain.flops else scan_in
                chain.problem = f"the output of {last} reaches {what}"
                break
            kind, target, inverted, buffers, inverters = found[0]
            chain.buffers += buffers
            chain.inverters += inverters
            if kind == "port":
                chain.scan_out = out_names[target]
                break
            if kind == "flop":
                if target in visited:
                    chain.problem = f"the chain loops back to {target}"
                    break
                visited.add(target)
                chain.flops.append((target, flop_cells[target]))
                qn = instance_pins[target].get("QN") or []
                if not qn:
                    chain.problem = f"{target} has no output net"
                    break
                net = connect.root(qn[-1])
                continue
            name, cell, index = target
            inner = trace_module(modules[cell], modules, cell_outputs, cache)
            inner_chain = inner["chains"][index]
            if inner_chain.problem:
                chain.problem = f"inside {name}: {inner_chain.problem}"
                break
            chain.flops.extend((name + "/" + flop, master) for flop, master in inner_chain.flops)
            chain.inverters += inner_chain.inverters
            out_index = int(re.search(r"\[(\d+)\]$", inner_chain.scan_out).group(1))
            out_bits = instance_pins[name]["scan_out"]
            net = connect.root(out_bits[len(out_bits) - 1 - out_index])

    result = {"chains": chains, "connect": connect, "flops": flop_cells}
    cache[module.name] = result
    return result


def enable_faults(connect, flop_cells, instance_pins):
    enable = connect.root("scan_en")
    faults = []
    for name in sorted(flop_cells):
        bits = instance_pins[name].get("SE") or []
        net = connect.root(bits[-1]) if bits else None
        inverted = 0
        steps = 0
        while net is not None and net != enable and steps < 64:
            driver = connect.drivers.get(net)
            if driver is None:
                break
            driver_name, cell, pin, _ = driver
            if BUFFER.match(cell):
                pass
            elif INVERTER.match(cell):
                inverted ^= 1
            else:
                break
            source = instance_pins[driver_name].get("A") or []
            net = connect.root(source[-1]) if source else None
            steps += 1
        if net != enable or inverted:
            faults.append(name)
    return faults


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
def digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()[:16]


def write_include(path, chains):
    lengths = ", ".join(str(len(chain.flops)) for chain in chains)
    inverts = ", ".join(str(chain.invert) for chain in chains)
    with open(path, "w") as handle:
        handle.write("// Written by checks/scan_chains.py from the netlist; not edited by hand.\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERT [CHAINS] = '{{{inverts}}};\n")


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlist files, the level's own first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--name", required=True, help="name of the check in its verdict")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models that give pin directions")
    parser.add_argument("--unscanned", default="", help="instance pattern allowed to keep plain flops")
    parser.add_argument("--report", required=True)
    parser.add_argument("--include", required=True, help="chain lengths and polarities for the testbench")
    options = parser.parse_args()

    try:
        modules = {}
        for path in options.netlist:
            modules.update(read_netlist(path))
        if options.top not in modules:
            raise NetlistError(f"no module {options.top} in {' '.join(options.netlist)}")
        cell_outputs = read_cell_outputs(options.cells)
        top = modules[options.top]
        for port in ("scan_in", "scan_out", "scan_en"):
            if port not in top.directions:
                raise NetlistError(f"{options.top} has no port {port}")
        cache = {}
        traced = trace_module(top, modules, cell_outputs, cache)
        chains = traced["chains"]

        # Scan flops, plain flops and enable faults of the level and its blocks
        every_flop = set(traced["flops"])
        plain = []
        problems = []
        levels = [("", top, traced)]
        for name, cell, pins in top.instances:
            if cell in modules:
                levels.append((name + "/", modules[cell], trace_module(modules[cell], modules, cell_outputs, cache)))
        for prefix, module, result in levels:
            if prefix:
                every_flop.update(prefix + flop for flop in result["flops"])
            pins_of = {name: pins for name, cell, pins in module.instances}
            problems += [f"{prefix}{flop}: scan enable not driven by scan_en"
                         for flop in enable_faults(result["connect"], result["flops"], pins_of)]
            for name, cell, pins in module.instances:
                if PLAIN_FLOP.match(cell) and not (options.unscanned and re.search(options.unscanned, name)):
                    plain.append(prefix + name)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAIL {options.name}: {error}")
        return 1

    problems = [f"chain {index} ({chain.scan_in}): {chain.problem}"
                for index, chain in enumerate(chains) if chain.problem] + problems
    problems += [f"chain {index} ({chain.scan_in}) ends at {chain.scan_out}"
                 for index, chain in enumerate(chains)
                 if chain.scan_out and chain.scan_out != f"scan_out[{index}]"]

    # Every scan flop on exactly one chain
    on_chain = {}
    for index, chain in enumerate(chains):
        for flop, _ in chain.flops:
            on_chain.setdefault(flop, []).append(index)
    off_chain = sorted(every_flop - set(on_chain))
    twice = sorted(flop for flop, found in on_chain.items() if len(found) > 1)
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain, the first {off_chain[0]}")
    if twice:
        problems.append(f"{len(twice)} scan flops on more than one chain, the first {twice[0]}")
    if plain:
        problems.append(f"{len(plain)} flops are not scan flops, the first {plain[0]}")

    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    total = sum(len(chain.flops) for chain in chains)
    with open(options.report, "w") as report:
        report.write(f"netlist  {' '.join(options.netlist)}\n")
        report.write(f"sha256   {' '.join(digest(path) for path in options.netlist)}\n\n")
        report.write(f"{'chain':<6} {'scan_in':<13} {'scan_out':<13} {'flops':>6} {'inverters':>10} "
                     f"{'buffers':>8}  polarity\n")
        for index, chain in enumerate(chains):
            polarity = "broken" if chain.problem else ("inverted" if chain.invert else "straight")
            report.write(f"{index:<6} {chain.scan_in:<13} {str(chain.scan_out):<13} {len(chain.flops):>6} "
                         f"{chain.inverters:>10} {chain.buffers:>8}  {polarity}\n")
        report.write("\n")
        for problem in problems:
            report.write(f"problem  {problem}\n")
        report.write(f"\n{'chain':<6} {'place':<6} {'cell':<24} flop\n")
        for index, chain in enumerate(chains):
            for place, (flop, cell) in enumerate(chain.flops):
                report.write(f"{index:<6} {place:<6} {cell:<24} {flop}\n")

    for index, chain in enumerate(chains):
        polarity = "broken" if chain.problem else ("inverted" if chain.invert else "straight")
        print(f"  chain {index:>2}  {chain.scan_in:<13} -> {str(chain.scan_out):<13} {len(chain.flops):>5} flops  "
              f"{chain.inverters} inverters  {polarity}")
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        print(f"FAIL {options.name}: {len(problems)} problems in {len(chains)} chains, "
              f"report {options.report}")
        return 1

    write_include(options.include, chains)
    longest = max(len(chain.flops) for chain in chains)
    print(f"PASS {options.name}: {options.top}, {len(chains)} chains, {total} flops, longest {longest}, "
          f"every scan flop on one chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())

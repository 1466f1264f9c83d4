#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : standard-cell power by unit and by group
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

from netlist import NetlistError, read_cell_outputs, read_netlist

WORKLOADS = ("workload", "partial", "idle")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
TOLERANCE = 0.5

SEQUENTIAL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
MACRO = re.compile(r"^fakeram")
SCAN_PINS = {"SE", "SI"}


class BreakdownError(Exception):
    pass


# ----------------------------------------------------------------------------
# Units of each level
# ----------------------------------------------------------------------------
# Rows in the order of the tables. A tie in the forward rule goes to the
# row that comes first here.
TOP_UNITS = (
    "front end and header registers",
    "table SRAM wrappers (standard cells)",
    "decision ports",
    "depth and hint input registers",
    "merge logic",
    "port state registers",
    "retire line and new slots",
    "broadcast repeaters, port state",
    "broadcast repeaters, new and retire slots",
    "core registers",
    "counters",
    "AHB-Lite slave",
    "MBIST",
    "TAP",
    "reset tree and tile straps",
    "scan chains and enable",
    "core clock trunk",
    "spare cells",
)

TOP_NAMED = (
    (r"^g_lane\[\d+\]\.u_front_end\.", "front end and header registers"),
    (r"^g_lane\[\d+\]\.u_table_ram\.", "table SRAM wrappers (standard cells)"),
    (r"^g_lane\[\d+\]\.u_decision_port\.", "decision ports"),
    (r"^u_load_merge\.(g_depth_channel|g_hint_channel|depth_valid_q|hint_valid_q)", "depth and hint input registers"),
    (r"^u_load_merge\.(g_state_port|g_update|update_q)", "port state registers"),
    (r"^u_load_merge\.(g_line|g_slot|line_valid)", "retire line and new slots"),
    (r"^u_control\.u_counters\.", "counters"),
    (r"^u_control\.u_ahb\.", "AHB-Lite slave"),
    (r"^u_control\.u_core\.", "core registers"),
    (r"^u_control\.u_mbist\.", "MBIST"),
    (r"^u_control\.u_tap\.", "TAP"),
    (r"^u_reset_tree\.", "reset tree and tile straps"),
    (r"^spare_", "spare cells"),
)

# Logic that reaches the port state registers is the merge.
TOP_FORWARD_RENAME = {"port state registers": "merge logic"}

TOP_OUTPUTS = (
    (r"^hdr_ready", "front end and header registers"),
    (r"^dec_", "decision ports"),
    (r"^ahb_", "AHB-Lite slave"),
    (r"^tap_", "TAP"),
    (r"^scan_out", "scan chains and enable"),
)

# Tile pins seen from the top
TILE_PINS = (
    (r"^bcast\[(\d|[1-9]\d|[1-5]\d\d|6[0-3]\d)\]$", "broadcast repeaters, port state"),
    (r"^bcast\[", "broadcast repeaters, new and retire slots"),
    (r"^cfg", "core registers"),
    (r"^lane_(valid|side)", "front end and header registers"),
    (r"^lane_entry", "table SRAM wrappers (standard cells)"),
    (r"^(core_rst_n|tile_id)", "reset tree and tile straps"),
    (r"^scan_", "scan chains and enable"),
)

TOP_CLOCKS = {"core_clk": "core clock trunk", "fab_clk": "AHB-Lite slave", "tap_tck": "TAP"}


def lane_units():
    return tuple(f"lane {lane} T{stage}" for lane in (0, 1) for stage in (1, 2, 3, 4))


TILE_UNITS = ("pin registers", "weights", "load copy", "in-flight counts") + lane_units() + (
    "both lanes T2, shared logic", "both lanes T3, shared logic", "scan chains and enable",
    "clock tree, ungated", "spare cells")

TILE_NAMED = (
    (r"^(rst_n|tile_id_q)", "pin registers"),
    (r"^u_weights\.", "weights"),
    (r"^u_load_copy\.", "load copy"),
    (r"^u_inflight\.", "in-flight counts"),
    (r"^spare_", "spare cells"),
) + tuple(
    (rf"^g_lane\[{lane}\]\.u_lane\.(t{stage}_|u_t{stage}_gate)", f"lane {lane} T{stage}")
    for lane in (0, 1) for stage in (1, 2, 3)
) + tuple(
    (rf"^g_lane\[{lane}\]\.u_lane\.(dec_|u_t4_gate)", f"lane {lane} T4") for lane in (0, 1)
)

TILE_OUTPUTS = (
    (r"^dec_data\[([0-9]|1[0-5])\]$", "lane 0 T4"),
    (r"^dec_data\[", "lane 1 T4"),
    (r"^dec_valid\[0\]", "lane 0 T4"),
    (r"^dec_valid\[1\]", "lane 1 T4"),
    (r"^scan_out", "scan chains and enable"),
)

TILE_CLOCKS = {"core_clk": "clock tree, ungated"}


def tile_tie(leaders):
    """Logic that both lanes reach alike, such as the port costs, keeps a
    row of its own rather than going to lane 0."""
    stages = {re.sub(r"^lane [01] ", "", unit) for unit in leaders}
    lanes = {unit[:6] for unit in leaders}
    if len(leaders) == 2 and len(stages) == 1 and lanes == {"lane 0", "lane 1"}:
        return f"both lanes {stages.pop()}, shared logic"
    return None


def match_unit(name, rules):
    for pattern, unit in rules:
        if re.search(pattern, name):
            return unit
    return None


# ----------------------------------------------------------------------------
# Netlist graph of one module
# ----------------------------------------------------------------------------
class Level:
    """Cells of one module, with every hierarchical instance as a box."""

    def __init__(self, module, modules, outputs):
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in module.aliases:
            if not right.startswith("1'b"):
                parent[find(left)] = find(right)

        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.boxes = {}
        for port in module.ports:
            direction = module.directions.get(port)
            for bit in module.bits(port):
                if direction == "input":
                    self.drivers[find(bit)] = ("<port>", bit)
                elif direction == "output":
                    self.loads[find(bit)].append(("<port>", bit))

        for name, cell, pins in module.instances:
            if cell in modules:
                box = modules[cell]
                self.boxes[name] = cell
                for pin, bits in pins.items():
                    names = box.bits(pin)
                    if len(names) != len(bits):
                        raise BreakdownError(f"{name}.{pin}: {len(bits)} bits for {len(names)}")
                    for inner, bit in zip(names, bits):
                        if bit.startswith("1'b"):
                            continue
                        if box.directions.get(pin) == "output":
                            self.drivers[find(bit)] = (name, inner)
                        else:
                            self.loads[find(bit)].append((name, inner))
                continue
            base = VT_SUFFIX.sub("", cell)
            if base not in outputs:
                raise BreakdownError(f"no model of the cell {cell} ({name})")
            self.cells[name] = {"cell": cell, "base": base, "inputs": {}, "outputs": {}}
            for pin, bits in pins.items():
                if len(bits) != 1:
                    if MACRO.match(base):
                        continue
                    raise BreakdownError(f"{name}.{pin}: {len(bits)} bits on a cell pin")
                if bits[0].startswith("1'b"):
                    continue
                net = find(bits[0])
                if pin in outputs[base]:
                    self.cells[name]["outputs"][pin] = net
                    self.drivers[net] = (name, pin)
                else:
                    self.cells[name]["inputs"][pin] = net
                    self.loads[net].append((name, pin))
            if MACRO.match(base):
                # bus pins of the macro, bit by bit
                for pin, bits in pins.items():
                    if len(bits) <= 1:
                        continue
                    for bit in bits:
                        if bit.startswith("1'b"):
                            continue
                        net = find(bit)
                        if pin in outputs[base]:
                            self.drivers[net] = (name, pin)
                        else:
                            self.loads[net].append((name, pin))

    def kind(self, name):
        base = self.cells[name]["base"]
        if MACRO.match(base):
            return "macro"
        if CLOCK_GATE.match(base):
            return "gate"
        if SEQUENTIAL.match(base):
            return "register"
        return "logic"

    def fanout(self, name):
        for net in self.cells[name]["outputs"].values():
            yield from self.loads.get(net, ())


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
def trace_clocks(level, clocks):
    """Clock cells: name -> (clock port, gate or None). Gates and registers
    reached are returned with the gate that feeds them."""
    tree = {}
    gates = {}
    clocked = {}
    sram_nets = set()
    stray = []
    for port in clocks:
        net = None
        for key, driver in level.drivers.items():
            if driver == ("<port>", port):
                net = key
        if net is None:
            continue
        queue = [(net, port, None)]
        while queue:
            net, domain, gate = queue.pop()
            for load, pin in level.loads.get(net, ()):
                if load == "<port>" or load in level.boxes:
                    continue
                kind = level.kind(load)
                if kind == "gate" and pin == "CLK":
                    if load not in gates:
                        gates[load] = (domain, gate)
                        for out in level.cells[load]["outputs"].values():
                            queue.append((out, domain, load))
                elif kind == "register" and pin == "CLK":
                    clocked[load] = (domain, gate)
                elif kind == "macro":
                    sram_nets.add(net)
                elif kind == "logic":
                    if load not in tree:
                        tree[load] = (domain, gate)
                        if not REPEATER.match(level.cells[load]["base"]):
                            stray.append(load)
                        for out in level.cells[load]["outputs"].values():
                            queue.append((out, domain, gate))
                else:
                    stray.append(f"{load}.{pin}")
    return tree, gates, clocked, sram_nets, stray


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
def assign_units(level, units, named, outputs, box_pins, clocks, rename, tie=lambda leaders: None):
    """Unit and rule of every cell of the level."""
    tree, gates, clocked, sram_nets, stray = trace_clocks(level, clocks)
    order = {unit: index for index, unit in enumerate(units)}
    unit_of = {}
    rule_of = {}

    for name in level.cells:
        kind = level.kind(name)
        if kind == "macro":
            unit_of[name], rule_of[name] = "SRAM macros", "macro"
            continue
        unit = match_unit(name, named)
        if unit is not None:
            unit_of[name], rule_of[name] = unit, "named"

    for name, (domain, gate) in tree.items():
        if gate is None:
            unit_of[name], rule_of[name] = clocks[domain], "clock tree before the gates"
        elif gate in unit_of:
            unit_of[name], rule_of[name] = unit_of[gate], "clock branch of a named gate"

    def endpoint(load, pin):
        if load == "<port>":
            return match_unit(pin, outputs)
        if load in level.boxes:
            return match_unit(pin, box_pins)
        kind = level.kind(load)
        if kind == "macro":
            return "table SRAM wrappers (standard cells)"
        if kind in ("register", "gate") or load in tree:
            if pin in SCAN_PINS:
                return "scan chains and enable"
            return unit_of.get(load)
        return None

    # Forward rule: a cell's reach is the mean of its loads' reach, and a
    # load that ends the path counts as its own unit.
    reach = {}

    def reach_of(start):
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in reach and reach[name] is not None:
                continue
            loads = list(level.fanout(name))
            if not done:
                reach[name] = None
                stack.append((name, True))
                for load, pin in loads:
                    if endpoint(load, pin) is None and load != "<port>" and load not in level.boxes \
                            and level.kind(load) == "logic" and load not in tree and load not in reach:
                        stack.append((load, False))
                continue
            total = defaultdict(float)
            count = 0
            for load, pin in loads:
                unit = endpoint(load, pin)
                if unit is not None:
                    total[unit] += 1.0
                    count += 1
                elif load != "<port>" and load not in level.boxes and level.kind(load) == "logic" \
                        and load not in tree:
                    inner = reach.get(load)
                    if inner:
                        for key, value in inner.items():
                            total[key] += value
                        count += 1
            reach[name] = {key: value / count for key, value in total.items()} if count else {}
        return reach[start]

    unassigned = {}
    for name in level.cells:
        if name in unit_of:
            continue
        kind = level.kind(name)
        if kind != "logic":
            unassigned[name] = f"{'clock gate' if kind == 'gate' else kind} whose name matches no rule"
            continue
        shares = reach_of(name)
        if not shares:
            if name in tree and tree[name][1] is not None:
                unassigned[name] = "clock branch of a gate without a unit"
            elif not any(True for _ in level.fanout(name)):
                unassigned[name] = "output drives no load"
            else:
                unassigned[name] = "reaches no register, gate or pin with a unit"
            continue
        broadcast = sorted((unit for unit in shares if unit.startswith("broadcast repeaters")),
                           key=lambda unit: (-shares[unit], order.get(unit, len(order))))
        if broadcast and REPEATER.match(level.cells[name]["base"]):
            unit_of[name], rule_of[name] = broadcast[0], "repeater to a broadcast pin"
            continue
        best = max(shares.values())
        leaders = sorted((unit for unit, value in shares.items() if value >= best - 1e-12),
                         key=lambda unit: order.get(unit, len(order)))
        unit = rename.get(leaders[0], leaders[0])
        if len(shares) == 1:
            rule = "forward, one unit"
        elif len(leaders) == 1:
            rule = "forward, largest share"
        elif tie(leaders):
            unit, rule = tie(leaders), "forward, tie between the lanes"
        else:
            rule = "forward, tie by row order"
        unit_of[name], rule_of[name] = unit, rule

    for name in unassigned:
        unit_of[name], rule_of[name] = "unassigned", "unassigned"

    groups = {}
    for name in level.cells:
        kind = level.kind(name)
        domain = None
        if name in tree:
            domain, gate = tree[name]
            group = "clock tree before the gates" if gate is None else "clock branches after the gates"
        elif kind == "gate":
            domain = gates.get(name, ("core_clk", None))[0]
            group = "clock gates"
        elif kind == "register":
            group = "registers"
        elif kind == "macro":
            group = "SRAM macros"
        else:
            group = "combinational logic"
        if domain is not None and domain != "core_clk":
            group = "fabric and test clock networks"
        groups[name] = group

    facts = {
        "tree": tree, "gates": gates, "clocked": clocked, "stray": stray, "unassigned": unassigned,
        "sram_drivers": {level.drivers[net][0] for net in sram_nets if net in level.drivers},
        "box_clock_drivers": {level.drivers[net][0] for net, loads in level.loads.items()
                              if any(load in level.boxes and pin == "core_clk" for load, pin in loads)
                              and net in level.drivers},
    }
    return unit_of, rule_of, groups, facts


# ----------------------------------------------------------------------------
# Power files
# ----------------------------------------------------------------------------
def read_instances(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise BreakdownError(f"no per-cell power {path}")
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 5:
                raise BreakdownError(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
            try:
                values = tuple(float(word) for word in words[2:])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
            cells[words[0].replace("\\", "")] = (words[1], values)
    if not cells:
        raise BreakdownError(f"{path}: no cells")
    return cells


def read_check(path, workload):
    """Standard-cell total of the check's own result, in W."""
    if not os.path.isfile(path):
        raise BreakdownError(f"no result of the power check {path}")
    with open(path) as handle:
        words = handle.read().split()
    if not words or words[0] != workload:
        raise BreakdownError(f"{path}: not a result of {workload}")
    values = dict(zip(words[1::2], words[2::2]))
    try:
        return float(values["total"]) - float(values["macro"]), float(values["leakage"])
    except (KeyError, ValueError):
        raise BreakdownError(f"{path}: no total, macro and leakage")


def read_lookups(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"no lookup counts {path}")
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\w+) cycles (\d+) lookups (\d+)\s*$", line)
            if not match:
                raise BreakdownError(f"{path}: cannot read '{line.strip()[:60]}'")
            found[match.group(1)] = int(match.group(3))
    if not set(WORKLOADS) <= set(found) or found["workload"] == 0:
        raise BreakdownError(f"{path}: no lookup counts of every workload")
    return found["partial"] / found["workload"]



# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------
class Table:
    def __init__(self):
        self.power = defaultdict(lambda: dict.fromkeys(WORKLOADS, 0.0))
        self.cells = defaultdict(set)

    def add(self, row, workload, value, cell):
        self.power[row][workload] += value
        self.cells[row].add(cell)


def sum_runs(runs, locate, marks):
    """Tables of one scope. runs: workload -> instance files; locate: full
    name -> (level, unit, rule, group, local name) or None; marks: name of
    a memo row -> set of (level, local name)."""
    tables = {kind: Table() for kind in ("unit", "rule", "group", "leakage", "memo", "cross")}
    totals = {workload: {"total": 0.0, "leakage": 0.0, "macro": 0.0} for workload in WORKLOADS}
    counts = {}
    for workload in WORKLOADS:
        for path in runs[workload]:
            cells = read_instances(path)
            counts[path] = len(cells)
            for full, (cell, (internal, switching, leakage)) in cells.items():
                level, unit, rule, group, local = locate(full)
                total = internal + switching + leakage
                if unit == "SRAM macros":
                    totals[workload]["macro"] += total
                    continue
                key = (os.path.basename(path).rsplit("_", 1)[0], full)
                totals[workload]["total"] += total
                totals[workload]["leakage"] += leakage
                tables["unit"].add(unit, workload, total, key)
                tables["rule"].add(rule, workload, total, key)
                tables["group"].add(group, workload, internal + switching, key)
                match = VT_SUFFIX.search(cell)
                vt = VT_NAMES[match.group(1)] if match else "no threshold suffix"
                tables["leakage"].add(f"leakage, {vt}", workload, leakage, key)
                tables["cross"].add((unit, group), workload, internal + switching, key)
                tables["cross"].add((unit, "leakage"), workload, leakage, key)
                for memo, members in marks.items():
                    if (level, local) in members:
                        part = switching if memo.endswith(", switching") else total
                        tables["memo"].add(memo, workload, part, key)
    return tables, totals, counts


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def fixed(values, rate):
    return (values["partial"] - rate * values["workload"]) / (1.0 - rate)


WIDTHS = (46, 7, 9, 9, 9, 9, 7)


def format_rows(first, rows, order, cells, rate, block_full, sum_row=True, counted=None):
    rule = " ".join("=" * width for width in WIDTHS)
    header = (f"{first:<46} {'cells':>7} {'full':>9} {'partial':>9} {'idle':>9} {'H':>9} {'share':>7}")
    lines = [rule, header, rule]
    sums = dict.fromkeys(WORKLOADS, 0.0)
    count = 0

    def line(label, number, values):
        h = fixed(values, rate)
        return (f"{label:<46} {number:>7} " + " ".join(f"{1000.0 * values[w]:>9.3f}" for w in WORKLOADS)
                + f" {1000.0 * h:>9.3f} {100.0 * h / block_full:>6.1f}%")

    missing = [row for row in rows if row not in order]
    # an empty unassigned row is still listed
    for row in list(order) + missing:
        if row not in rows and not row.endswith("unassigned"):
            continue
        values = rows.get(row, dict.fromkeys(WORKLOADS, 0.0))
        for workload in WORKLOADS:
            sums[workload] += values[workload]
        if counted is None or row in counted:
            count += len(cells.get(row, ()))
        lines.append(line(row, len(cells.get(row, ())), values))
    if sum_row:
        lines.append(line("sum of the rows", count, sums))
    lines += [rule, ""]
    return lines, sums


CROSS_COLUMNS = (("clock tree before the gates", "tree"), ("clock gates", "gates"),
                 ("clock branches after the gates", "branches"), ("registers", "registers"),
                 ("combinational logic", "logic"), ("leakage", "leakage"))


def cross_table(title, cross, order, rate):
    """H of every unit split by group, in mW."""
    widths = (46,) + (9,) * (len(CROSS_COLUMNS) + 1)
    rule = " ".join("=" * width for width in widths)
    lines = [f"The header-independent power H of each unit of {title} is split by group below, in mW. "
             "The fabric and test clock networks are left out of the columns but kept in the total.", "",
             rule, f"{'Unit':<46} " + " ".join(f"{label:>9}" for _, label in CROSS_COLUMNS) + f" {'H':>9}", rule]
    units = [unit for unit in order if any(key[0] == unit for key in cross)]
    units += sorted({key[0] for key in cross} - set(units))
    for unit in units:
        cells = [fixed(cross[(unit, group)], rate) if (unit, group) in cross else 0.0 for group, _ in CROSS_COLUMNS]
        total = sum(fixed(values, rate) for key, values in cross.items() if key[0] == unit)
        lines.append(f"{unit:<46} " + " ".join(f"{1000.0 * value:>9.3f}" for value in cells)
                     + f" {1000.0 * total:>9.3f}")
    lines += [rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="standard-cell power by unit and by group")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--power", required=True, help="folder of the power check's results")
    parser.add_argument("--instances", required=True, help="folder of the per-cell power files")
    parser.add_argument("--tiles", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="tables in reStructuredText")
    parser.add_argument("--csv", required=True, help="every row of every table")
    parser.add_argument("--command", required=True, help="command line named in the tables")
    parser.add_argument("--name", default="power_breakdown")
    options = parser.parse_args()
    name = options.name

    try:
        # inputs of the power check first, so that a missing one is named
        runs = {"block": {}, "tile0": {}, "tiles": {}}
        checks = {"block": {}, "tile0": {}, "tiles": {}}
        for workload in WORKLOADS:
            runs["block"][workload] = [os.path.join(options.instances, f"top_{workload}.instances")]
            checks["block"][workload] = [os.path.join(options.power, f"top_{workload}.txt")]
            runs["tiles"][workload] = [os.path.join(options.instances, f"tile{tile}_{workload}.instances")
                                       for tile in options.tiles]
            checks["tiles"][workload] = [os.path.join(options.power, f"tile{tile}_{workload}.txt")
                                         for tile in options.tiles]
            runs["tile0"][workload] = runs["tiles"][workload][:1]
            checks["tile0"][workload] = checks["tiles"][workload][:1]
        checked = {scope: {workload: [sum(read_check(path, workload)[index] for path in paths[workload])
                                      for index in (0, 1)] for workload in WORKLOADS}
                   for scope, paths in checks.items()}
        rate = read_lookups(os.path.join(options.power, "lookups.txt"))

        outputs = read_cell_outputs(options.cells)
        modules = {}
        for path in (options.tile_netlist, options.top_netlist):
            modules.update(read_netlist(path))
        for module in ("aru_top", "aru_tile"):
            if module not in modules:
                raise BreakdownError(f"no module {module}")
        tile = Level(modules["aru_tile"], {}, outputs)
        top = Level(modules["aru_top"], {"aru_tile": modules["aru_tile"]}, outputs)
        assigned = {
            "tile": assign_units(tile, TILE_UNITS, TILE_NAMED, TILE_OUTPUTS, (), TILE_CLOCKS, {}, tile_tie),
            "top": assign_units(top, TOP_UNITS, TOP_NAMED, TOP_OUTPUTS, TILE_PINS, TOP_CLOCKS, TOP_FORWARD_RENAME),
        }
        for level, (_, _, _, facts) in assigned.items():
            if facts["stray"]:
                raise BreakdownError(f"{level}: {len(facts['stray'])} cells or pins on a clock net that are not "
                                     f"repeaters, gates or clock pins, e.g. {', '.join(facts['stray'][:3])}")
    except (BreakdownError, NetlistError, OSError) as error:
        print(f"FAIL {name}: {error}")
        return 1

    # Memo rows, outside the sums
    top_facts = assigned["top"][3]
    tile_facts = assigned["tile"][3]
    top_units = assigned["top"][0]
    bcast_sources = set()
    for net, loads in top.loads.items():
        if any((load in top.boxes and pin.startswith("bcast"))
               or top_units.get(load, "").startswith("broadcast repeaters") for load, pin in loads):
            driver = top.drivers.get(net, (None,))[0]
            if driver in top.cells and top.kind(driver) == "register":
                bcast_sources.add(("top", driver))
    line_gates = {cell for cell in top_facts["gates"] if cell.startswith("u_load_merge.g_line[")}
    line_banks = {("top", cell) for cell in top.cells if cell.startswith("u_load_merge.g_line[")}
    line_banks |= {("top", cell) for cell, (_, gate) in top_facts["tree"].items() if gate in line_gates}
    marks = {
        "broadcast source registers, switching": bcast_sources,
        "top clock cells that drive SRAM clock pins": {("top", cell) for cell in top_facts["sram_drivers"]},
        "top clock cells that drive tile clock pins": {("top", cell) for cell in top_facts["box_clock_drivers"]},
        "retire-line valid bits, gates and branches": line_banks,
    }

    boxes = {box.replace("\\", ""): box for box in top.boxes}
    unknown = []

    def locate(full, prefixed):
        head, slash, rest = full.partition("/")
        if slash and head in boxes:
            level, local = "tile", rest
        elif prefixed:
            level, local = "top", full
        else:
            level, local = "tile", full
        units, rules, groups, _ = assigned[level]
        if local not in units:
            unknown.append(full)
            return level, "unassigned", "not in the netlist", "not in the netlist", local
        unit = units[local]
        if prefixed and level == "tile":
            unit = "tiles: " + unit
        return level, unit, rules[local], groups[local], local

    try:
        results = {}
        for scope in ("block", "tile0", "tiles"):
            results[scope] = sum_runs(runs[scope], lambda full, prefixed=(scope == "block"): locate(full, prefixed),
                                      marks if scope == "block" else {})
    except (BreakdownError, OSError) as error:
        print(f"FAIL {name}: {error}")
        return 1

    block_full = checked["block"]["workload"][0]
    titles = {"block": "the whole block", "tile0": f"tile {options.tiles[0]}",
              "tiles": f"the sum of the {len(options.tiles)} tiles"}
    top_order = list(TOP_UNITS) + ["tiles: " + unit for unit in TILE_UNITS] + ["unassigned", "tiles: unassigned"]
    tile_order = list(TILE_UNITS) + ["unassigned"]
    rule_order = ("named", "clock tree before the gates", "clock branch of a named gate",
                  "repeater to a broadcast pin", "forward, one unit", "forward, largest share",
                  "forward, tie between the lanes", "forward, tie by row order", "unassigned",
                  "not in the netlist")
    group_order = ("clock tree before the gates", "clock gates", "clock branches after the gates",
                   "fabric and test clock networks", "registers", "combinational logic", "not in the netlist")
    vt_order = tuple(f"leakage, {vt}" for vt in ("RVT", "LVT", "SLVT", "no threshold suffix"))

    lines = [f"Generated by ``{options.command}``. Power is in mW at SS over the playback window. H is the",
             f"header-independent power (P - r F) / (1 - r), with r = {rate:.4f} the partial run's share of the",
             "full-load lookups, and its share is H over the block's full-load standard-cell power",
             f"({1000.0 * block_full:.2f} mW).", ""]
    csv = ["scope,table,row,cells,full_mW,partial_mW,idle_mW,H_mW,share_percent"]
    failures = []
    expected = {"block": len(top.cells) + len(boxes) * len(tile.cells), "tile0": len(tile.cells),
                "tiles": len(tile.cells)}
    for scope, (tables, totals, counts) in results.items():
        for path, count in counts.items():
            if count != expected[scope]:
                failures.append(f"{path}: {count} cells, the netlists have {expected[scope]}")
        title = titles[scope]
        order = top_order if scope == "block" else tile_order
        lines += [f"Power by unit of {title} is listed below.", ""]
        section, unit_sums = format_rows("Unit", tables["unit"].power, order, tables["unit"].cells, rate, block_full)
        lines += section
        group_rows = dict(tables["group"].power)
        group_rows.update(tables["leakage"].power)
        group_cells = dict(tables["group"].cells)
        group_cells.update(tables["leakage"].cells)
        lines += [f"Power by group of {title} is listed below. The group rows hold internal and switching "
                  "power, the leakage rows all leakage, so every cell is counted once in each.", ""]
        section, group_sums = format_rows("Group", group_rows, group_order + vt_order, group_cells, rate, block_full,
                                          counted=group_order)
        lines += section
        lines += [f"The rules that placed the cells of {title} are listed below.", ""]
        section, _ = format_rows("Rule", tables["rule"].power, rule_order, tables["rule"].cells, rate, block_full)
        lines += section
        if tables["memo"].power:
            lines += [f"Parts of the rows above, for {title}, are listed below (not summed).", ""]
            section, _ = format_rows("Part", tables["memo"].power, list(marks), tables["memo"].cells, rate,
                                     block_full, sum_row=False)
            lines += section
        lines += cross_table(title, tables["cross"].power, order, rate)
        for kind in ("unit", "group", "leakage", "rule", "memo"):
            for row, values in tables[kind].power.items():
                csv.append(f"{scope},{kind},\"{row}\",{len(tables[kind].cells[row])},"
                           + ",".join(f"{1000.0 * values[w]:.4f}" for w in WORKLOADS)
                           + f",{1000.0 * fixed(values, rate):.4f},{100.0 * fixed(values, rate) / block_full:.3f}")

        lines += [f"The rows of {title} are compared with the power check below.", "",
                  " ".join("=" * width for width in (9, 10, 10, 8, 10, 10, 8, 7)),
                  f"{'workload':<9} {'rows':>10} {'check':>10} {'diff':>8} {'leak rows':>10} {'leak check':>10} "
                  f"{'diff':>8} {'verdict':>7}",
                  " ".join("=" * width for width in (9, 10, 10, 8, 10, 10, 8, 7))]
        for workload in WORKLOADS:
            ours, theirs = unit_sums[workload], checked[scope][workload][0]
            leak_ours, leak_theirs = totals[workload]["leakage"], checked[scope][workload][1]
            difference = 100.0 * (ours - theirs) / theirs
            leak_difference = 100.0 * (leak_ours - leak_theirs) / leak_theirs
            verdict = "ok" if abs(difference) <= TOLERANCE and abs(leak_difference) <= TOLERANCE else "MISS"
            lines.append(f"{workload:<9} {1000.0 * ours:>10.3f} {1000.0 * theirs:>10.3f} {difference:>+7.3f}% "
                         f"{1000.0 * leak_ours:>10.3f} {1000.0 * leak_theirs:>10.3f} {leak_difference:>+7.3f}% "
                         f"{verdict:>7}")
            if verdict != "ok":
                failures.append(f"{title}, {workload}: {difference:+.2f}% in total, {leak_difference:+.2f}% in leakage")
            if abs(sum(group_sums[w] for w in (workload,)) - ours) > 1e-6 * ours:
                failures.append(f"{title}, {workload}: the groups sum to {group_sums[workload]}, the units to {ours}")
        lines += [" ".join("=" * width for width in (9, 10, 10, 8, 10, 10, 8, 7)), ""]

    # largest header-independent rows of the block
    tables = results["block"][0]
    ranking = sorted(((fixed(values, rate), row) for row, values in tables["unit"].power.items()), reverse=True)
    lines += ["The five units of the whole block with the largest header-independent power are listed below.", ""]
    lines += [" ".join("=" * width for width in (46, 9, 7)), f"{'Unit':<46} {'H':>9} {'share':>7}",
              " ".join("=" * width for width in (46, 9, 7))]
    for value, row in ranking[:5]:
        lines.append(f"{row:<46} {1000.0 * value:>9.3f} {100.0 * value / block_full:>6.1f}%")
    lines += [" ".join("=" * width for width in (46, 9, 7)), ""]

    tree = top_facts["tree"]
    lines.append(f"The top's clock has {sum(1 for _, gate in tree.values() if gate is None)} cells before its gates "
                 f"and {sum(1 for _, gate in tree.values() if gate is not None)} after them, with "
                 f"{len(top_facts['gates'])} gates and "
                 f"{sum(1 for _, gate in top_facts['clocked'].values() if gate is None)} ungated registers. "
                 f"The tile's clock has {sum(1 for _, gate in tile_facts['tree'].values() if gate is None)} cells "
                 f"before its gates and {sum(1 for _, gate in tile_facts['tree'].values() if gate is not None)} "
                 f"after them, with {len(tile_facts['gates'])} gates and "
                 f"{sum(1 for _, gate in tile_facts['clocked'].values() if gate is None)} ungated registers.")
    if unknown:
        lines.append(f"{len(unknown)} cells of the power files are not in the netlists, e.g. {unknown[0]}.")
    lines.append("")

    # cells without a unit, registers and gates first
    missed = [(level, name, level_cells.cells[name]["cell"], reason)
              for level, level_cells in (("top", top), ("tile", tile))
              for name, reason in sorted(assigned[level][3]["unassigned"].items(),
                                         key=lambda item: (not item[1].endswith("matches no rule"), item[0]))]
    if missed:
        widths = [max(len(row[column]) for row in missed + [("Level", "Cell", "Type", "Reason")])
                  for column in range(4)]
        rule = " ".join("=" * width for width in widths)
        lines += [f"The {len(missed)} cells that no rule places in a unit are listed below. A cell of the tile "
                  "is listed once for all eight tiles.", "", rule,
                  " ".join(f"{label:<{width}}" for label, width in zip(("Level", "Cell", "Type", "Reason"),
                                                                          widths)).rstrip(),
                  rule]
        lines += [" ".join(f"{value:<{width}}" for value, width in zip(row, widths)).rstrip() for row in missed]
        lines += [rule, ""]
    else:
        lines += ["Every cell of both netlists is placed in a unit by the rules above.", ""]

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines))
    with open(options.csv, "w") as handle:
        handle.write("\n".join(csv) + "\n")
    print("\n".join(lines))
    if unknown:
        failures.append(f"{len(unknown)} cells are not in the netlists")
    if missed:
        level, first, _, reason = missed[0]
        failures.append(f"{len(missed)} cells without a unit, e.g. {first} of the {level} ({reason}), "
                        f"all listed in {options.out}")
    if failures:
        print(f"FAIL {name}: {'; '.join(failures)}")
        return 1
    print(f"PASS {name}: every scope's rows sum to the power check within {TOLERANCE}% in every workload")
    return 0


if __name__ == "__main__":
    sys.exit(main())

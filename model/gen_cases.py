#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : writes the playback cases under tests/cases
# =============================================================================

import argparse
import copy
import functools
import itertools
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import aru_model as model  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

# -----------------------------------------------------------------------------
# Vector format
# -----------------------------------------------------------------------------

# fields from the most significant end: name, elements, bits each
STIM_LAYOUT = (
    ("pad",        1,  2),
    ("hint_level", 2,  2),
    ("hint_port",  2,  6),
    ("hint_valid", 2,  1),
    ("dep_depth",  8,  8),
    ("dep_port",   8,  6),
    ("dep_valid",  8,  1),
    ("hdr_data",   16, 32),
    ("hdr_valid",  16, 1),
)
STIM_BITS = sum(count * width for _, count, width in STIM_LAYOUT)
STIM_DIGITS = STIM_BITS // 4
EXPECT_DIGITS = (16 * model.LANES + model.LANES) // 4
IDLE_TAIL_MIN = 10


def pack_stim(inputs):
    line = 0
    for name, count, width in STIM_LAYOUT:
        values = [0] if name == "pad" else getattr(inputs, name)
        vector = 0
        for index in range(count):
            vector |= values[index] << (width * index)
        line = line << (count * width) | vector
    return f"{line:0{STIM_DIGITS}x}"


def unpack_stim(text):
    line = int(text, 16)
    inputs = model.CycleInputs()
    for name, count, width in reversed(STIM_LAYOUT):
        vector = line & ((1 << (count * width)) - 1)
        line >>= count * width
        if name == "pad":
            continue
        mask = (1 << width) - 1
        setattr(inputs, name,
                [(vector >> (width * index)) & mask for index in range(count)])
    return inputs


def pack_expect(decisions):
    dec_valid, dec_data = model.port_values(decisions)
    return f"{dec_data << model.LANES | dec_valid:0{EXPECT_DIGITS}x}"


# -----------------------------------------------------------------------------
# Stimulus building
# -----------------------------------------------------------------------------


def header_word(rng, group, detour=None, flow=None, vc=None, tag=None):
    # Bits 23 to 17 stay random, because the block must ignore them.
    word = rng.getrandbits(32) & ~0x1FF
    word |= group
    if detour is None:
        detour = int(rng.getrandbits(2) == 0)
    word |= detour << 8
    if vc is not None:
        word = word & ~(0x3 << 9) | vc << 9
    if tag is not None:
        word = word & ~(0x3F << 11) | tag << 11
    if flow is not None:
        word = word & ~(0xFF << 24) | flow << 24
    return word


def flow_for_hash(rng, group, hash_value):
    high = rng.getrandbits(4)
    low = hash_value ^ high ^ (group & 0xF) ^ (group >> 4)
    return high << 4 | low


def random_depth(rng):
    # Mostly shallow queues, so that in-flight counts matter, with some
    # reports past the saturation value.
    if rng.getrandbits(3) == 0:
        return rng.getrandbits(8)
    return rng.getrandbits(5)


class Schedule:

    def __init__(self, length):
        self.cycles = [model.CycleInputs() for _ in range(length)]

    def header(self, cycle, lane, word):
        self.cycles[cycle].hdr_valid[lane] = 1
        self.cycles[cycle].hdr_data[lane] = word

    def depth(self, cycle, channel, port, value):
        inputs = self.cycles[cycle]
        inputs.dep_valid[channel] = 1
        inputs.dep_port[channel] = port
        inputs.dep_depth[channel] = value

    def hint(self, cycle, channel, port, level):
        inputs = self.cycles[cycle]
        inputs.hint_valid[channel] = 1
        inputs.hint_port[channel] = port
        inputs.hint_level[channel] = level

    def random_reports(self, cycle, rng, one_in=1, avoid=()):
        ports = [port for port in range(model.PORTS) if port not in avoid]
        for channel in range(model.DEPTH_CHANNELS):
            if rng.randrange(one_in) == 0:
                self.depth(cycle, channel, ports[rng.randrange(len(ports))],
                           random_depth(rng))
        for channel in range(model.HINT_CHANNELS):
            if rng.randrange(one_in) == 0:
                self.hint(cycle, channel, ports[rng.randrange(len(ports))],
                          rng.getrandbits(2))

    def fill_idle(self, mode, rng=None):
        # "hold" keeps the last value on an idle lane or channel, as a bus
        # would, "junk" drives random data that the block must ignore, and
        # "zero" leaves it at 0.
        groups = (("hdr_valid", ("hdr_data",), 32),
                  ("dep_valid", ("dep_port", "dep_depth"), 8),
                  ("hint_valid", ("hint_port", "hint_level"), 6))
        previous = model.CycleInputs()
        for inputs in self.cycles:
            for valid_name, data_names, width in groups:
                for index, valid in enumerate(getattr(inputs, valid_name)):
                    if valid or mode == "zero":
                        continue
                    for name in data_names:
                        if mode == "hold":
                            value = getattr(previous, name)[index]
                        else:
                            value = rng.getrandbits(width)
                        getattr(inputs, name)[index] = value
            previous = inputs
        self.clip_fields()

    def clip_fields(self):
        for inputs in self.cycles:
            inputs.dep_port = [port & 0x3F for port in inputs.dep_port]
            inputs.hint_port = [port & 0x3F for port in inputs.hint_port]
            inputs.hint_level = [level & 0x3 for level in inputs.hint_level]


def entry_from_slots(slots, rng=None):
    # Invalid slots carry random port and spare bits where rng is given.
    entry = 0
    for slot in range(model.SLOTS):
        if slot in slots:
            spare = rng.getrandbits(1) if rng else 0
            value = 0x80 | spare << 6 | slots[slot]
        else:
            value = rng.getrandbits(7) if rng else 0
        entry |= value << (8 * slot)
    return entry


def random_entry(rng):
    kind = rng.randrange(32)
    if kind < 22:
        masks = (0xF, 0xF)
    elif kind < 28:
        masks = (sparse_mask(rng), sparse_mask(rng))
    elif kind < 31:
        filled = rng.getrandbits(4) or 0x1
        masks = (filled, 0) if rng.getrandbits(1) else (0, filled)
    else:
        masks = (0, 0)
    slots = {}
    for path_class, mask in enumerate(masks):
        for position in range(model.CLASS_SLOTS):
            if mask >> position & 1:
                slots[4 * path_class + position] = rng.randrange(model.PORTS)
    return entry_from_slots(slots, rng)


def sparse_mask(rng):
    while True:
        mask = rng.getrandbits(4)
        if bin(mask).count("1") in (1, 2):
            return mask


def random_table(rng):
    return [random_entry(rng) for _ in range(model.GROUPS)]


def random_weights(rng):
    return model.Weights(wmin=1 + rng.randrange(7),
                         wnonmin=1 + rng.randrange(7),
                         hint_weight=1 + rng.randrange(7),
                         offset=1 + rng.randrange(48)).pack()


# -----------------------------------------------------------------------------
# Load cases
# -----------------------------------------------------------------------------

TABLE_SEED = 0x5A17


def load_case(seed, length, header_one_in, report_one_in, idle_tail,
              weights_seed=None, reports_from=0):
    # Reports start in cycle reports_from; before it, every port's depth and
    # hint stay at their reset value of 0.
    table = random_table(random.Random(TABLE_SEED))
    weights = random_weights(random.Random(weights_seed or TABLE_SEED))
    rng = random.Random(seed)
    schedule = Schedule(length)
    for cycle in range(length - idle_tail):
        for lane in range(model.LANES):
            if header_one_in and rng.randrange(header_one_in) == 0:
                schedule.header(cycle, lane,
                                header_word(rng, rng.randrange(model.GROUPS)))
        if cycle >= reports_from:
            schedule.random_reports(cycle, rng, report_one_in)
    schedule.fill_idle("hold")
    return table, weights, schedule.cycles


def case_workload():
    return load_case(seed=101, length=1500, header_one_in=1,
                     report_one_in=1, idle_tail=20)


def case_partial():
    return load_case(seed=102, length=1500, header_one_in=4,
                     report_one_in=1, idle_tail=20)


def case_idle():
    return load_case(seed=103, length=1500, header_one_in=0,
                     report_one_in=8, idle_tail=0)


def case_after_reset():
    # Same table as the load cases, because a core reset keeps the table,
    # but other weights, because it clears them. The first 100 cycles carry
    # no report, so every candidate's cost is its in-flight count and its
    # own recent decisions alone: a count or a load copy value kept through
    # the reset changes the picks there.
    return load_case(seed=106, length=200, header_one_in=1,
                     report_one_in=1, idle_tail=20, weights_seed=0x7E5E,
                     reports_from=100)


# -----------------------------------------------------------------------------
# Hot port
# -----------------------------------------------------------------------------

HOT_PORT = 5
HOT_NONMINIMAL_PORT = 40
COLD_PORT = 9
HOT_PROBES = {252: (HOT_PORT, COLD_PORT),
              253: (COLD_PORT, HOT_PORT),
              254: (HOT_NONMINIMAL_PORT, COLD_PORT),
              255: (COLD_PORT, HOT_NONMINIMAL_PORT)}
HOT_BUSY = 40
HOT_SETTLE = 50
HOT_FIRST_PROBE = 80
HOT_SECOND_PROBE = 105


def case_hotport():
    rng = random.Random(104)
    table = []
    for entry in range(model.GROUPS):
        if entry in HOT_PROBES:
            first, second = HOT_PROBES[entry]
            table.append(entry_from_slots({0: first, 1: second}))
        else:
            slots = {slot: HOT_PORT for slot in range(4)}
            slots.update({slot: HOT_NONMINIMAL_PORT for slot in range(4, 8)})
            table.append(entry_from_slots(slots))
    weights = model.Weights(wmin=1, wnonmin=0, hint_weight=1, offset=8).pack()

    schedule = Schedule(HOT_SECOND_PROBE + 25)

    # busy phase, with depth reports on both hot ports in every cycle
    for cycle in range(HOT_BUSY):
        for lane in range(model.LANES):
            group = rng.randrange(min(HOT_PROBES))
            schedule.header(cycle, lane,
                            header_word(rng, group,
                                        detour=rng.getrandbits(1)))
        schedule.random_reports(cycle, rng)
        schedule.depth(cycle, 0, HOT_PORT, rng.getrandbits(4))
        schedule.depth(cycle, 1, HOT_NONMINIMAL_PORT, rng.getrandbits(4))

    # equal depth and hint on the probed ports once traffic stops
    schedule.depth(HOT_SETTLE, 0, HOT_PORT, 6)
    schedule.depth(HOT_SETTLE, 1, HOT_NONMINIMAL_PORT, 6)
    schedule.depth(HOT_SETTLE, 2, COLD_PORT, 6)
    schedule.hint(HOT_SETTLE, 0, HOT_PORT, 1)
    schedule.hint(HOT_SETTLE, 1, COLD_PORT, 1)
    schedule.hint(HOT_SETTLE + 1, 0, HOT_NONMINIMAL_PORT, 1)
    quiet = (HOT_PORT, HOT_NONMINIMAL_PORT, COLD_PORT)
    for cycle in range(HOT_SETTLE + 2, len(schedule.cycles) - 20):
        schedule.random_reports(cycle, rng, avoid=quiet)

    # one probe a lane, both orders of the two slots in every tile
    for cycle, groups in ((HOT_FIRST_PROBE, (252, 253)),
                          (HOT_SECOND_PROBE, (254, 255))):
        for lane in range(model.LANES):
            schedule.header(cycle, lane, header_word(rng, groups[lane % 2]))

    schedule.fill_idle("zero")
    return table, weights, schedule.cycles


# -----------------------------------------------------------------------------
# Candidate pick, no-route and ties
# -----------------------------------------------------------------------------

PICK_SINGLE_MINIMAL = range(0, 4)
PICK_SINGLE_NONMINIMAL = range(4, 8)
PICK_SINGLE_WITH_FULL = range(8, 12)
PICK_NO_SLOT = 12
PICK_PORT_ZERO = 13
PICK_ZERO_PROBES = (14, 15)
PICK_NO_ROUTE_BURST = 20
PICK_FIRST_ZERO_PROBE = 34
PICK_SECOND_ZERO_PROBE = 60
PICK_TIE_CYCLE = 70

# lane: (entry, hash, detour, vc)
PICK_TIES = {
    0: (16, 0x3, 0, 0),
    1: (16, 0x0, 0, 1),
    2: (17, 0xC, 0, 2),
    3: (17, 0x0, 0, 0),
    4: (18, 0x0, 0, 1),
    5: (19, 0x0, 0, 3),
    6: (19, 0x0, 0, 1),
    7: (19, 0x0, 1, 2),
    8: (20, 0x0, 0, 0),
    9: (21, 0x0, 0, 0),
    10: (22, 0x0, 0, 0),
    11: (22, 0x0, 1, 0),
    12: (PICK_NO_SLOT, 0x0, 0, 2),
}


def pick_table(rng):
    table = [0] * model.GROUPS
    for slot in range(4):
        table[PICK_SINGLE_MINIMAL[slot]] = entry_from_slots({slot: 10 + slot},
                                                            rng)
        table[PICK_SINGLE_NONMINIMAL[slot]] = entry_from_slots(
            {4 + slot: 20 + slot}, rng)
        full = {4 + other: 28 + other for other in range(4)}
        full[slot] = 24 + slot
        table[PICK_SINGLE_WITH_FULL[slot]] = entry_from_slots(full, rng)
    table[PICK_NO_SLOT] = entry_from_slots({}, rng)
    table[PICK_PORT_ZERO] = entry_from_slots({2: 0}, rng)
    table[14] = entry_from_slots({0: 0, 1: 1}, rng)
    table[15] = entry_from_slots({0: 1, 1: 0}, rng)
    table[16] = entry_from_slots({0: 40, 3: 41}, rng)
    table[17] = entry_from_slots({4: 42, 7: 43}, rng)
    table[18] = entry_from_slots({0: 44, 4: 45}, rng)
    table[19] = entry_from_slots({0: 46, 4: 47}, rng)
    table[20] = entry_from_slots({1: 48, 2: 49}, rng)
    table[21] = entry_from_slots({1: 50, 2: 51}, rng)
    table[22] = entry_from_slots({5: 52, 6: 53}, rng)
    return table


def case_pick():
    rng = random.Random(105)
    table = pick_table(rng)
    weights = model.Weights(wmin=0, wnonmin=0, hint_weight=2, offset=4).pack()
    plan = plan_own_decisions()
    schedule = Schedule(OWN_START + len(plan) + 20)

    # Every hash on single-slot entries, then detour on a minimal-less entry.
    # The non-minimal slots are reached on vc 0 to 2 alone, because a header
    # on vc 3 is routed as a detour.
    headers = []
    for entries, detour in ((PICK_SINGLE_MINIMAL, 1),
                            (PICK_SINGLE_NONMINIMAL, 0),
                            (PICK_SINGLE_WITH_FULL, 1),
                            (PICK_SINGLE_NONMINIMAL, 1)):
        for entry in entries:
            for hash_value in range(16):
                flow = flow_for_hash(rng, entry, hash_value)
                vc = None if detour else hash_value % model.VC_MAX
                headers.append(header_word(rng, entry, detour, flow, vc))
    for index, word in enumerate(headers):
        schedule.header(index // model.LANES, index % model.LANES, word)

    # routed decisions on port 0 mixed with no-route ones
    routed_on_zero = 0
    for cycle in range(PICK_NO_ROUTE_BURST, PICK_NO_ROUTE_BURST + 8):
        for lane in range(model.LANES):
            if (cycle + lane) % 2 == 0:
                word = header_word(rng, PICK_PORT_ZERO)
                routed_on_zero += 1
            elif lane % 4 == 1:
                word = header_word(rng, PICK_NO_SLOT)
            else:
                word = header_word(rng, PICK_SINGLE_NONMINIMAL[lane % 4],
                                   detour=1)
            schedule.header(cycle, lane, word)

    # Port 1 is given a depth equal to the routed count on port 0, so the
    # probes tie only if every tile counts exactly the routed decisions.
    schedule.depth(PICK_FIRST_ZERO_PROBE - 4, 3, 1, routed_on_zero)
    schedule.depth(PICK_SECOND_ZERO_PROBE - 15, 3, 1, 0)
    for cycle in (PICK_FIRST_ZERO_PROBE, PICK_SECOND_ZERO_PROBE):
        for lane in range(model.LANES):
            schedule.header(cycle, lane,
                            header_word(rng, PICK_ZERO_PROBES[lane % 2]))

    # equal values within and across classes, and cost order at weight 1
    tie_depths = {44: 4, 46: 5, 48: 3, 49: 2, 50: 3, 51: 2, 52: 3, 53: 2}
    for channel, (port, value) in enumerate(tie_depths.items()):
        schedule.depth(PICK_TIE_CYCLE - 4, channel, port, value)
    schedule.hint(PICK_TIE_CYCLE - 4, 0, 51, 1)
    for lane, (entry, hash_value, detour, vc) in PICK_TIES.items():
        flow = flow_for_hash(rng, entry, hash_value)
        schedule.header(PICK_TIE_CYCLE, lane,
                        header_word(rng, entry, detour, flow, vc))

    add_own_decisions(plan, table, weights, schedule)
    schedule.fill_idle("junk", rng)
    return table, weights, schedule.cycles


# -----------------------------------------------------------------------------
# Own decisions of the last three cycles
# -----------------------------------------------------------------------------

OWN_START = PICK_TIE_CYCLE + 25
OWN_TILE = 0
OWN_LANES = tuple(range(model.LANES_PER_TILE * OWN_TILE,
                        model.LANES_PER_TILE * (OWN_TILE + 1)))
OWN_PORTS = (34, 37)
OWN_DECOYS = tuple(port ^ 1 << bit for port in OWN_PORTS for bit in range(6))
OWN_SLOT_PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))
OWN_FIRST_GROUP = 24
OWN_DECOY_GROUP = OWN_FIRST_GROUP + 4 * len(OWN_SLOT_PAIRS)
OWN_LOOKAHEAD = 4

# own hits of candidates A and B: cycles g-1 and g, then cycle g+1
OWN_MIXES = tuple((early_a, early_b, late_a, late_b)
                  for early_a in range(5) for early_b in range(5 - early_a)
                  for late_a in range(3) for late_b in range(3 - late_a))

# mix, A in the lower slot, equal values
OWN_CORNERS = frozenset((mix, a_lower, tie) for mix in OWN_MIXES
                        for a_lower in (True, False) for tie in (True, False))


def own_other(port):
    return OWN_PORTS[1 - OWN_PORTS.index(port)]


def own_steps():
    # The margin is the second port's value less the first port's. Both lanes
    # see the same margin, so a margin of one sends both to the same port.
    first, second = OWN_PORTS
    steps = []
    for ports in ((first, first), (first, second), (second, second),
                  (first, None), (second, None), (None, None)):
        steps.append((ports, 0))
        live = set(ports) - {None}
        if live == {first}:
            steps.append((ports, 1))
        elif live == {second}:
            steps.append((ports, -1))
    return tuple(steps)


OWN_STEPS = own_steps()


def own_lower(port, margin):
    return port if margin == 0 else own_other(port)


def own_corner(window, port, margin, first):
    early = window[0] + window[1]
    late = window[2]
    second = own_other(first)
    mix = (early.count(first), early.count(second),
           late.count(first), late.count(second))
    return mix, own_lower(port, margin) == first, margin == 0


@functools.lru_cache(maxsize=None)
def own_lane_options(window, port, margin):
    if port is None:
        return ((None, None),)
    return tuple((own_corner(window, port, margin, first), first)
                 for first in OWN_PORTS)


def own_best_firsts(window, step, covered):
    ports, margin = step
    best = None
    for choice in itertools.product(*(own_lane_options(window, port, margin)
                                      for port in ports)):
        new = {corner for corner, _ in choice
               if corner is not None and corner not in covered}
        if best is None or len(new) > len(best[0]):
            best = (new, choice)
    return best


def own_search(history, covered):
    # Sequence of up to OWN_LOOKAHEAD steps that reaches the most new corners
    # a cycle. Four steps always reach one, since a window is three cycles.
    best = None

    def walk(history, covered, sequence, reached):
        nonlocal best
        if reached:
            key = (reached / len(sequence), -len(sequence))
            if best is None or key > best[0]:
                best = (key, list(sequence))

        # a step reaches at most two corners, one a lane
        left = OWN_LOOKAHEAD - len(sequence)
        bound = (reached + 2 * left) / OWN_LOOKAHEAD
        if left == 0 or best is not None and bound <= best[0][0]:
            return
        for step in OWN_STEPS:
            new, _ = own_best_firsts(tuple(history[-3:]), step, covered)
            sequence.append(step)
            walk(history + [step[0]], covered | new, sequence,
                 reached + len(new))
            sequence.pop()

    walk(list(history), set(covered), [], 0)
    return best[1]


def plan_own_decisions():
    # Each planned cycle is (ports, margin, lanes), with a lane given as
    # (corner, candidate A) or (None, None) for a decoy.
    history = [(None, None)] * 3
    covered = set()
    plan = []
    while covered != OWN_CORNERS:
        for step in own_search(history, covered):
            new, lanes = own_best_firsts(tuple(history[-3:]), step, covered)
            covered |= new
            plan.append((step[0], step[1], lanes))
            history.append(step[0])
    return plan


def own_group(path_class, lower, pair):
    kind = 2 * path_class + OWN_PORTS.index(lower)
    return OWN_FIRST_GROUP + kind * len(OWN_SLOT_PAIRS) + pair


def own_table(table, rng):
    # Minimal entries carry decoy ports in their non-minimal slots, which the
    # detour bit of their headers leaves out.
    for path_class in (model.MINIMAL, model.NONMINIMAL):
        for lower in OWN_PORTS:
            for pair, (low, high) in enumerate(OWN_SLOT_PAIRS):
                base = model.CLASS_SLOTS * path_class
                slots = {base + low: lower, base + high: own_other(lower)}
                if path_class == model.MINIMAL:
                    slots.update({4 + slot: OWN_DECOYS[(2 * pair + slot)
                                                    % len(OWN_DECOYS)]
                                  for slot in range(4)})
                table[own_group(path_class, lower, pair)] = entry_from_slots(
                    slots, rng)
    for index, port in enumerate(OWN_DECOYS):
        table[OWN_DECOY_GROUP + index] = entry_from_slots(
            {index % model.SLOTS: port}, rng)


def own_classes(plan):
    # A corner reached again is tried in the other class.
    classes = {}
    latest = {}
    toggle = model.MINIMAL
    for index, (_, _, lanes) in enumerate(plan):
        for lane, (corner, _) in enumerate(lanes):
            if corner is None:
                continue
            if corner in latest:
                path_class = 1 - latest[corner]
            else:
                path_class = toggle
                toggle = 1 - toggle
            latest[corner] = path_class
            classes[index, lane] = path_class
    return classes


def own_probe_word(rng, port, margin, first, path_class):
    lower = own_lower(port, margin)
    pair = rng.randrange(len(OWN_SLOT_PAIRS))
    low, high = OWN_SLOT_PAIRS[pair]
    if first == lower:
        starts = [slot for slot in range(4) if not low < slot <= high]
    else:
        starts = list(range(low + 1, high + 1))
    start = rng.choice(starts)
    if path_class == model.MINIMAL:
        hash_value = start | rng.getrandbits(2) << 2
    else:
        hash_value = rng.getrandbits(2) | start << 2
    group = own_group(path_class, lower, pair)
    flow = flow_for_hash(rng, group, hash_value)
    if path_class == model.MINIMAL:
        return header_word(rng, group, 1, flow)
    return header_word(rng, group, 0, flow, rng.randrange(model.VC_MAX))


def add_own_decisions(plan, table, weights, schedule):
    # One own hit must move a value by exactly one unit.
    fields = model.Weights.unpack(weights)
    if fields.wmin or fields.wnonmin:
        raise ValueError("the own-decision stretch needs weights of 1")
    rng = random.Random(107)
    own_table(table, rng)
    classes = own_classes(plan)
    decoys = [OWN_DECOY_GROUP + index for index in range(len(OWN_DECOYS))]
    decoys.append(PICK_NO_SLOT)
    history = [(None, None)] * 3 + [ports for ports, _, _ in plan]

    block = model.AruModel(table, weights)
    outputs = []
    for cycle, inputs in enumerate(schedule.cycles):
        index = cycle - OWN_START
        if 0 <= index < len(plan):
            ports, margin, lanes = plan[index]
            for lane, (port, (_, first)) in enumerate(zip(ports, lanes)):
                if port is None:
                    word = header_word(rng, rng.choice(decoys), detour=0)
                else:
                    word = own_probe_word(rng, port, margin, first,
                                          classes[index, lane])
                schedule.header(cycle, OWN_LANES[lane], word)
            if any(port is not None for port in ports):
                window = history[index:index + 3]
                own_depths(rng, schedule, cycle, block, window, margin,
                           fields.hint_weight)
        outputs.append(block.step(inputs))

    # every planned choice as the model makes it
    for index, (ports, _, _) in enumerate(plan):
        made = outputs[OWN_START + index + 7]
        for lane, port in enumerate(ports):
            decision = made[OWN_LANES[lane]]
            if port is not None and decision.port != port:
                raise RuntimeError(f"pick: own-decision cycle {index} lane "
                                   f"{lane} took port {decision.port}, not "
                                   f"{port}")


def own_depths(rng, schedule, cycle, block, window, margin, hint_weight):
    # The gather runs three cycles after the header and reads the counts after
    # the edge that ends the cycle before, so a copy of the model is run two
    # cycles past this one to read them.
    ahead = copy.deepcopy(block)
    for inputs in schedule.cycles[cycle:cycle + 3]:
        ahead.step(inputs)
    tile = ahead.tiles[OWN_TILE]
    recent = [port for ports in window for port in ports]
    first, second = OWN_PORTS
    load = {port: tile.counts[port] + tile.hint[port] * hint_weight
            + recent.count(port) for port in OWN_PORTS}

    # depth of the first port less that of the second
    difference = load[second] - load[first] - margin
    base = rng.randrange(32)
    depths = {first: base + max(difference, 0),
              second: base + max(-difference, 0)}
    if max(depths.values()) > model.DEPTH_MAX:
        raise RuntimeError(f"pick: own-decision depth {depths} out of range")
    for channel, port in zip(rng.sample(range(model.DEPTH_CHANNELS), 2),
                             OWN_PORTS):
        schedule.depth(cycle, channel, port, depths[port])


# -----------------------------------------------------------------------------
# Headers on vc 3
# -----------------------------------------------------------------------------

# Lane n has three entries of its own. On the first the deep minimal port n
# loses to the non-minimal port 16+n. The second has non-minimal slots alone,
# on ports 32+n and 48+n. On the third the minimal port 48+n is the cheaper.
VC3_KINDS = ("nonminimal_wins", "nonminimal_only", "minimal_wins")
VC3_FIRST_GROUP = 0x40
VC3_DEEP = 100
VC3_MIDDLE = 40
VC3_START = 6

# kind, detour, vc
VC3_HEADERS = tuple((kind, detour, vc) for kind in VC3_KINDS
                    for detour in (0, 1) for vc in range(model.VC_MAX + 1))


def vc3_group(lane, kind):
    return VC3_FIRST_GROUP + len(VC3_KINDS) * lane + VC3_KINDS.index(kind)


def vc3_kind(group):
    return VC3_KINDS[(group - VC3_FIRST_GROUP) % len(VC3_KINDS)]


def vc3_outcome(lane, kind, detour, vc):
    # class and port of the decision, None for no-route
    if kind == "minimal_wins":
        return model.MINIMAL, 48 + lane
    if detour or vc == model.VC_MAX:
        return (model.MINIMAL, lane) if kind == "nonminimal_wins" else None
    if kind == "nonminimal_wins":
        return model.NONMINIMAL, 16 + lane
    return model.NONMINIMAL, 48 + lane


def case_pick_vc3():
    rng = random.Random(108)
    table = [0] * model.GROUPS
    for lane in range(model.LANES):
        slots = {"nonminimal_wins": {0: lane, 4: 16 + lane},
                 "nonminimal_only": {5: 32 + lane, 6: 48 + lane},
                 "minimal_wins": {1: 48 + lane, 7: 32 + lane}}
        for kind in VC3_KINDS:
            table[vc3_group(lane, kind)] = entry_from_slots(slots[kind], rng)
    weights = model.Weights(wmin=1, wnonmin=2, hint_weight=1,
                            offset=6).pack()
    schedule = Schedule(VC3_START + len(VC3_HEADERS) + 20)

    # deep minimal ports and middle ones, eight reports a cycle
    reports = ([(lane, VC3_DEEP) for lane in range(model.LANES)]
               + [(32 + lane, VC3_MIDDLE) for lane in range(model.LANES)])
    for index, (port, depth) in enumerate(reports):
        schedule.depth(index // model.DEPTH_CHANNELS,
                       index % model.DEPTH_CHANNELS, port, depth)

    # every kind, detour and vc in every lane, all mixed in each cycle
    planned = {}
    for step in range(len(VC3_HEADERS)):
        cycle = VC3_START + step
        for lane in range(model.LANES):
            kind, detour, vc = VC3_HEADERS[(step + lane) % len(VC3_HEADERS)]
            schedule.header(cycle, lane, header_word(
                rng, vc3_group(lane, kind), detour, vc=vc))
            planned[cycle, lane] = vc3_outcome(lane, kind, detour, vc)
    schedule.fill_idle("junk", rng)

    outputs = run_model(table, weights, schedule.cycles)
    for (cycle, lane), outcome in planned.items():
        decision = outputs[cycle + 7][lane]
        made = (decision.path_class, decision.port) if decision.routed \
            else None
        if made != outcome:
            raise RuntimeError(f"pick_vc3: cycle {cycle} lane {lane} made "
                               f"{made}, not {outcome}")
    return table, weights, schedule.cycles


# -----------------------------------------------------------------------------
# Writing
# -----------------------------------------------------------------------------

CASES = {
    "workload": case_workload,
    "partial": case_partial,
    "idle": case_idle,
    "hotport": case_hotport,
    "pick": case_pick,
    "pick_vc3": case_pick_vc3,
    "after_reset": case_after_reset,
}


def run_model(table, weights, cycles):
    block = model.AruModel(table, weights)
    return [block.step(inputs) for inputs in cycles]


def check_case(name, cycles, outputs):
    headers = sum(sum(inputs.hdr_valid) for inputs in cycles)
    decisions = sum(d is not None for lanes in outputs for d in lanes)
    if headers != decisions:
        raise RuntimeError(f"{name}: {headers} headers but {decisions} "
                           f"decisions")
    if any(any(inputs.hdr_valid) for inputs in cycles[-IDLE_TAIL_MIN:]):
        raise RuntimeError(f"{name}: fewer than {IDLE_TAIL_MIN} idle cycles "
                           f"at the end")


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(folder, name, table, weights, cycles):
    outputs = run_model(table, weights, cycles)
    check_case(name, cycles, outputs)
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "table.hex", [f"{entry:016x}" for entry in table])
    write_lines(folder / "weights.hex", [f"{weights:08x}"])
    write_lines(folder / "length.hex", [f"{len(cycles):08x}"])
    write_lines(folder / "stim.hex", [pack_stim(inputs) for inputs in cycles])
    write_lines(folder / "expect.hex",
                [pack_expect(decisions) for decisions in outputs])
    return outputs


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the playback cases.")
    parser.add_argument("--out", type=Path, default=CASES_DIR,
                        help="folder that receives one folder a case")
    parser.add_argument("cases", nargs="*", metavar="CASE",
                        help="cases to write, all when none is named")
    args = parser.parse_args(argv)
    unknown = sorted(set(args.cases) - set(CASES))
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}; the cases are "
                     f"{', '.join(CASES)}")

    for name in args.cases or CASES:
        table, weights, cycles = CASES[name]()
        outputs = write_case(args.out / name, name, table, weights, cycles)
        decisions = [d for lanes in outputs for d in lanes if d is not None]
        nonminimal = sum(d.path_class for d in decisions)
        no_route = sum(d.no_route for d in decisions)
        print(f"{name:12s} {len(cycles):5d} cycles {len(decisions):6d} "
              f"decisions {nonminimal:6d} non-minimal {no_route:5d} no-route")
    return 0


if __name__ == "__main__":
    sys.exit(main())

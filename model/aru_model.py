# =============================================================================
# aru_model.py : cycle-exact reference model of the routing unit
# =============================================================================

from collections import deque
from dataclasses import dataclass, field, replace

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

TILES = 8
LANES_PER_TILE = 2
LANES = TILES * LANES_PER_TILE
PORTS = 64
GROUPS = 256
SLOTS = 8
CLASS_SLOTS = 4
DEPTH_CHANNELS = 8
HINT_CHANNELS = 2
RETIRE_DELAY = 16

DEPTH_MAX = 127
VC_MAX = 3
INFLIGHT_MASK = (1 << 9) - 1

MINIMAL = 0
NONMINIMAL = 1

# -----------------------------------------------------------------------------
# Field layouts
# -----------------------------------------------------------------------------


@dataclass(frozen=True)
class Header:
    group: int
    detour: int
    vc: int
    tag: int
    flow: int

    @classmethod
    def unpack(cls, word):
        return cls(group=word & 0xFF,
                   detour=(word >> 8) & 0x1,
                   vc=(word >> 9) & 0x3,
                   tag=(word >> 11) & 0x3F,
                   flow=(word >> 24) & 0xFF)

    def pack(self):
        return (self.group
                | self.detour << 8
                | self.vc << 9
                | self.tag << 11
                | self.flow << 24)


@dataclass(frozen=True)
class Decision:
    port: int
    path_class: int
    vc: int
    no_route: int
    tag: int

    @classmethod
    def unpack(cls, word):
        return cls(port=word & 0x3F,
                   path_class=(word >> 6) & 0x1,
                   vc=(word >> 7) & 0x3,
                   no_route=(word >> 9) & 0x1,
                   tag=(word >> 10) & 0x3F)

    def pack(self):
        return (self.port
                | self.path_class << 6
                | self.vc << 7
                | self.no_route << 9
                | self.tag << 10)

    @property
    def routed(self):
        return not self.no_route


@dataclass(frozen=True)
class Weights:
    wmin: int
    wnonmin: int
    hint_weight: int
    offset: int

    @classmethod
    def unpack(cls, register):
        return cls(wmin=register & 0x7,
                   wnonmin=(register >> 4) & 0x7,
                   hint_weight=(register >> 8) & 0x7,
                   offset=(register >> 16) & 0xFF)

    def pack(self):
        return (self.wmin
                | self.wnonmin << 4
                | self.hint_weight << 8
                | self.offset << 16)

    def weighted(self, path_class, cost):
        if path_class == MINIMAL:
            return (self.wmin + 1) * cost
        return (self.wnonmin + 1) * cost + self.offset


def slot_valid(entry, slot):
    return (entry >> (8 * slot + 7)) & 0x1


def slot_port(entry, slot):
    return (entry >> (8 * slot)) & 0x3F


# -----------------------------------------------------------------------------
# Candidate pick
# -----------------------------------------------------------------------------


@dataclass(frozen=True)
class Candidate:
    path_class: int
    slot: int
    port: int


def slot_hash(header):
    flow = header.flow
    group = header.group
    return (flow & 0xF) ^ (flow >> 4) ^ (group & 0xF) ^ (group >> 4)


def class_candidates(entry, path_class, start):
    base = CLASS_SLOTS * path_class
    found = []
    for step in range(CLASS_SLOTS):
        slot = base + (start + step) % CLASS_SLOTS
        if slot_valid(entry, slot) and len(found) < 2:
            found.append(Candidate(path_class, slot, slot_port(entry, slot)))
    return found


def pick_candidates(entry, header):
    hash_value = slot_hash(header)
    minimal = class_candidates(entry, MINIMAL, hash_value & 0x3)
    nonminimal = class_candidates(entry, NONMINIMAL, hash_value >> 2)
    return minimal, nonminimal


# -----------------------------------------------------------------------------
# Choice
# -----------------------------------------------------------------------------


def best_of_class(valued):
    return min(valued, key=lambda item: (item[0], item[1].slot))


def takes_detour(header):
    # A header on the highest channel has none left for a non-minimal hop.
    return header.detour or header.vc == VC_MAX


def choose(header, minimal, nonminimal):
    if takes_detour(header):
        chosen = best_of_class(minimal)[1] if minimal else None
    elif minimal and nonminimal:
        best_minimal = best_of_class(minimal)
        best_nonminimal = best_of_class(nonminimal)
        if best_minimal[0] <= best_nonminimal[0]:
            chosen = best_minimal[1]
        else:
            chosen = best_nonminimal[1]
    elif minimal:
        chosen = best_of_class(minimal)[1]
    elif nonminimal:
        chosen = best_of_class(nonminimal)[1]
    else:
        chosen = None

    if chosen is None:
        return Decision(port=0, path_class=MINIMAL, vc=header.vc,
                        no_route=1, tag=header.tag)
    vc = header.vc
    if chosen.path_class == NONMINIMAL:
        vc = min(vc + 1, VC_MAX)
    return Decision(port=chosen.port, path_class=chosen.path_class, vc=vc,
                    no_route=0, tag=header.tag)


# -----------------------------------------------------------------------------
# Broadcast
# -----------------------------------------------------------------------------


def broadcast_slot(decision):
    if decision is None or not decision.routed:
        return 0
    return 0x80 | decision.path_class << 6 | decision.port


def broadcast_slot_port(slot):
    return slot & 0x3F if slot & 0x80 else None


@dataclass
class PortState:
    update: int = 0
    hint: int = 0
    depth: int = 0


@dataclass
class Broadcast:
    port_state: list = field(
        default_factory=lambda: [PortState() for _ in range(PORTS)])
    new_slots: list = field(default_factory=lambda: [0] * LANES)
    retire_slots: list = field(default_factory=lambda: [0] * LANES)


# -----------------------------------------------------------------------------
# Block inputs of one cycle
# -----------------------------------------------------------------------------


@dataclass
class CycleInputs:
    hdr_valid: list = field(default_factory=lambda: [0] * LANES)
    hdr_data: list = field(default_factory=lambda: [0] * LANES)
    dep_valid: list = field(default_factory=lambda: [0] * DEPTH_CHANNELS)
    dep_port: list = field(default_factory=lambda: [0] * DEPTH_CHANNELS)
    dep_depth: list = field(default_factory=lambda: [0] * DEPTH_CHANNELS)
    hint_valid: list = field(default_factory=lambda: [0] * HINT_CHANNELS)
    hint_port: list = field(default_factory=lambda: [0] * HINT_CHANNELS)
    hint_level: list = field(default_factory=lambda: [0] * HINT_CHANNELS)


@dataclass(frozen=True)
class LaneWork:
    header: Header
    entry: int = 0
    minimal: tuple = ()
    nonminimal: tuple = ()
    gathered: tuple = ()
    costs: tuple = ()

    @property
    def candidates(self):
        return self.minimal + self.nonminimal


# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------


class Tile:

    def __init__(self, index):
        self.index = index
        self.own_lanes = range(LANES_PER_TILE * index,
                               LANES_PER_TILE * (index + 1))

        # load copy and pin registers
        self.depth = [0] * PORTS
        self.hint = [0] * PORTS
        self.new_pins = [0] * LANES
        self.retire_pins = [0] * LANES

        # in-flight counts and own decisions of the last three cycles
        self.counts = [0] * PORTS
        self.recent_own = deque([[] for _ in range(3)], maxlen=3)

        # lane stages T1 to T4
        self.t1 = [None] * LANES_PER_TILE
        self.t2 = [None] * LANES_PER_TILE
        self.t3 = [None] * LANES_PER_TILE
        self.t4 = [None] * LANES_PER_TILE

    def gather(self, work):
        minimal, nonminimal = pick_candidates(work.entry, work.header)
        work = replace(work, minimal=tuple(minimal),
                       nonminimal=tuple(nonminimal))
        gathered = tuple((self.depth[c.port], self.hint[c.port],
                          self.counts[c.port]) for c in work.candidates)
        return replace(work, gathered=gathered)

    def load_cost(self, work, weights):
        costs = tuple(depth + count + hint * weights.hint_weight
                      for depth, hint, count in work.gathered)
        return replace(work, costs=costs)

    def decide(self, work, weights):
        # Own decisions of the three cycles before the choice are not yet in
        # the gathered counts, so they are added here.
        recent_ports = [port for ports in self.recent_own for port in ports]
        valued = []
        for candidate, cost in zip(work.candidates, work.costs):
            cost += recent_ports.count(candidate.port)
            valued.append((weights.weighted(candidate.path_class, cost),
                           candidate))
        minimal = valued[:len(work.minimal)]
        nonminimal = valued[len(work.minimal):]
        return choose(work.header, minimal, nonminimal)

    def step(self, t1_next, broadcast, weights):
        # lane stages
        t4_next = [None if work is None else self.decide(work, weights)
                   for work in self.t3]
        t3_next = [None if work is None else self.load_cost(work, weights)
                   for work in self.t2]
        t2_next = [None if work is None else self.gather(work)
                   for work in self.t1]

        # in-flight counts
        for decision in self.t4:
            if decision is not None and decision.routed:
                self.counts[decision.port] += 1
        for lane in range(LANES):
            port = broadcast_slot_port(self.new_pins[lane])
            if port is not None and lane not in self.own_lanes:
                self.counts[port] += 1
            port = broadcast_slot_port(self.retire_pins[lane])
            if port is not None:
                self.counts[port] -= 1
        self.counts = [count & INFLIGHT_MASK for count in self.counts]

        # load copy and slot pins
        for port, state in enumerate(broadcast.port_state):
            if state.update:
                self.depth[port] = state.depth
                self.hint[port] = state.hint
        self.new_pins = list(broadcast.new_slots)
        self.retire_pins = list(broadcast.retire_slots)

        # stage registers
        self.recent_own.append([d.port for d in t4_next
                                if d is not None and d.routed])
        self.t4 = t4_next
        self.t3 = t3_next
        self.t2 = t2_next
        self.t1 = list(t1_next)


# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------


class AruModel:

    def __init__(self, table, weights):
        if len(table) != GROUPS:
            raise ValueError(f"table has {len(table)} entries, not {GROUPS}")
        self.table = list(table)
        self.weights = Weights.unpack(weights)
        self.cycle = 0

        # top state
        self.depth = [0] * PORTS
        self.hint = [0] * PORTS
        self.report_registers = CycleInputs()
        self.broadcast = Broadcast()
        self.new_slot_delay = deque([[0] * LANES for _ in range(RETIRE_DELAY)],
                                    maxlen=RETIRE_DELAY)

        # lane front end and decision port
        self.h1 = [None] * LANES
        self.h2 = [None] * LANES
        self.d1 = [None] * LANES

        self.tiles = [Tile(index) for index in range(TILES)]

    def merge_reports(self, reports):
        depth = list(self.depth)
        hint = list(self.hint)
        for channel in range(DEPTH_CHANNELS):
            if reports.dep_valid[channel]:
                depth[reports.dep_port[channel]] = min(
                    reports.dep_depth[channel], DEPTH_MAX)
        for channel in range(HINT_CHANNELS):
            if reports.hint_valid[channel]:
                hint[reports.hint_port[channel]] = reports.hint_level[channel]
        return depth, hint

    def step(self, inputs):
        # Each register is loaded from the value its source held during this
        # cycle, so every source is read before it is written.
        decisions = list(self.d1)

        # decision port and new slots, both from the T4 registers
        made_last_cycle = [tile.t4[lane] for tile in self.tiles
                           for lane in range(LANES_PER_TILE)]
        self.d1 = made_last_cycle
        new_slots = [broadcast_slot(decision) for decision in made_last_cycle]

        # tiles
        for tile in self.tiles:
            tile.step([self.h2[lane] for lane in tile.own_lanes],
                      self.broadcast, self.weights)

        # merge and broadcast
        depth, hint = self.merge_reports(self.report_registers)
        port_state = [PortState(update=int(depth[p] != self.depth[p]
                                           or hint[p] != self.hint[p]),
                                hint=hint[p], depth=depth[p])
                      for p in range(PORTS)]
        retire_slots = self.new_slot_delay[0]
        self.new_slot_delay.append(new_slots)
        self.broadcast = Broadcast(port_state, new_slots, retire_slots)
        self.depth = depth
        self.hint = hint
        self.report_registers = inputs

        # table read and header port
        self.h2 = [None if work is None
                   else LaneWork(work.header, self.table[work.header.group])
                   for work in self.h1]
        self.h1 = [LaneWork(Header.unpack(inputs.hdr_data[lane]))
                   if inputs.hdr_valid[lane] else None
                   for lane in range(LANES)]

        self.cycle += 1
        return decisions


def port_values(decisions):
    dec_valid = 0
    dec_data = 0
    for lane, decision in enumerate(decisions):
        if decision is not None:
            dec_valid |= 1 << lane
            dec_data |= decision.pack() << (16 * lane)
    return dec_valid, dec_data

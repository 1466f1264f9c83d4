# =============================================================================
# test_model.py : hand-worked checks of the reference model
# =============================================================================

import itertools
import sys
from dataclasses import dataclass
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import aru_model as model  # noqa: E402
import gen_cases  # noqa: E402
from aru_model import AruModel, CycleInputs, Decision  # noqa: E402

# -----------------------------------------------------------------------------
# Tables, headers and runs
# -----------------------------------------------------------------------------


def entry(slots):
    return sum((0x80 | port) << (8 * slot) for slot, port in slots.items())


def table_with(entries):
    table = [0] * model.GROUPS
    for group, slots in entries.items():
        table[group] = entry(slots)
    return table


def header(group, flow=0, detour=0, vc=0, tag=0):
    return group | detour << 8 | vc << 9 | tag << 11 | flow << 24


def flow_for(group, hash_value):
    return hash_value ^ (group & 0xF) ^ (group >> 4)


def weights(wmin=0, wnonmin=0, hint_weight=0, offset=0):
    return wmin | wnonmin << 4 | hint_weight << 8 | offset << 16


def run(table, cycles, headers=(), depths=(), hints=(), weight_register=0,
        watch=None):
    stimulus = [CycleInputs() for _ in range(cycles)]
    for cycle, lane, word in headers:
        stimulus[cycle].hdr_valid[lane] = 1
        stimulus[cycle].hdr_data[lane] = word
    for cycle, channel, port, value in depths:
        stimulus[cycle].dep_valid[channel] = 1
        stimulus[cycle].dep_port[channel] = port
        stimulus[cycle].dep_depth[channel] = value
    for cycle, channel, port, level in hints:
        stimulus[cycle].hint_valid[channel] = 1
        stimulus[cycle].hint_port[channel] = port
        stimulus[cycle].hint_level[channel] = level
    block = AruModel(table, weight_register)
    outputs = []
    for cycle, inputs in enumerate(stimulus):
        outputs.append(block.step(inputs))
        if watch:
            watch(cycle, block)
    return outputs


def ports(outputs, cycle, lanes):
    return [outputs[cycle][lane].port for lane in lanes]


# Minimal slots 0 and 1 on ports 7 and 8: at equal cost port 7 wins, so the
# chosen port shows whether port 7 carries more load than port 8.
PROBE = 0x40
PROBE_TABLE = {PROBE: {0: 7, 1: 8}, 0x41: {0: 7}, 0x42: {}}

# -----------------------------------------------------------------------------
# Latency and field layouts
# -----------------------------------------------------------------------------


def test_decision_seven_cycles_after_acceptance():
    table = table_with({0x35: {2: 17}})
    # bits 23 to 17 set, which the block ignores
    word = 0x00FF5435
    outputs = run(table, 12, headers=[(2, 9, word)])
    for cycle, lanes in enumerate(outputs):
        for lane, decision in enumerate(lanes):
            if (cycle, lane) == (9, 9):
                assert decision.pack() == 0xA911
            else:
                assert decision is None


def test_decisions_keep_header_order():
    table = table_with({group: {0: group} for group in range(1, 6)})
    headers = [(cycle, 4, header(cycle + 1, tag=cycle)) for cycle in range(5)]
    outputs = run(table, 14, headers=headers)
    assert [outputs[cycle][4].tag for cycle in range(7, 12)] == [0, 1, 2, 3, 4]
    assert ports(outputs, 11, [4]) == [5]


def test_stim_line_bit_positions():
    inputs = CycleInputs()
    inputs.hdr_valid[0] = 1
    inputs.hdr_data[15] = 0x12345678
    inputs.dep_valid[7] = 1
    inputs.dep_port[7] = 0x3F
    inputs.dep_depth[7] = 0xAB
    inputs.hint_valid[1] = 1
    inputs.hint_port[1] = 0x2A
    inputs.hint_level[1] = 3
    value = (1 | 0x12345678 << 496 | 1 << 535 | 0x3F << 578 | 0xAB << 640
             | 1 << 649 | 0x2A << 656 | 3 << 664)
    line = gen_cases.pack_stim(inputs)
    assert line == f"{value:0167x}"
    assert gen_cases.unpack_stim(line) == inputs


def test_expect_line_bit_positions():
    decisions = [None] * model.LANES
    decisions[3] = Decision.unpack(0xA911)
    assert gen_cases.pack_expect(decisions) == f"{0xA911 << 64 | 1 << 3:068x}"

# -----------------------------------------------------------------------------
# Candidate pick
# -----------------------------------------------------------------------------


def test_hash_of_flow_and_group():
    fields = model.Header.unpack(header(0x5C, flow=0xA7))
    assert model.slot_hash(fields) == 0x4


def test_candidates_search_circularly_from_start():
    slots = entry({1: 11, 3: 13, 4: 14, 6: 16})
    group = 0x5C
    minimal, nonminimal = model.pick_candidates(
        slots, model.Header.unpack(header(group, flow=0xA7)))
    assert [c.slot for c in minimal] == [1, 3]
    assert [c.slot for c in nonminimal] == [6, 4]

    fields = model.Header.unpack(header(group, flow=flow_for(group, 0x2)))
    minimal, nonminimal = model.pick_candidates(slots, fields)
    assert [c.slot for c in minimal] == [3, 1]
    assert [c.slot for c in nonminimal] == [4, 6]


@pytest.mark.parametrize("slot", range(8))
def test_single_valid_slot_found_from_every_start(slot):
    slots = entry({slot: 30 + slot})
    for hash_value in range(16):
        fields = model.Header.unpack(header(3, flow=flow_for(3, hash_value)))
        minimal, nonminimal = model.pick_candidates(slots, fields)
        assert [c.slot for c in minimal + nonminimal] == [slot]

# -----------------------------------------------------------------------------
# Cost and choice
# -----------------------------------------------------------------------------


def test_equal_values_go_to_lower_slot_number():
    # start at slot 2 makes slot 2 candidate A and slot 0 candidate B
    group = 0x10
    table = table_with({group: {0: 3, 2: 17}})
    word = header(group, flow=flow_for(group, 0x2))
    outputs = run(table, 10, headers=[(0, 0, word)])
    assert ports(outputs, 7, [0]) == [3]

    outputs = run(table, 10, headers=[(0, 0, word)], depths=[(0, 0, 3, 1)])
    assert ports(outputs, 7, [0]) == [17]


def test_weighted_choice_between_classes():
    # W_min 3, W_nonmin 2, hint weight 3, offset 5: port 7 at depth 5 costs
    # 15 and port 8 at depth 2 with hint 1 costs 2 x 5 + 5 = 15
    table = table_with({0x20: {0: 7, 4: 8}})
    register = weights(wmin=2, wnonmin=1, hint_weight=3, offset=5)
    hints = [(0, 0, 8, 1)]
    tie = run(table, 10, [(0, 0, header(0x20, vc=1))],
              [(0, 0, 7, 5), (0, 1, 8, 2)], hints, register)
    assert tie[7][0] == Decision(port=7, path_class=0, vc=1, no_route=0,
                                 tag=0)

    dearer = run(table, 10, [(0, 0, header(0x20, vc=1, tag=9))],
                 [(0, 0, 7, 6), (0, 1, 8, 2)], hints, register)
    assert dearer[7][0] == Decision(port=8, path_class=1, vc=2, no_route=0,
                                    tag=9)

    detour = run(table, 10, [(0, 0, header(0x20, detour=1, vc=1))],
                 [(0, 0, 7, 60)], (), register)
    assert detour[7][0] == Decision(port=7, path_class=0, vc=1, no_route=0,
                                    tag=0)


def test_vc_3_header_routed_as_detour():
    # Port 7 at depth 6 loses to port 8 at depth 0, so the non-minimal value
    # wins wherever the header may take it. Entry 0x21 has non-minimal slots
    # alone. Lane 4c+v sends vc v, with detour set in c = 1 and 3.
    table = table_with({0x20: {0: 7, 4: 8}, 0x21: {5: 9, 6: 10}})
    headers = []
    for lane in range(model.LANES):
        group = 0x20 if lane < 8 else 0x21
        detour = lane // 4 % 2
        headers.append((0, lane, header(group, detour=detour, vc=lane % 4,
                                        tag=lane)))
    outputs = run(table, 10, headers, depths=[(0, 0, 7, 6)])
    made = outputs[7]

    for vc in range(3):
        assert made[vc] == Decision(port=8, path_class=1, vc=vc + 1,
                                    no_route=0, tag=vc)
        assert made[8 + vc] == Decision(port=9, path_class=1, vc=vc + 1,
                                        no_route=0, tag=8 + vc)
    assert made[3] == Decision(port=7, path_class=0, vc=3, no_route=0,
                               tag=3)
    assert made[11] == Decision(port=0, path_class=0, vc=3, no_route=1,
                                tag=11)
    for vc in range(4):
        assert made[4 + vc] == Decision(port=7, path_class=0, vc=vc,
                                        no_route=0, tag=4 + vc)
        assert made[12 + vc] == Decision(port=0, path_class=0, vc=vc,
                                         no_route=1, tag=12 + vc)


def test_single_class_and_no_route():
    table = table_with({0x30: {5: 21}, 0x31: {}, 0x32: {6: 22}})
    headers = [(0, 0, header(0x30, vc=2, tag=4)),
               (0, 2, header(0x31, vc=2, tag=5)),
               (0, 4, header(0x32, detour=1, vc=1, tag=6))]
    outputs = run(table, 10, headers, weight_register=weights(offset=200))
    assert outputs[7][0] == Decision(port=21, path_class=1, vc=3, no_route=0,
                                     tag=4)
    assert outputs[7][2] == Decision(port=0, path_class=0, vc=2, no_route=1,
                                     tag=5)
    assert outputs[7][4] == Decision(port=0, path_class=0, vc=1, no_route=1,
                                     tag=6)
    assert outputs[7][4].pack() == 0x1A80

# -----------------------------------------------------------------------------
# Load inputs
# -----------------------------------------------------------------------------


def test_report_seen_by_header_of_same_cycle():
    # tiles 0 and 1, so that neither decision reaches the other in time
    table = table_with(PROBE_TABLE)
    outputs = run(table, 16,
                  headers=[(4, 0, header(PROBE)), (5, 2, header(PROBE))],
                  depths=[(5, 0, 7, 1)])
    assert ports(outputs, 11, [0]) == [7]
    assert ports(outputs, 12, [2]) == [8]


def test_report_reaches_top_and_copies_on_time():
    # values after the edge that ends each cycle
    seen = {}

    def watch(cycle, block):
        seen[cycle] = (block.depth[7], block.tiles[3].depth[7])

    run(table_with({}), 6, depths=[(1, 0, 7, 9)], watch=watch)
    assert seen[1] == (0, 0)
    assert seen[2] == (9, 0)
    assert seen[3] == (9, 9)


def test_depth_saturates_and_highest_channel_wins():
    table = table_with({PROBE: {0: 7, 4: 8}, 0x41: {0: 7, 1: 8}})
    saturated = run(table, 10, [(0, 0, header(PROBE))],
                    [(0, 0, 7, 200), (0, 1, 8, 127)])
    assert saturated[7][0].path_class == 0
    deeper = run(table, 10, [(0, 0, header(PROBE))],
                 [(0, 0, 7, 200), (0, 1, 8, 126)])
    assert deeper[7][0].path_class == 1

    highest = run(table, 10, [(1, 0, header(0x41))],
                  [(0, 2, 7, 9), (0, 5, 7, 0), (0, 6, 8, 0)])
    assert ports(highest, 8, [0]) == [7]
    lowest = run(table, 10, [(1, 0, header(0x41))],
                 [(0, 2, 7, 0), (0, 5, 7, 9)])
    assert ports(lowest, 8, [0]) == [8]


def test_depth_and_hint_on_one_port_both_apply():
    table = table_with(PROBE_TABLE)
    register = weights(hint_weight=2)
    outputs = run(table, 10, [(0, 0, header(PROBE))], [(0, 0, 8, 5)],
                  [(0, 1, 8, 1), (0, 0, 7, 3)], register)
    # port 7 costs 6 from its hint, port 8 costs 5 + 2
    assert ports(outputs, 7, [0]) == [7]


def test_highest_hint_channel_wins():
    table = table_with(PROBE_TABLE)
    outputs = run(table, 10, [(0, 0, header(PROBE))],
                  hints=[(0, 0, 7, 3), (0, 1, 7, 0)],
                  weight_register=weights(hint_weight=2))
    assert ports(outputs, 7, [0]) == [7]

# -----------------------------------------------------------------------------
# In-flight accounting
# -----------------------------------------------------------------------------


def test_t4_loop_sees_both_lanes_of_previous_cycle():
    table = table_with(PROBE_TABLE)
    headers = [(cycle, lane, header(PROBE))
               for cycle in range(5) for lane in (0, 1)]
    outputs = run(table, 16, headers)
    chosen = [ports(outputs, 7 + cycle, [0, 1]) for cycle in range(5)]
    assert chosen == [[7, 7], [8, 8], [7, 7], [8, 8], [7, 7]]


def test_other_tile_first_sees_decision_four_cycles_later():
    # decision of tile 0 made in cycle 5, probes gathered in cycles 8 and 9
    table = table_with(PROBE_TABLE)
    outputs = run(table, 16, headers=[(0, 0, header(0x41)),
                                      (5, 2, header(PROBE)),
                                      (6, 4, header(PROBE))])
    assert ports(outputs, 7, [0]) == [7]
    assert ports(outputs, 12, [2]) == [7]
    assert ports(outputs, 13, [4]) == [8]


def test_count_edges_of_own_and_other_tiles():
    counts = {}

    def watch(cycle, block):
        counts[cycle] = (block.tiles[0].counts[7], block.tiles[1].counts[7])

    run(table_with(PROBE_TABLE), 30, headers=[(0, 0, header(0x41))],
        watch=watch)
    own = [cycle for cycle, (value, _) in counts.items() if value]
    other = [cycle for cycle, (_, value) in counts.items() if value]
    assert own == list(range(6, 24))
    assert other == list(range(8, 24))
    assert all(value in (0, 1) for pair in counts.values() for value in pair)


def test_retire_sixteen_cycles_after_broadcast():
    # decision made in cycle 5 is subtracted at the end of cycle 24
    table = table_with(PROBE_TABLE)
    outputs = run(table, 34, headers=[(0, 0, header(0x41)),
                                      (21, 2, header(PROBE)),
                                      (22, 4, header(PROBE))])
    assert ports(outputs, 28, [2]) == [8]
    assert ports(outputs, 29, [4]) == [7]


def test_no_route_never_in_flight():
    # no-route decisions made in cycle 5, probes decided in cycles 8 and 13
    counts = []
    slots = []

    def watch(cycle, block):
        counts.append(sum(tile.counts[0] for tile in block.tiles))
        slots.append(any(block.broadcast.new_slots))

    table = table_with({**PROBE_TABLE, 0x43: {0: 0, 1: 1}})
    outputs = run(table, 17, headers=[(0, 0, header(0x42)),
                                      (0, 1, header(0x42)),
                                      (3, 0, header(0x43)),
                                      (8, 2, header(0x43))], watch=watch)
    assert outputs[7][0].no_route == 1
    assert outputs[7][1].no_route == 1
    assert ports(outputs, 10, [0]) == [0]
    assert ports(outputs, 15, [2]) == [0]
    assert counts[:9] == [0] * 9
    assert slots[:9] == [False] * 9


def test_count_passes_31():
    # 48 decisions on port 7 from cycles 5 to 7, probe of tile 0 gathered in
    # cycle 14 against port 8 at depth 47
    table = table_with(PROBE_TABLE)
    headers = [(cycle, lane, header(0x41))
               for cycle in range(3) for lane in range(model.LANES)]
    counts = {}

    def watch(cycle, block):
        counts[cycle] = [tile.counts[7] for tile in block.tiles]

    outputs = run(table, 20, headers + [(11, 0, header(PROBE))],
                  depths=[(11, 0, 8, 47)], watch=watch)
    assert counts[10] == [48] * model.TILES
    assert ports(outputs, 18, [0]) == [8]


def test_depth_report_never_clears_count():
    counts = {}

    def watch(cycle, block):
        counts[cycle] = [tile.counts[7] for tile in block.tiles]

    run(table_with(PROBE_TABLE), 24, headers=[(0, 0, header(0x41))],
        depths=[(6, 0, 7, 0), (8, 1, 7, 3), (10, 2, 7, 127)], watch=watch)
    assert counts[12] == [1] * model.TILES
    assert counts[23] == [1] * model.TILES

# -----------------------------------------------------------------------------
# Generated cases
# -----------------------------------------------------------------------------


def read_case(name):
    folder = gen_cases.CASES_DIR / name
    lines = {path.stem: path.read_text().split()
             for path in folder.glob("*.hex")}
    return lines


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_expect_matches_model(name):
    lines = read_case(name)
    assert int(lines["length"][0], 16) == len(lines["stim"])
    assert len(lines["expect"]) == len(lines["stim"])
    table = [int(value, 16) for value in lines["table"]]
    block = AruModel(table, int(lines["weights"][0], 16))
    for stim, expect in zip(lines["stim"], lines["expect"]):
        decisions = block.step(gen_cases.unpack_stim(stim))
        assert gen_cases.pack_expect(decisions) == expect


def test_cases_regenerate_byte_for_byte(tmp_path):
    gen_cases.main(["--out", str(tmp_path)])
    for name in gen_cases.CASES:
        for path in sorted((gen_cases.CASES_DIR / name).glob("*.hex")):
            rebuilt = tmp_path / name / path.name
            assert rebuilt.read_bytes() == path.read_bytes(), rebuilt


def test_hotport_probes_tie_in_every_tile():
    lines = read_case("hotport")
    for cycle, hot in ((gen_cases.HOT_FIRST_PROBE, gen_cases.HOT_PORT),
                       (gen_cases.HOT_SECOND_PROBE,
                        gen_cases.HOT_NONMINIMAL_PORT)):
        word = int(lines["expect"][cycle + 7], 16)
        assert word & 0xFFFF == 0xFFFF
        chosen = [(word >> (16 + 16 * lane)) & 0x3F
                  for lane in range(model.LANES)]
        assert chosen == [hot, gen_cases.COLD_PORT] * model.TILES


def test_pick_single_slot_entries_leave_through_that_slot():
    lines = read_case("pick")
    table = [int(value, 16) for value in lines["table"]]
    checked = 0
    for cycle, stim in enumerate(lines["stim"][:-7]):
        inputs = gen_cases.unpack_stim(stim)
        result = int(lines["expect"][cycle + 7], 16)
        for lane in range(model.LANES):
            fields = model.Header.unpack(inputs.hdr_data[lane])
            if not inputs.hdr_valid[lane] or fields.group >= 8:
                continue
            valid = [slot for slot in range(8)
                     if table[fields.group] >> (8 * slot + 7) & 1]
            decision = Decision.unpack(result >> (16 + 16 * lane) & 0xFFFF)
            if model.takes_detour(fields) and valid[0] >= 4:
                assert decision.no_route == 1
            else:
                assert decision.port == table[fields.group] >> (8 * valid[0]) \
                    & 0x3F
            checked += 1
    assert checked >= 3 * 4 * 16


def test_pick_vc3_headers_in_every_lane():
    lines = read_case("pick_vc3")
    seen = {lane: set() for lane in range(model.LANES)}
    for cycle, stim in enumerate(lines["stim"][:-7]):
        inputs = gen_cases.unpack_stim(stim)
        result = int(lines["expect"][cycle + 7], 16)
        for lane in range(model.LANES):
            if not inputs.hdr_valid[lane]:
                continue
            fields = model.Header.unpack(inputs.hdr_data[lane])
            kind = gen_cases.vc3_kind(fields.group)
            decision = Decision.unpack(result >> (16 + 16 * lane) & 0xFFFF)
            seen[lane].add((kind, fields.detour, fields.vc))
            if fields.detour or kind == "minimal_wins":
                continue
            if fields.vc < 3:
                port = 16 + lane if kind == "nonminimal_wins" else 48 + lane
                assert decision == Decision(port=port, path_class=1,
                                            vc=fields.vc + 1, no_route=0,
                                            tag=fields.tag)
            elif kind == "nonminimal_wins":
                assert decision == Decision(port=lane, path_class=0, vc=3,
                                            no_route=0, tag=fields.tag)
            else:
                assert decision == Decision(port=0, path_class=0, vc=3,
                                            no_route=1, tag=fields.tag)
    for lane in range(model.LANES):
        assert seen[lane] == set(gen_cases.VC3_HEADERS)

# -----------------------------------------------------------------------------
# Own decisions in the pick case
# -----------------------------------------------------------------------------


@dataclass(frozen=True)
class OwnChoice:
    cycle: int
    lane: int
    path_class: int
    mix: tuple
    a_lower: bool
    lead: int
    flips: frozenset

    @property
    def corner(self):
        return self.mix, self.a_lower, self.lead == 0


class OwnHitTile(model.Tile):
    # Splits the own hits into cycles g-1 and g and cycle g+1, can misread
    # them, and records every choice between two candidates of one class
    # with the single-count changes that would turn it.

    def __init__(self, index, misread=None):
        super().__init__(index)
        self.misread = misread
        self.cycle = 0
        self.choices = []

    def hits(self, port):
        recent = list(self.recent_own)
        early = recent[0].count(port) + recent[1].count(port)
        late = recent[2].count(port)
        if self.misread:
            early, late = self.misread(early, late)
        return early, late

    def value(self, work, weights, shift=None):
        valued = []
        for index, (candidate, cost) in enumerate(zip(work.candidates,
                                                      work.costs)):
            cost += sum(self.hits(candidate.port))
            if shift and shift[0] == index:
                cost += shift[1]
            valued.append((weights.weighted(candidate.path_class, cost),
                           candidate))
        minimal = valued[:len(work.minimal)]
        nonminimal = valued[len(work.minimal):]
        return model.choose(work.header, minimal, nonminimal)

    def decide(self, work, weights):
        decision = self.value(work, weights)
        pair = (work.minimal if decision.path_class == model.MINIMAL
                else work.nonminimal)
        if decision.routed and len(pair) == 2:
            self.record(work, weights, decision, pair)
        return decision

    def record(self, work, weights, decision, pair):
        first = work.candidates.index(pair[0])
        indices = (first, first + 1)
        hits = [self.hits(candidate.port) for candidate in pair]
        values = [work.costs[index] + sum(count)
                  for index, count in zip(indices, hits)]
        flips = set()
        for index, count in zip(indices, hits):
            for delta in (1, -1):
                if sum(count) + delta >= 0 and \
                        self.value(work, weights, (index, delta)) != decision:
                    flips.add((index - first, delta))
        lane = next(lane for lane, item in enumerate(self.t3) if item is work)
        self.choices.append(OwnChoice(
            cycle=self.cycle, lane=lane, path_class=decision.path_class,
            mix=(hits[0][0], hits[1][0], hits[0][1], hits[1][1]),
            a_lower=pair[0].slot < pair[1].slot, lead=values[0] - values[1],
            flips=frozenset(flips)))


# first choice of the stretch, five cycles after its first header
OWN_FIRST_CHOICE = gen_cases.OWN_START + 5


def run_own_stretch(misread=None):
    lines = read_case("pick")
    table = [int(value, 16) for value in lines["table"]]
    block = AruModel(table, int(lines["weights"][0], 16))
    tile = OwnHitTile(gen_cases.OWN_TILE, misread)
    block.tiles[gen_cases.OWN_TILE] = tile
    made = []
    for stim in lines["stim"]:
        tile.cycle = block.cycle
        made.append(gen_cases.pack_expect(
            block.step(gen_cases.unpack_stim(stim))))
    choices = [choice for choice in tile.choices
               if choice.cycle >= OWN_FIRST_CHOICE]
    return choices, made, lines["expect"]


def changed_decisions(made, expect):
    changed = 0
    for cycle in range(OWN_FIRST_CHOICE + 2, len(expect)):
        for lane in range(model.LANES):
            ours = int(made[cycle], 16) >> (16 + 16 * lane) & 0xFFFF
            theirs = int(expect[cycle], 16) >> (16 + 16 * lane) & 0xFFFF
            changed += ours != theirs
    return changed


def test_pick_reaches_every_own_hit_corner():
    choices, made, expect = run_own_stretch()
    assert made == expect

    corners = {(mix, a_lower, tie)
               for mix in itertools.product(range(5), range(5), range(3),
                                            range(3))
               if mix[0] + mix[1] <= 4 and mix[2] + mix[3] <= 2
               for a_lower in (True, False) for tie in (True, False)}
    assert len(corners) == 360
    assert {choice.corner for choice in choices} == corners

    # equal, or the lower slot one unit dearer, and turned by one count
    for choice in choices:
        assert choice.lead in (0, 1 if choice.a_lower else -1)
        assert choice.flips
    assert {choice.path_class for choice in choices} == {0, 1}
    assert {choice.lane for choice in choices} == {0, 1}


# An own-hit count of one value is read one off, in every candidate.
MISREADS = ([("early", count, count + delta) for count in range(5)
             for delta in (1, -1) if count + delta >= 0]
            + [("late", count, count + delta) for count in range(3)
               for delta in (1, -1) if count + delta >= 0])


@pytest.mark.parametrize("stage, count, seen", MISREADS)
def test_pick_catches_misread_own_hits(stage, count, seen):
    def misread(early, late):
        if stage == "early" and early == count:
            early = seen
        if stage == "late" and late == count:
            late = seen
        return early, late

    _, made, expect = run_own_stretch(misread)
    assert changed_decisions(made, expect) > 0

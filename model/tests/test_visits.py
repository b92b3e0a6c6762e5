import random

from skeena.calendar import LaneConfig, check_table
from skeena.gfp import canonical, control_character, decode_stream
from skeena.visits import ROUND_CYCLES, run_calendar, steady_arrivals, visit_cycle_bytes

FC800 = LaneConfig(8, 5, 0x0003)
FC800_SINGLE = LaneConfig(1, 5, 0x0003)


def spread_table():
    table = [None] * 80
    for visit in range(7):
        for lane in range(8):
            table[visit * 80 // 7 + lane] = lane
    return table


def worst_table():
    table = []
    busy = 0
    for run, gap in zip([11] * 5 + [6], [3] * 5 + [4]):
        table += [lane % 8 for lane in range(busy, busy + run)] + [None] * gap
        busy += run
    return table


def lane_characters(lane, count):
    generator = random.Random(lane)
    return [
        control_character(0xBC) if generator.random() < 0.05 else generator.randrange(256)
        for _ in range(count)
    ]


def traffic_for(lanes, rounds, mchar=850):
    count = 4 * (rounds * ROUND_CYCLES * mchar // 1350 // 4 + 8)
    return {lane: steady_arrivals(lane_characters(lane, count), mchar) for lane in lanes}


def test_visit_cycle_bytes():
    header = bytes(8)
    body = bytes(range(67))
    cycles = visit_cycle_bytes(header, body)
    assert [len(cycle) for cycle in cycles] == [16, 8, 8, 8, 8, 8, 8, 11]
    assert [len(cycle) for cycle in visit_cycle_bytes(b"", body)] == [8] * 7 + [11]


def test_eight_fc800_lanes_on_the_spread_table():
    rounds = 8
    traffic = traffic_for(range(8), rounds)
    result = run_calendar(spread_table(), [FC800] * 8, traffic, rounds)

    for lane in range(8):
        lane_result = result.lanes[lane]
        assert lane_result.dropped_words == 0
        assert lane_result.data_blocks + lane_result.pad_blocks == 7 * 8 * rounds
        sent = lane_result.characters_sent
        assert sent == traffic[lane].characters[:len(sent)]
        assert len(sent) >= 850 * rounds * ROUND_CYCLES // 1350 - 128
        decoded = decode_stream(bytes(lane_result.stream))
        assert decoded.characters == [canonical(character) for character in sent]
        assert decoded.frames == 7


def test_link_words_follow_each_lane_stream():
    rounds = 4
    result = run_calendar(spread_table(), [FC800] * 8, traffic_for(range(8), rounds), rounds)
    cycles = [word.cycle for word in result.link_words]
    assert len(set(cycles)) == len(cycles)

    for lane in range(8):
        lane_result = result.lanes[lane]
        words = [word for word in result.link_words if word.lane == lane]
        joined = b"".join(word.data.to_bytes(8, "big") for word in words)
        assert joined == bytes(lane_result.stream[:len(joined)])
        assert len(lane_result.stream) - len(joined) < 8 + 32 * 8
        firsts = [index for index, word in enumerate(words) if word.first]
        lasts = [index for index, word in enumerate(words) if word.last]
        assert firsts == [start // 8 for start in lane_result.header_starts if start // 8 < len(words)]
        assert lasts == [end // 8 for end in lane_result.frame_ends if end // 8 < len(words)]


def test_worst_accepted_table_keeps_the_link_fifo():
    table = worst_table()
    assert check_table(table, [FC800_SINGLE] * 8).accepted
    rounds = 6
    result = run_calendar(table, [FC800_SINGLE] * 8, traffic_for(range(8), rounds), rounds)
    assert result.link_backlog <= 32
    for lane in range(8):
        assert result.lanes[lane].dropped_words == 0
        assert decode_stream(bytes(result.lanes[lane].stream)).frames == len(result.lanes[lane].header_starts)


def test_clustered_table_drops_characters():
    table = [None] * 80
    for slot in (0, 20, 40, 60, 77, 78, 79):
        table[slot] = 0
    rounds = 6
    result = run_calendar(table, [FC800] + [LaneConfig()] * 7, traffic_for([0], rounds), rounds)
    assert result.lanes[0].dropped_words > 0


def test_one_lane_in_every_slot():
    rounds = 3
    result = run_calendar([3] * 80, [LaneConfig(5, 5, 0x0003)] * 8, traffic_for([3], rounds), rounds)
    lane_result = result.lanes[3]
    assert lane_result.dropped_words == 0
    assert lane_result.pad_blocks > lane_result.data_blocks
    decoded = decode_stream(bytes(lane_result.stream))
    assert decoded.frames == 48
    assert decoded.characters == [canonical(character) for character in lane_result.characters_sent]


def test_idle_lanes_carry_pad_frames():
    result = run_calendar(spread_table(), [FC800] * 8, {}, 2)
    decoded = decode_stream(bytes(result.lanes[6].stream))
    assert decoded.characters == []
    assert decoded.frames == 1
    assert decoded.pad_blocks == 64
    assert result.lanes[6].header_starts == [0, 8 + 8 * 67]

import pytest

from skeena.calendar import LaneConfig
from skeena.gfp import canonical, decode_stream
from skeena.gmp import (
    FRAME_BYTES,
    FRAME_CYCLES,
    FRAME_SEND_CYCLES,
    FRAME_WORDS,
    GROUPS,
    SLOT_BYTES,
    ByteSource,
    ClientBuffer,
    Context,
    GmpEngine,
    carries_data,
    cm_gain,
    context_slots,
    demap_frame,
    frame_offset,
    map_frame,
    next_cm,
    payload_of,
    slot_of_offset,
    slot_table_accepted,
    slot_table_from_registers,
    word_cycle,
)
from skeena.throughput import gfp_bytes_per_frame
from skeena.visits import run_calendar, steady_arrivals


def test_frame_sizes():
    assert FRAME_WORDS == 952
    assert FRAME_BYTES == 4 * 3808
    assert SLOT_BYTES == 15_200
    assert GROUPS == 190


def test_fixed_stuff_ends_every_row():
    stuff = [offset for offset in range(FRAME_BYTES) if slot_of_offset(offset) is None]
    assert stuff == [row * 3808 + column for row in range(4) for column in range(3800, 3808)]
    assert [word for word in range(FRAME_WORDS) if slot_of_offset(16 * word + 8) is None] == [237, 475, 713, 951]


def test_every_slot_has_190_bytes():
    counts = [0] * 80
    for offset in range(FRAME_BYTES):
        position = slot_of_offset(offset)
        if position is not None:
            counts[position[0]] += 1
    assert counts == [190] * 80


@pytest.mark.parametrize("row, first_slot", [(0, 0), (1, 40), (2, 0), (3, 40)])
def test_slot_positions_in_each_row(row, first_slot):
    start = row * 3808
    assert slot_of_offset(start)[0] == first_slot
    assert slot_of_offset(start + 3799)[0] == (first_slot + 39) % 80
    for slot in (0, 3, 39, 40, 45, 79):
        column = (slot - first_slot) % 80
        assert slot_of_offset(start + column)[0] == slot


def test_group_48_spans_rows_one_and_two():
    assert frame_offset(48, 39) == 3799
    assert frame_offset(48, 40) == 3808
    assert slot_of_offset(3808) == (40, 48)
    assert frame_offset(190, 79) == 3 * 3808 + 3799


def test_data_groups_per_frame_equal_cm():
    for cm in range(GROUPS + 1):
        assert sum(carries_data(group, cm) for group in range(1, GROUPS + 1)) == cm
    assert [group for group in range(1, 11) if carries_data(group, 95)] == [2, 4, 6, 8, 10]


def test_cm_control():
    assert next_cm(168, 32, 7) == 168
    assert next_cm(168, 35, 7) == 168
    assert next_cm(168, 36, 7) == 169
    assert next_cm(168, 31, 7) == 167
    assert next_cm(168, 28, 7) == 167
    assert next_cm(168, 27, 7) == 166
    assert next_cm(188, 128, 7) == 190
    assert next_cm(2, 0, 7) == 0


def test_cm_gain_scales_with_slots():
    assert [cm_gain(ts) for ts in (1, 16, 32, 33, 48, 64, 65, 68)] == [64, 64, 64, 62, 42, 32, 31, 30]
    assert all(ts * cm_gain(ts) <= 2048 for ts in range(1, 69))


# Cm for fills 0, 31, 32, 40, 64, 96 and 128 words at nominal 100
@pytest.mark.parametrize("ts, expected", [
    (1, [92, 99, 100, 102, 108, 116, 124]),
    (16, [92, 99, 100, 102, 108, 116, 124]),
    (32, [92, 99, 100, 102, 108, 116, 124]),
    (33, [92, 99, 100, 101, 107, 115, 123]),
    (48, [94, 99, 100, 101, 105, 110, 115]),
    (68, [96, 99, 100, 100, 103, 107, 111]),
])
def test_cm_law_by_slot_count(ts, expected):
    assert [next_cm(100, fill, ts) for fill in (0, 31, 32, 40, 64, 96, 128)] == expected


def test_cm_law_limits():
    assert next_cm(188, 128, 1) == 190
    assert next_cm(178, 128, 68) == 189
    assert next_cm(179, 128, 68) == 190
    assert next_cm(7, 0, 1) == 0
    assert next_cm(1, 0, 68) == 0
    assert next_cm(4, 0, 68) == 0
    assert next_cm(5, 0, 68) == 1


def test_map_and_demap_with_slots_that_row_two_moves():
    slot_table = [None] * 80
    slot_table[3] = 0
    slot_table[45] = 0
    slot_table[40] = 1
    cms = {0: 190, 1: 101}
    streams = {0: bytes((index * 7 + 1) % 256 for index in range(380)),
               1: bytes((index * 13 + 5) % 256 for index in range(101))}
    sources = {context: ByteSource(data) for context, data in streams.items()}
    words, underruns = map_frame(slot_table, cms, sources)
    assert len(words) == FRAME_WORDS
    assert underruns == {0: 0, 1: 0}

    payload = payload_of(words)
    assert payload[3] == streams[0][0]
    assert payload[45] == streams[0][1]
    assert payload[3763] == streams[0][94]
    assert payload[3800:3808] == bytes(8)
    assert payload[3808 + 5] == streams[0][95]
    assert payload[3808 + 43] == streams[0][96]

    data_groups = [group for group in range(1, GROUPS + 1) if carries_data(group, 101)]
    assert payload[3808] == (streams[1][data_groups.index(48)] if 48 in data_groups else 0)

    assert demap_frame(words, slot_table, cms) == streams


def test_demap_of_the_second_row_alone():
    slot_table = [None] * 80
    slot_table[45] = 0
    words, _ = map_frame(slot_table, {0: 190}, {0: ByteSource(bytes(range(1, 191)))})
    payload = payload_of(words)
    row_two = [payload[offset] for offset in range(3808, 2 * 3808) if slot_of_offset(offset) and slot_of_offset(offset)[0] == 45]
    assert row_two == list(range(48, 96))
    assert payload[3808 + 5] == 48


def test_stuff_and_unused_slots_are_zero():
    slot_table = [None] * 80
    slot_table[10] = 0
    words, _ = map_frame(slot_table, {0: 95}, {0: ByteSource(b"\xff" * 95)})
    payload = payload_of(words)
    assert sum(1 for byte in payload if byte) == 95
    assert payload[frame_offset(1, 10)] == 0
    assert payload[frame_offset(2, 10)] == 0xFF


def test_underrun_sends_stuff_and_counts():
    slot_table = [None] * 80
    slot_table[0] = 0
    slot_table[1] = 0
    words, underruns = map_frame(slot_table, {0: 190}, {0: ByteSource(b"\x11" * 101)})
    assert underruns == {0: 140}
    assert sum(1 for byte in payload_of(words) if byte) == 100


def test_slot_table_acceptance():
    contexts = [Context(client=0, nominal_cm=168), Context(client=1, nominal_cm=190)] + [None] * 14
    slot_table = [0] * 7 + [1] + [None] * 72
    assert slot_table_accepted(slot_table, contexts)
    assert not slot_table_accepted(slot_table[:7] + [None] * 73, contexts)
    assert not slot_table_accepted(slot_table[:8] + [2] + [None] * 71, contexts)
    assert not slot_table_accepted(slot_table, [contexts[0], Context(client=0, nominal_cm=100)] + [None] * 14)
    assert not slot_table_accepted(slot_table, [contexts[0], Context(client=1, nominal_cm=191)] + [None] * 14)
    assert not slot_table_accepted([0] * 68 + [1] + [None] * 11, contexts)
    assert slot_table_accepted([0] * 67 + [1] + [None] * 12, contexts)


def test_register_formats():
    assert Context.from_register(0x8011_00A8) == Context(client=17, nominal_cm=168)
    assert not Context.from_register(0x0011_00A8).enabled
    values = [0] * 80
    values[5] = 0x13
    values[6] = 0x03
    table = slot_table_from_registers(values)
    assert table[5] == 3 and table[6] is None


def test_client_buffer_drops_until_first_and_recentres():
    buffer = ClientBuffer()
    for index in range(128):
        assert buffer.write(index)
    assert not buffer.write(128, first=True)
    assert not buffer.write(129)
    assert buffer.dropped == 2
    assert buffer.take(8) == (0).to_bytes(8, "big")
    assert not buffer.write(130)
    assert buffer.write(131, first=True)
    assert buffer.fill == 128 - 1 - 64 + 1
    assert buffer.dropped == 3
    assert buffer.take(8) == (65).to_bytes(8, "big")


def test_line_pacing():
    cycles = [word_cycle(index) for index in range(FRAME_WORDS)]
    assert cycles[:6] == [0, 1, 3, 4, 6, 8]
    assert cycles[-1] + 1 == FRAME_SEND_CYCLES == 1522
    assert FRAME_SEND_CYCLES < FRAME_CYCLES
    assert all(sum(1 for cycle in cycles if start <= cycle < start + 8) == 5 for start in range(0, 1520, 8))


def run_cm_loop(slot_table, nominal, bytes_per_frame, frames, preload=40):
    engine = GmpEngine(slot_table, [Context(client=4, nominal_cm=nominal)] + [None] * 15)
    buffer = ClientBuffer()
    written = bytearray()
    recovered = bytearray()
    words_per_cycle = bytes_per_frame / 8 / FRAME_CYCLES
    state = {"words": 0, "start": 0}

    def deliver(cycle):
        while state["words"] < preload + (state["start"] + cycle) * words_per_cycle:
            word = (state["words"] * 0x9E3779B97F4A7C15) % 2**64
            buffer.write(word)
            written.extend(word.to_bytes(8, "big"))
            state["words"] += 1

    fills = []
    cm_values = []
    for frame in range(frames):
        state["start"] = frame * FRAME_CYCLES
        deliver(0)
        fills.append(buffer.fill)
        words, cms = engine.frame({4: buffer}, deliver)
        cm_values.append(cms[0])
        recovered += demap_frame(words, slot_table, cms)[0]
    assert recovered == written[:len(recovered)]
    return fills, cm_values, buffer.dropped, engine.underruns[0]


def test_cm_loop_holds_an_fc800_client():
    fills, _, dropped, underruns = run_cm_loop([0] * 7 + [None] * 73, 168, 1172.15, 300)
    assert dropped == 0
    assert underruns == 0
    assert max(fills[50:]) - min(fills[50:]) <= 8
    assert max(fills) < 128


def spread_slots(ts):
    slot_table = [None] * 80
    for index in range(ts):
        slot_table[index * 80 // ts] = 0
    return slot_table


# 48 calendar slots of a lane at N = 16 give 166.2 bytes a tributary slot and
# frame, 3.2 above the nominal Cm
def test_cm_loop_holds_a_48_slot_context():
    bytes_per_frame = float(gfp_bytes_per_frame(48, 16))
    assert round(bytes_per_frame / 48, 1) == 166.2
    fills, cm_values, dropped, underruns = run_cm_loop(spread_slots(48), 163, bytes_per_frame, 200)
    assert dropped == 0
    assert underruns == 0
    assert set(cm_values[30:]) == {166, 167}
    assert 70 <= min(fills[30:]) and max(fills[30:]) <= 88


@pytest.mark.parametrize("ts", [1, 16, 17, 32, 40, 56, 68])
def test_cm_loop_settles_from_1_to_68_slots(ts):
    assert len(context_slots(spread_slots(ts))[0]) == ts
    fills, cm_values, dropped, underruns = run_cm_loop(spread_slots(ts), 160, 163.3 * ts, 150)
    assert dropped == 0
    assert underruns == 0
    assert set(cm_values[50:]) == {163, 164}
    assert max(fills[50:]) - min(fills[50:]) <= 16


# the advised range of a client above its nominal Cm, at its ends, from a
# buffer that holds a frame's swing at the start
@pytest.mark.parametrize("ts", [1, 16, 32, 33, 40, 48, 60, 64, 68])
@pytest.mark.parametrize("above", [0.0, 0.2, 3.0, 3.2])
def test_cm_loop_carries_the_advised_range(ts, above):
    fills, _, dropped, underruns = run_cm_loop(spread_slots(ts), 160, (160 + above) * ts, 60, preload=64)
    assert dropped == 0
    assert underruns == 0
    assert max(fills) < 128


def test_lane_to_line_and_back():
    calendar = [None] * 80
    for visit in range(7):
        calendar[visit * 80 // 7] = 0
    rounds = 30
    characters = [(index * 37) % 256 for index in range(4 * (rounds * 640 * 850 // 1350 // 4))]
    schedule = run_calendar(calendar, [LaneConfig(8, 5, 0x0003)] + [LaneConfig()] * 7,
                            {0: steady_arrivals(characters, 850)}, rounds)
    link_words = [word for word in schedule.link_words if word.lane == 0]

    slot_table = [None] * 80
    for slot in (2, 13, 40, 41, 52, 66, 79):
        slot_table[slot] = 5
    contexts = [None] * 5 + [Context(client=0, nominal_cm=168)] + [None] * 10
    engine = GmpEngine(slot_table, contexts)
    buffer = ClientBuffer()
    state = {"delivered": 0, "start": 0}

    def deliver(cycle):
        while state["delivered"] < len(link_words) and link_words[state["delivered"]].cycle < state["start"] + cycle:
            word = link_words[state["delivered"]]
            buffer.write(word.data, word.first)
            state["delivered"] += 1

    line_bytes = bytearray()
    for frame in range((rounds * 640 - 400) // FRAME_CYCLES):
        state["start"] = 400 + frame * FRAME_CYCLES
        deliver(0)
        words, cms = engine.frame({0: buffer}, deliver)
        line_bytes += demap_frame(words, slot_table, cms)[5]

    assert buffer.dropped == 0
    assert engine.underruns == {5: 0}
    assert line_bytes == bytes(schedule.lanes[0].stream[:len(line_bytes)])
    decoded = decode_stream(bytes(line_bytes))
    assert decoded.frames >= 10
    sent = schedule.lanes[0].characters_sent
    assert decoded.characters == [canonical(character) for character in sent[:len(decoded.characters)]]

import pytest

from skeena.calendar import (
    LANE_CFG_RESET,
    LINK_LOAD_LIMIT,
    STATUS_ACCEPTED,
    STATUS_LANE_FILL,
    STATUS_LINK_LOAD,
    STATUS_REJECTED,
    STATUS_WINDOW,
    LaneConfig,
    PartitionCalendar,
    check_table,
    junction_window,
    lane_fill,
    lane_fill_passes,
    lane_fill_run,
    table_from_registers,
    table_to_registers,
    visit_sixteenths,
)

FC800 = LaneConfig(8, 5, 0x0003)
FC800_SINGLE = LaneConfig(1, 5, 0x0003)
IDLE = LaneConfig.from_register(LANE_CFG_RESET)


def spread_table():
    table = [None] * 80
    for visit in range(7):
        for lane in range(8):
            table[visit * 80 // 7 + lane] = lane
    return table


def runs_table(runs, gaps):
    table = []
    busy = 0
    for run, gap in zip(runs, gaps):
        table += [lane % 8 for lane in range(busy, busy + run)] + [None] * gap
        busy += run
    assert len(table) == 80
    return table


def test_lane_cfg_reset_value():
    assert IDLE == LaneConfig(8, 0, 0)
    assert LaneConfig.from_register(0x0003_0057) == FC800
    assert FC800.to_register() == 0x0003_0057


def test_slot_registers():
    values = [0] * 80
    values[3] = 0xD
    values[4] = 0x5
    table = table_from_registers(values)
    assert table[3] == 5 and table[4] is None
    assert table_to_registers(table)[3] == 0xD


def test_visit_bytes():
    assert visit_sixteenths(8) == 1088
    assert visit_sixteenths(1) == 1200
    assert visit_sixteenths(3) == 1072 + 43
    assert visit_sixteenths(16) == 1080


def test_eight_fc800_lanes_evenly_spread():
    result = check_table(spread_table(), [FC800] * 8, depth=128)
    assert result.accepted
    assert result.status == STATUS_ACCEPTED
    assert result.load == 56 * 1088
    assert 100 * result.load // (16 * 64 * 80) == 74


def test_fc800_needs_a_depth_of_80():
    assert check_table(spread_table(), [FC800] * 8, depth=80).accepted
    result = check_table(spread_table(), [FC800] * 8, depth=72)
    assert result.status == STATUS_REJECTED | STATUS_LANE_FILL


def test_clustered_fc800_rejected_on_lane_fill():
    table = [None] * 80
    for slot in (0, 20, 40, 60, 77, 78, 79):
        table[slot] = 0
    result = check_table(table, [FC800] + [IDLE] * 7, depth=128)
    assert not result.accepted
    assert result.status == STATUS_REJECTED | STATUS_LANE_FILL
    assert result.failing_lanes == [0]


def test_worst_accepted_table_with_long_runs():
    table = runs_table([11] * 5 + [6], [3] * 5 + [4])
    result = check_table(table, [FC800_SINGLE] * 8, depth=128)
    assert result.accepted
    assert result.load == 61 * 1200
    assert result.window == 11 * 176


def test_one_slot_over_the_link_load_bound():
    table = runs_table([11] * 5 + [7], [3] * 6)
    result = check_table(table, [FC800_SINGLE] * 8, depth=128)
    assert result.load == 62 * 1200 > LINK_LOAD_LIMIT
    assert result.status == STATUS_REJECTED | STATUS_LINK_LOAD


def test_link_load_bound_with_eight_superblocks():
    at_bound = runs_table([6, 5, 6, 6, 5, 6, 6, 5, 6, 6, 5, 5], [1] * 11 + [2])
    over = runs_table([6, 5, 6, 6, 5, 6, 6, 5, 6, 6, 5, 6], [1] * 12)
    assert check_table(at_bound, [FC800] * 8).accepted
    assert check_table(over, [FC800] * 8).status == STATUS_REJECTED | STATUS_LINK_LOAD


def test_run_of_twelve_breaks_the_window():
    table = runs_table([12, 6, 6, 6], [14, 12, 12, 12])
    result = check_table(table, [LaneConfig(1, 1, 0)] * 8)
    assert result.window == 12 * 176
    assert result.status == STATUS_REJECTED | STATUS_WINDOW


def test_window_counts_across_the_wrap():
    table = runs_table([6, 11, 5], [3, 50, 5])
    assert check_table(table, [FC800_SINGLE] * 8).window == 1936
    wrapped = table[72:] + table[:72]
    assert check_table(wrapped, [FC800_SINGLE] * 8).window == 1936
    joined = runs_table([7, 11, 5], [3, 54, 0])
    assert check_table(joined, [LaneConfig(1, 1, 0)] * 8).window == 12 * 176


def test_all_slots_for_one_lane_rejected_on_load():
    result = check_table([0] * 80, [FC800] + [IDLE] * 7)
    assert result.status & STATUS_LINK_LOAD
    assert result.status == STATUS_REJECTED | STATUS_LINK_LOAD | STATUS_WINDOW
    assert not result.failing_lanes


def test_lane_without_slot_fails_unless_class_zero():
    table = [None] * 80
    table[0] = 1
    assert check_table(table, [IDLE] + [LaneConfig(8, 1, 0)] + [IDLE] * 6).accepted
    result = check_table(table, [LaneConfig(8, 1, 0)] * 2 + [IDLE] * 6)
    assert result.failing_lanes == [0]


def test_fill_growth_over_a_round_fails():
    table = [None] * 80
    for visit in range(6):
        table[visit * 80 // 6] = 0
    assert not lane_fill_passes(table, 0, 5, 144)
    table[70] = 0
    assert lane_fill_passes(table, 0, 5, 144)


def test_one_slot_carries_1gbe_but_not_fc200():
    table = [None] * 80
    table[0] = 0
    assert lane_fill_passes(table, 0, 1, 80)
    assert not lane_fill_passes(table, 0, 1, 72)
    assert lane_fill_passes(table, 0, 2, 72)
    assert not lane_fill_passes(table, 0, 3, 144)


@pytest.mark.parametrize("rate_class", [5, 6, 7])
def test_classes_six_and_seven_count_as_five(rate_class):
    table = [None] * 80
    for slot in (0, 20, 40, 60, 77, 78, 79):
        table[slot] = 0
    assert check_table(table, [LaneConfig(8, rate_class, 0)] + [IDLE] * 7).failing_lanes == [0]


def test_junction_of_two_tables_is_held_to_the_window_bound():
    n1 = LaneConfig(1, 1, 0)
    ending = [None] * 69 + [0] * 11
    starting = [0] * 11 + [None] * 69
    assert check_table(ending, [n1] + [IDLE] * 7, depth=144).accepted
    assert check_table(starting, [n1] + [IDLE] * 7, depth=144).accepted
    result = check_table(starting, [n1] + [IDLE] * 7, depth=144, running=ending)
    assert result.status == STATUS_REJECTED | STATUS_WINDOW
    assert check_table(ending, [n1] + [IDLE] * 7, depth=144, running=starting).accepted


def lane_slots(slots, lane=0):
    table = [None] * 80
    for slot in slots:
        table[slot] = lane
    return table


def test_carried_fill_is_the_highest_round_end():
    table = lane_slots((0, 10, 20, 30, 40, 50, 56))
    passes, carried = lane_fill(table, 0, 5, 144)
    assert passes
    assert carried == 7752 == 23 * 323 + 323
    assert lane_fill(table, 0, 5, 144, carried) == (True, 7752)
    passes, round_ends = lane_fill_run(table, 0, 5, 144, 12_000)
    assert not passes


def test_swap_to_a_later_first_visit_rejected():
    table_a = lane_slots((0, 10, 20, 30, 40, 50, 56))
    table_b = lane_slots((20, 30, 40, 50, 60, 70, 76))
    lanes = [FC800] + [IDLE] * 7
    assert check_table(table_b, lanes, depth=144).accepted

    calendar = PartitionCalendar(depth=144)
    calendar.write_lane_cfg(0, FC800.to_register())
    assert calendar.commit(table_a).status == STATUS_ACCEPTED
    assert calendar.carried == [7752] + [0] * 7
    result = calendar.commit(table_b)
    assert result.status == STATUS_REJECTED | STATUS_LANE_FILL
    assert result.failing_lanes == [0]
    assert calendar.running == table_a
    assert calendar.carried == [7752] + [0] * 7
    assert calendar.commit(table_a).accepted


def test_swap_back_to_an_earlier_first_visit_accepted():
    table_a = [None] * 80
    table_b = [None] * 80
    for visit in range(16):
        table_a[5 * visit] = 0
        table_b[5 * visit + 4] = 0
    calendar = PartitionCalendar(depth=48)
    calendar.write_lane_cfg(0, FC800.to_register())
    assert calendar.commit(table_b).accepted
    assert calendar.carried[0] == 323
    assert calendar.commit(table_a).accepted
    assert calendar.carried[0] == 5 * 323
    assert calendar.commit(table_b).status == STATUS_REJECTED | STATUS_LANE_FILL


def test_carried_fill_of_a_lane_set_to_class_zero_is_cleared():
    table = lane_slots((0, 10, 20, 30, 40, 50, 56))
    calendar = PartitionCalendar(depth=144)
    calendar.write_lane_cfg(0, FC800.to_register())
    calendar.commit(table)
    calendar.write_lane_cfg(0, IDLE.to_register())
    assert calendar.commit(table).accepted
    assert calendar.carried == [0] * 8


def case1_table(first_slot):
    table = [None] * 80
    for index in range(36):
        table[(first_slot + index) % 80] = index % 8
    return table


def test_lane_cfg_alone_leaves_n_in_use():
    calendar = PartitionCalendar(depth=144)
    for lane in range(8):
        calendar.write_lane_cfg(lane, 0x0003_000F)
    table = case1_table(0)
    assert calendar.commit(table).status == STATUS_ACCEPTED
    assert [lane.superblocks for lane in calendar.lanes_in_use] == [16] * 8

    for lane in range(8):
        calendar.write_lane_cfg(lane, 0x0003_0000)
    assert [lane.superblocks for lane in calendar.lanes_in_use] == [16] * 8
    result = calendar.commit(table)
    assert result.status == STATUS_REJECTED | STATUS_WINDOW
    assert result.window == 36 * 176
    assert calendar.running == table
    assert [lane.superblocks for lane in calendar.lanes_in_use] == [16] * 8


def test_n_change_comes_in_with_an_accepted_table():
    calendar = PartitionCalendar(depth=144)
    for lane in range(8):
        calendar.write_lane_cfg(lane, 0x0003_000F)
    calendar.commit(case1_table(44))
    for lane in range(8):
        calendar.write_lane_cfg(lane, 0x0003_0000)

    # the running table's tail counts at N = 16 and the new head is empty
    table = [None] * 80
    for index in range(36):
        table[2 + (index // 9) * 20 + index % 9] = index % 8
    written = [LaneConfig(1, 0)] * 8
    assert junction_window(calendar.running, table, written) == 36 * 176
    result = calendar.commit(table)
    assert result.accepted
    assert result.window == 36 * 56
    assert [lane.superblocks for lane in calendar.lanes_in_use] == [1] * 8

    # a head of one busy slot more is over the bound against the tail at N = 16
    calendar = PartitionCalendar(depth=144)
    for lane in range(8):
        calendar.write_lane_cfg(lane, 0x0003_000F)
    calendar.commit(case1_table(44))
    for lane in range(8):
        calendar.write_lane_cfg(lane, 0x0003_0000)
    table[0] = 7
    assert calendar.commit(table).status == STATUS_REJECTED | STATUS_WINDOW
    assert [lane.superblocks for lane in calendar.lanes_in_use] == [16] * 8


def test_raised_n_counts_at_the_old_n_from_slot_0():
    tail = [None] * 72 + list(range(8))
    calendar = PartitionCalendar(depth=144)
    for lane in range(8):
        calendar.write_lane_cfg(lane, 0x0003_0002)
    assert calendar.commit(tail).accepted
    for lane in range(8):
        calendar.write_lane_cfg(lane, 0x0003_000F)

    # frames of three superblocks still in progress after the swap
    head = [lane % 8 for lane in range(23)] + [None] * 57
    result = calendar.commit(head)
    assert result.status == STATUS_REJECTED | STATUS_WINDOW
    assert result.window == 8 * 91 + 23 * 91
    assert [lane.superblocks for lane in calendar.lanes_in_use] == [3] * 8

    shorter = [lane % 8 for lane in range(14)] + [None] * 66
    result = calendar.commit(shorter)
    assert result.accepted
    assert result.window == 8 * 91 + 14 * 91
    assert [lane.superblocks for lane in calendar.lanes_in_use] == [16] * 8

from dataclasses import dataclass, field

from .ingress import check_depth

SLOTS = 80
SUPERBLOCK_BYTES = 67
SLOT_LINK_SIXTEENTHS = 16 * 64
LINK_LOAD_LIMIT = 73_728
WINDOW_LIMIT = 2_048
HEADER_CHARACTERS = 19
VISIT_CHARACTERS = 64
CHARACTERS_PER_SLOT = (0, 48, 41, 81, 162, 323, 323, 323)

STATUS_PENDING = 1 << 0
STATUS_ACCEPTED = 1 << 1
STATUS_REJECTED = 1 << 2
STATUS_LINK_LOAD = 1 << 4
STATUS_WINDOW = 1 << 5
STATUS_LANE_FILL = 1 << 6


@dataclass(frozen=True)
class LaneConfig:
    superblocks: int = 8
    rate_class: int = 0
    type_field: int = 0x0000

    def __post_init__(self):
        if not 1 <= self.superblocks <= 16:
            raise ValueError("N is 1 to 16")
        if not 0 <= self.rate_class <= 7:
            raise ValueError("the rate class is 0 to 7")

    @classmethod
    def from_register(cls, value):
        return cls(superblocks=(value & 0xF) + 1, rate_class=(value >> 4) & 0x7, type_field=(value >> 16) & 0xFFFF)

    def to_register(self):
        return (self.type_field << 16) | (self.rate_class << 4) | (self.superblocks - 1)


LANE_CFG_RESET = 0x00000007


def table_from_registers(values):
    if len(values) != SLOTS:
        raise ValueError("a calendar has 80 slots")
    return [value & 0x7 if value & 0x8 else None for value in values]


def table_to_registers(table):
    return [0 if lane is None else 0x8 | lane for lane in table]


def visit_sixteenths(superblocks):
    return 16 * SUPERBLOCK_BYTES + -(-128 // superblocks)


def slot_excess(table, lanes):
    return [
        -SLOT_LINK_SIXTEENTHS if lane is None else visit_sixteenths(lanes[lane].superblocks) - SLOT_LINK_SIXTEENTHS
        for lane in table
    ]


def link_load(table, lanes):
    return sum(visit_sixteenths(lanes[lane].superblocks) for lane in table if lane is not None)


def worst_window(table, lanes):
    excess = slot_excess(table, lanes)
    worst = None
    for start in range(SLOTS):
        total = 0
        for length in range(SLOTS):
            total += excess[(start + length) % SLOTS]
            worst = total if worst is None else max(worst, total)
    return worst


def junction_window(running, table, lanes, running_lanes=None):
    running_lanes = lanes if running_lanes is None else running_lanes
    head_lanes = [LaneConfig(min(new.superblocks, old.superblocks), new.rate_class) for new, old in zip(lanes, running_lanes)]
    tail = 0
    total = 0
    for value in reversed(slot_excess(running, running_lanes)):
        total += value
        tail = max(tail, total)
    head = 0
    total = 0
    for value in slot_excess(table, head_lanes):
        total += value
        head = max(head, total)
    return tail + head


def lane_fill_run(table, lane, rate_class, depth, start=0):
    arrival = CHARACTERS_PER_SLOT[rate_class]
    fill = start
    passes = True
    round_ends = []
    for _ in range(3):
        for entry in table:
            if entry == lane:
                if fill + 64 * HEADER_CHARACTERS > 64 * depth:
                    passes = False
                fill -= min(fill, 64 * VISIT_CHARACTERS)
            fill += arrival
        round_ends.append(fill)
    return passes and round_ends[2] <= round_ends[1], round_ends


def lane_fill(table, lane, rate_class, depth, carried=0):
    if lane not in table:
        return False, 0
    passes = True
    highest = 0
    for start in (0, carried):
        run_passes, round_ends = lane_fill_run(table, lane, rate_class, depth, start)
        passes = passes and run_passes
        highest = max(highest, *round_ends)
    return passes, highest


def lane_fill_passes(table, lane, rate_class, depth, carried=0):
    return lane_fill(table, lane, rate_class, depth, carried)[0]


@dataclass
class CalendarResult:
    accepted: bool
    status: int
    load: int
    window: int
    failing_lanes: list = field(default_factory=list)
    carried: list = field(default_factory=lambda: [0] * 8)


def check_table(table, lanes, depth=128, running=None, running_lanes=None, carried=None):
    check_depth(depth)
    if len(table) != SLOTS or len(lanes) != 8:
        raise ValueError("a calendar has 80 slots and eight lanes")
    carried = [0] * 8 if carried is None else carried

    load = link_load(table, lanes)
    window = worst_window(table, lanes)
    if running is not None:
        window = max(window, junction_window(running, table, lanes, running_lanes))
    failing_lanes = []
    new_carried = [0] * 8
    for lane, config in enumerate(lanes):
        if config.rate_class == 0:
            continue
        passes, new_carried[lane] = lane_fill(table, lane, config.rate_class, depth, carried[lane])
        if not passes:
            failing_lanes.append(lane)

    status = 0
    if load > LINK_LOAD_LIMIT:
        status |= STATUS_LINK_LOAD
    if window > WINDOW_LIMIT:
        status |= STATUS_WINDOW
    if failing_lanes:
        status |= STATUS_LANE_FILL
    status |= STATUS_REJECTED if status else STATUS_ACCEPTED
    return CalendarResult(status == STATUS_ACCEPTED, status, load, window, failing_lanes, new_carried)


class PartitionCalendar:
    def __init__(self, depth=128):
        check_depth(depth)
        self.depth = depth
        self.lane_cfg = [LANE_CFG_RESET] * 8
        self.lanes_in_use = [LaneConfig.from_register(LANE_CFG_RESET)] * 8
        self.running = None
        self.carried = [0] * 8
        self.status = 0

    def write_lane_cfg(self, lane, value):
        self.lane_cfg[lane] = value & 0xFFFF007F

    def commit(self, table):
        lanes = [LaneConfig.from_register(value) for value in self.lane_cfg]
        result = check_table(table, lanes, self.depth, self.running, self.lanes_in_use, self.carried)
        if result.accepted:
            self.running = list(table)
            self.lanes_in_use = [LaneConfig(lane.superblocks, lane.rate_class) for lane in lanes]
            self.carried = result.carried
        self.status = result.status
        return result

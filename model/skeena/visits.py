from collections import deque
from dataclasses import dataclass, field
from fractions import Fraction
from math import ceil

from .calendar import SLOTS, LaneConfig
from .gfp import PAD_BLOCK, LaneFramer, encode_block, superblock_bytes
from .ingress import IngressBuffer

CORE_MHZ = 1350
VISIT_CYCLES = 8
ROUND_CYCLES = SLOTS * VISIT_CYCLES
WORD_BYTES = 8


@dataclass
class LaneTraffic:
    characters: list
    arrival_cycles: list

    def words(self):
        return [self.characters[4 * index:4 * index + 4] for index in range(len(self.arrival_cycles))]


def steady_arrivals(characters, mchar_per_second, start_cycle=0):
    if len(characters) % 4:
        raise ValueError("lane words carry four characters")
    cycles_per_character = Fraction(CORE_MHZ) / Fraction(mchar_per_second)
    arrival_cycles = [start_cycle + ceil(4 * (index + 1) * cycles_per_character) for index in range(len(characters) // 4)]
    return LaneTraffic(list(characters), arrival_cycles)


@dataclass
class LinkWord:
    cycle: int
    lane: int
    data: int
    first: bool
    last: bool


@dataclass
class LaneResult:
    stream: bytearray = field(default_factory=bytearray)
    characters_sent: list = field(default_factory=list)
    data_blocks: int = 0
    pad_blocks: int = 0
    dropped_words: int = 0
    header_starts: list = field(default_factory=list)
    frame_ends: list = field(default_factory=list)


@dataclass
class ScheduleResult:
    lanes: list
    link_words: list
    link_backlog: int


def visit_cycle_bytes(header, body):
    cycles = [header + body[0:8]]
    cycles += [body[8 * index:8 * index + 8] for index in range(1, 7)]
    cycles.append(body[56:])
    return cycles


def run_calendar(table, lanes, traffic, rounds, depth=128):
    if len(table) != SLOTS:
        raise ValueError("a calendar has 80 slots")
    configs = [config if isinstance(config, LaneConfig) else LaneConfig.from_register(config) for config in lanes]
    buffers = [IngressBuffer(depth) for _ in range(8)]
    framers = [LaneFramer(config.superblocks, config.type_field) for config in configs]
    results = [LaneResult() for _ in range(8)]
    pending = [deque() for _ in range(8)]
    for lane, lane_traffic in traffic.items():
        pending[lane].extend(zip(lane_traffic.arrival_cycles, lane_traffic.words()))

    partial = [[] for _ in range(8)]
    fifo = deque()
    link_words = []
    backlog = 0

    def deliver(lane, cycle):
        while pending[lane] and pending[lane][0][0] <= cycle:
            buffers[lane].write(pending[lane].popleft()[1])

    for round_index in range(rounds):
        for slot, lane in enumerate(table):
            start = round_index * ROUND_CYCLES + slot * VISIT_CYCLES
            cycle_bytes = [b""] * VISIT_CYCLES
            cycle_marks = [[] for _ in range(VISIT_CYCLES)]

            # encoder and framer
            if lane is not None:
                blocks = []
                for offset in range(VISIT_CYCLES):
                    deliver(lane, start + offset)
                    characters = buffers[lane].read_block()
                    if characters is None:
                        blocks.append(PAD_BLOCK)
                        results[lane].pad_blocks += 1
                    else:
                        blocks.append(encode_block(characters))
                        results[lane].characters_sent.extend(characters)
                        results[lane].data_blocks += 1
                header, body, last = framers[lane].add(superblock_bytes(blocks))
                cycle_bytes = visit_cycle_bytes(header, body)
                stream = results[lane].stream
                if header:
                    results[lane].header_starts.append(len(stream))
                    cycle_marks[0].append(("first", 0))
                if last:
                    results[lane].frame_ends.append(len(stream) + len(header) + len(body) - 1)
                    cycle_marks[7].append(("last", len(cycle_bytes[7]) - 1))
                stream += header + body

            # link fifo
            for offset in range(VISIT_CYCLES):
                cycle = start + offset
                if fifo:
                    link_words.append(LinkWord(cycle, *fifo.popleft()))
                if lane is None:
                    continue
                marks = dict((index, name) for name, index in cycle_marks[offset])
                for index, byte in enumerate(cycle_bytes[offset]):
                    partial[lane].append((byte, marks.get(index)))
                    if len(partial[lane]) == WORD_BYTES:
                        data = int.from_bytes(bytes(byte for byte, _ in partial[lane]), "big")
                        first = any(mark == "first" for _, mark in partial[lane])
                        last = any(mark == "last" for _, mark in partial[lane])
                        fifo.append((lane, data, first, last))
                        partial[lane] = []
                backlog = max(backlog, len(fifo))

    end_cycle = rounds * ROUND_CYCLES
    for lane in range(8):
        deliver(lane, end_cycle)
        results[lane].dropped_words = buffers[lane].dropped_words
    return ScheduleResult(results, link_words, backlog)

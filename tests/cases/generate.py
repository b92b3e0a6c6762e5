#!/usr/bin/env python3
import argparse
import json
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

from skeena.calendar import LANE_CFG_RESET, LaneConfig, check_table, table_to_registers
from skeena.gfp import PAD_BLOCK, control_character, encode_stream
from skeena.gmp import Context, map_frame, ByteSource
from skeena.ingress import gray_sequence

GENERATOR = "tests/cases/generate.py"
K28_5 = control_character(0xBC)
FC_TYPE = 0x0300


def runs_table(runs, gaps):
    table = []
    busy = 0
    for run, gap in zip(runs, gaps):
        for _ in range(run):
            table.append(busy % 8)
            busy += 1
        table += [None] * gap
    if len(table) != 80:
        raise ValueError("runs and gaps must cover 80 slots")
    return table


def spread_table(lanes, visits):
    table = [None] * 80
    for visit in range(visits):
        base = visit * 80 // visits
        for lane in range(lanes):
            table[base + lane] = lane
    return table


def calendar_case(name, table, lanes, depth=128):
    result = check_table(table, lanes, depth)
    return {
        "name": name,
        "depth": depth,
        "lane_cfg": [f"0x{lane.to_register():08x}" for lane in lanes],
        "cal_slot": [f"0x{value:x}" for value in table_to_registers(table)],
        "accepted": result.accepted,
        "cal_status": f"0x{result.status:02x}",
        "link_load": result.load,
        "worst_window": result.window,
        "failing_lanes": result.failing_lanes,
    }


def calendar_cases():
    fc800 = LaneConfig(8, 5, FC_TYPE)
    fc800_single = LaneConfig(1, 5, FC_TYPE)
    gbe_single = LaneConfig(1, 1, 0x0600)
    idle = LaneConfig.from_register(LANE_CFG_RESET)

    clustered = [None] * 80
    for slot in (0, 20, 40, 60, 77, 78, 79):
        clustered[slot] = 0
    one_per_slot = [0] * 80
    wrap_pair = [None] * 80
    wrap_pair[79] = 5
    wrap_pair[0] = 5

    return [
        calendar_case("fc800_spread", spread_table(8, 7), [fc800] * 8),
        calendar_case("fc800_spread_depth80", spread_table(8, 7), [fc800] * 8, depth=80),
        calendar_case("fc800_spread_depth72", spread_table(8, 7), [fc800] * 8, depth=72),
        calendar_case("fc800_clustered", clustered, [fc800] + [idle] * 7),
        calendar_case("worst_runs_n1", runs_table([11] * 5 + [6], [3] * 5 + [4]), [fc800_single] * 8),
        calendar_case("load_one_over_n1", runs_table([11] * 5 + [7], [3] * 6), [fc800_single] * 8),
        calendar_case("load_at_bound_n8", runs_table([6, 5, 6, 6, 5, 6, 6, 5, 6, 6, 5, 5], [1] * 11 + [2]), [fc800] * 8),
        calendar_case("load_one_over_n8", runs_table([6, 5, 6, 6, 5, 6, 6, 5, 6, 6, 5, 6], [1] * 12), [fc800] * 8),
        calendar_case("window_run12_n1", runs_table([12, 6, 6, 6], [14, 12, 12, 12]), [gbe_single] * 8),
        calendar_case("one_lane_all_slots", one_per_slot, [fc800] + [idle] * 7),
        calendar_case("lane_pair_across_wrap", wrap_pair, [idle] * 5 + [LaneConfig(8, 1, FC_TYPE)] + [idle] * 2),
        calendar_case("configured_lane_without_slot", wrap_pair, [LaneConfig(8, 1, FC_TYPE)] * 8),
        calendar_case("reset_table", [None] * 80, [idle] * 8),
    ]


def character_stream(generator, count, control_share):
    controls = [0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE, 0x00, 0xA5]
    stream = []
    for _ in range(count):
        if generator.random() < control_share:
            stream.append(control_character(generator.choice(controls)))
        else:
            stream.append(generator.randrange(256))
    return stream


def gfp_case(name, characters, superblocks, frames=None, type_field=FC_TYPE):
    stream = encode_stream(characters, superblocks, type_field, frames)
    return {
        "name": name,
        "superblocks": superblocks,
        "type_field": f"0x{type_field:04x}",
        "characters": [f"{character:03x}" for character in characters],
        "gfp_bytes": stream.hex(),
    }


def gfp_cases():
    generator = random.Random(20)
    ordered_set = [K28_5, 0xB5, 0xB5, 0xB5] * 2
    return [
        gfp_case("data_count_n1", list(range(64)), 1),
        gfp_case("ordered_sets_and_pad_n2", ordered_set * 9, 2),
        gfp_case("mixed_three_frames_n1", character_stream(generator, 192, 0.15), 1),
        gfp_case("error_characters_n1", [control_character(0x00), 0x11, control_character(0xA5), 0x22] * 16, 1),
        gfp_case("idle_lane_n8", [], 8),
    ]


def gray_cases():
    cases = []
    for depth in (48, 128, 144):
        entries = depth // 4
        cases.append({
            "depth": depth,
            "write_codes": [f"0x{code:x}" for code in gray_sequence(2 * entries)],
            "read_codes": [f"0x{code:x}" for code in gray_sequence(entries)],
        })
    return cases


def gmp_cases():
    slot_table = [None] * 80
    slot_table[3] = 0
    slot_table[40] = 1
    slot_table[45] = 1
    contexts = [Context(client=2, nominal_cm=190), Context(client=17, nominal_cm=100)]
    cms = {0: 190, 1: 100}
    sources = {0: ByteSource(bytes(index % 251 + 1 for index in range(190))),
               1: ByteSource(bytes(255 - index % 251 for index in range(200)))}
    words, _ = map_frame(slot_table, cms, sources)
    return [{
        "name": "slots_3_40_45",
        "slot_table": {"3": 0, "40": 1, "45": 1},
        "contexts": [f"0x{context.to_register():08x}" for context in contexts],
        "cm": [190, 100],
        "client_bytes": ["index mod 251 + 1", "255 - index mod 251"],
        "nonzero_words": {str(index): f"{word:032x}" for index, word in enumerate(words) if word},
    }]


def documents():
    return {
        "calendar_tables.json": {
            "generator": GENERATOR,
            "note": "CAL_STATUS after the check settles (bit 0 clear); cal_slot and lane_cfg are register values",
            "cases": calendar_cases(),
        },
        "gfp_streams.json": {
            "generator": GENERATOR,
            "note": "characters are 9 bits with the control flag in bit 8; gfp_bytes is the lane byte stream from reset",
            "pad_block": PAD_BLOCK.payload.hex(),
            "cases": gfp_cases(),
        },
        "gray_pointers.json": {
            "generator": GENERATOR,
            "note": "symmetric Gray codes for pointer values 0 upwards; write pointers count entries, read pointers blocks",
            "cases": gray_cases(),
        },
        "gmp_frames.json": {
            "generator": GENERATOR,
            "note": "words of one OPU4 frame, word 0 first, first byte in the top bits; words not listed are zero",
            "cases": gmp_cases(),
        },
    }


def render(document):
    return json.dumps(document, indent=1) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    arguments = parser.parse_args()

    stale = []
    for name, document in documents().items():
        path = HERE / name
        text = render(document)
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            path.write_text(text)
    if stale:
        print("out of date: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

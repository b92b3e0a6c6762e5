import importlib.util
import json
from pathlib import Path

import pytest

from skeena.calendar import LaneConfig, check_table, table_from_registers
from skeena.gfp import canonical, decode_stream, encode_stream
from skeena.gmp import ByteSource, Context, map_frame
from skeena.ingress import gray_sequence

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"


def load(name):
    return json.loads((CASES / name).read_text())


def test_committed_cases_match_the_generator():
    spec = importlib.util.spec_from_file_location("generate", CASES / "generate.py")
    generate = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generate)
    for name, document in generate.documents().items():
        assert (CASES / name).read_text() == generate.render(document), name


@pytest.mark.parametrize("case", load("calendar_tables.json")["cases"], ids=lambda case: case["name"])
def test_calendar_case(case):
    table = table_from_registers([int(value, 16) for value in case["cal_slot"]])
    lanes = [LaneConfig.from_register(int(value, 16)) for value in case["lane_cfg"]]
    result = check_table(table, lanes, case["depth"])
    assert result.accepted == case["accepted"]
    assert result.status == int(case["cal_status"], 16)


def test_named_calendar_outcomes():
    outcomes = {case["name"]: case["cal_status"] for case in load("calendar_tables.json")["cases"]}
    assert outcomes["fc800_spread"] == "0x02"
    assert outcomes["fc800_clustered"] == "0x44"
    assert outcomes["worst_runs_n1"] == "0x02"
    assert outcomes["load_one_over_n1"] == "0x14"
    assert outcomes["one_lane_all_slots"] == "0x34"


@pytest.mark.parametrize("case", load("gfp_streams.json")["cases"], ids=lambda case: case["name"])
def test_gfp_case(case):
    characters = [int(value, 16) for value in case["characters"]]
    stream = bytes.fromhex(case["gfp_bytes"])
    assert encode_stream(characters, case["superblocks"], int(case["type_field"], 16)) == stream
    assert decode_stream(stream).characters == [canonical(character) for character in characters]


def test_gray_cases():
    for case in load("gray_pointers.json")["cases"]:
        entries = case["depth"] // 4
        assert [int(code, 16) for code in case["write_codes"]] == gray_sequence(2 * entries)
        assert [int(code, 16) for code in case["read_codes"]] == gray_sequence(entries)


def test_gmp_case():
    case = load("gmp_frames.json")["cases"][0]
    slot_table = [None] * 80
    for slot, context in case["slot_table"].items():
        slot_table[int(slot)] = context
    contexts = [Context.from_register(int(value, 16)) for value in case["contexts"]]
    assert [context.nominal_cm for context in contexts] == case["cm"]
    sources = {0: ByteSource(bytes(index % 251 + 1 for index in range(190))),
               1: ByteSource(bytes(255 - index % 251 for index in range(200)))}
    words, _ = map_frame(slot_table, dict(enumerate(case["cm"])), sources)
    listed = {int(index): int(word, 16) for index, word in case["nonzero_words"].items()}
    assert {index: word for index, word in enumerate(words) if word} == listed

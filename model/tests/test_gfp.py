import random

import pytest

from skeena.gfp import (
    ERROR_CHARACTER,
    PAD_BLOCK,
    Block,
    Descrambler,
    LaneFramer,
    Scrambler,
    canonical,
    control_character,
    core_header,
    core_header_pli,
    decode_block,
    decode_stream,
    encode_block,
    encode_stream,
    frame_length,
    pack_lane_word,
    payload_header,
    scramble_bitwise,
    split_superblock,
    superblock_bytes,
    unpack_lane_word,
)

K28_5 = control_character(0xBC)
K28_0 = control_character(0x1C)
K27_7 = control_character(0xFB)


def random_characters(generator, count, control_share=0.2):
    values = [0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE, 0x00, 0x4A]
    return [
        control_character(generator.choice(values)) if generator.random() < control_share else generator.randrange(256)
        for _ in range(count)
    ]


def test_lane_word_layout():
    word = pack_lane_word([K28_5, 0x4A, 0x4A, 0xB5])
    assert word >> 27 == 0x1BC
    assert word & 0x1FF == 0xB5
    assert unpack_lane_word(word) == [K28_5, 0x4A, 0x4A, 0xB5]


def test_data_block():
    assert encode_block(list(range(8))) == Block(0, bytes(range(8)))


def test_one_control_character():
    block = encode_block([K28_5, 1, 2, 3, 4, 5, 6, 7])
    assert block == Block(1, bytes([0x05, 1, 2, 3, 4, 5, 6, 7]))


def test_control_characters_move_to_the_front():
    block = encode_block([0x10, 0x11, K28_0, 0x13, 0x14, 0x15, K27_7, 0x17])
    assert block == Block(1, bytes([0xA0, 0x69, 0x10, 0x11, 0x13, 0x14, 0x15, 0x17]))


def test_unknown_control_value_is_10b_err():
    block = encode_block([control_character(0x00)] + [0] * 7)
    assert block.payload[0] == 0x0C
    assert decode_block(block)[0][0] == ERROR_CHARACTER
    assert canonical(control_character(0x00)) == ERROR_CHARACTER


def test_pad_block_bytes():
    assert PAD_BLOCK == Block(1, bytes.fromhex("8d9dadbdcddded7d"))
    assert decode_block(PAD_BLOCK) == (None, 0)


def test_listed_pad_spelling_is_also_dropped():
    assert decode_block(Block(1, bytes.fromhex("fd9dadbdcddded6d"))) == (None, 0)


def test_block_round_trip():
    generator = random.Random(7)
    for _ in range(2000):
        characters = random_characters(generator, 8, 0.3)
        decoded, errors = decode_block(encode_block(characters))
        assert errors == 0
        assert decoded == [canonical(character) for character in characters]


def test_superblock_layout():
    blocks = [PAD_BLOCK if index in (0, 6) else encode_block([index] * 8) for index in range(8)]
    data = superblock_bytes(blocks)
    assert len(data) == 67
    assert data[64] == 0b10000010
    assert data[8:16] == bytes([1] * 8)
    assert split_superblock(data) == (blocks, True)
    corrupted = bytearray(data)
    corrupted[30] ^= 0x04
    assert not split_superblock(bytes(corrupted))[1]


def test_core_headers():
    assert core_header(0) == bytes.fromhex("b6ab31e0")
    assert frame_length(8) == 540
    assert core_header(540) == bytes.fromhex("b4b7843f")
    assert core_header_pli(core_header(540)) == 540
    assert core_header_pli(bytes.fromhex("b4b7843e")) is None
    assert payload_header(0x0003) == bytes.fromhex("00033063")
    assert payload_header(0x0300) == bytes.fromhex("03005553")


def test_scrambler_matches_bit_serial_reference():
    generator = random.Random(43)
    data = bytes(generator.randrange(256) for _ in range(300))
    assert Scrambler().scramble(data) == scramble_bitwise(data)


def test_scrambler_passes_the_first_43_bits():
    data = bytes([0xF1, 2, 3, 4, 5, 6, 7, 8])
    scrambled = Scrambler().scramble(data)
    assert scrambled[:5] == data[:5]
    assert scrambled[5] >> 5 == data[5] >> 5
    assert scrambled[5] != data[5]


def test_scrambler_state_runs_across_calls():
    data = bytes(range(200))
    whole = Scrambler().scramble(data)
    scrambler = Scrambler()
    assert scrambler.scramble(data[:77]) + scrambler.scramble(data[77:]) == whole
    assert Descrambler().descramble(whole) == data


def test_descrambler_recovers_after_43_bits():
    data = bytes(range(100))
    scrambled = Scrambler().scramble(data)
    late = Descrambler(history=0x5A5A5A5A5A5).descramble(scrambled)
    assert late[6:] == data[6:]


def test_framer_emits_header_before_the_first_superblock():
    framer = LaneFramer(superblocks=2, type_field=0x0003)
    body = superblock_bytes([PAD_BLOCK] * 8)
    header, first, last = framer.add(body)
    assert header[:4] == core_header(frame_length(2))
    assert header[4:] == payload_header(0x0003)
    assert not last
    header, second, last = framer.add(body)
    assert header == b"" and last
    header, third, last = framer.add(body)
    assert header[:4] == core_header(frame_length(2))
    assert header[4:] != payload_header(0x0003)
    assert len({first, second, third}) == 3


def test_n_and_type_are_taken_at_the_frame_start():
    framer = LaneFramer(superblocks=1, type_field=0x0003)
    body = superblock_bytes([PAD_BLOCK] * 8)
    framer.add(body)
    framer.superblocks = 3
    framer.type_field = 0x0006
    header, _, last = framer.add(body)
    assert core_header_pli(header[:4]) == frame_length(3)
    assert not last
    framer.superblocks = 1
    assert not framer.add(body)[2]
    assert framer.add(body)[2]


@pytest.mark.parametrize("superblocks", [1, 2, 5, 8, 16])
def test_stream_round_trip(superblocks):
    generator = random.Random(superblocks)
    characters = random_characters(generator, 64 * 3 * superblocks - 8 * 5)
    stream = encode_stream(characters, superblocks)
    assert len(stream) == 3 * (8 + 67 * superblocks)
    result = decode_stream(stream)
    assert result.characters == [canonical(character) for character in characters]
    assert result.frames == 3
    assert result.pad_blocks == 5
    assert result.types == [0x0003] * 3
    assert (result.chec_errors, result.thec_errors, result.crc_errors, result.block_errors) == (0, 0, 0, 0)


def test_hunt_from_the_middle_of_a_frame():
    generator = random.Random(3)
    characters = random_characters(generator, 64 * 2 * 6)
    stream = encode_stream(characters, superblocks=2)
    frame = 8 + 2 * 67
    result = decode_stream(stream[37:], synchronized=False)
    assert result.frames == 4
    assert result.hunt_bytes == frame - 37
    assert result.characters == [canonical(character) for character in characters[2 * 128:]]


def test_superblock_crc_error_loses_that_superblock_alone():
    characters = list(range(256)) * 2
    stream = bytearray(encode_stream([value & 0xFF for value in characters], superblocks=8))
    stream[8 + 67 + 20] ^= 0x10
    result = decode_stream(bytes(stream))
    assert result.crc_errors == 1
    assert result.characters == characters[:64] + characters[128:]


def test_core_header_error_forces_a_new_hunt():
    characters = [value & 0xFF for value in range(64 * 6)]
    stream = bytearray(encode_stream(characters, superblocks=1))
    frame = 8 + 67
    stream[2 * frame + 1] ^= 0x01
    result = decode_stream(bytes(stream))
    assert result.chec_errors == 1
    assert result.hunt_bytes == frame
    assert result.frames == 4
    assert result.characters == characters[:128] + characters[4 * 64:]


def test_idle_lane_sends_pad_frames():
    stream = encode_stream([], superblocks=8)
    result = decode_stream(stream)
    assert result.frames == 1
    assert result.pad_blocks == 64
    assert result.characters == []

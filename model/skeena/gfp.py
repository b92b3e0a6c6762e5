from dataclasses import dataclass, field
from typing import NamedTuple

from .crc import HEC_POLYNOMIAL, SUPERBLOCK_POLYNOMIAL, crc16

CONTROL = 0x100
BLOCK_CHARACTERS = 8
SUPERBLOCK_BLOCKS = 8
SUPERBLOCK_BYTES = 67
SUPERBLOCK_CHARACTERS = BLOCK_CHARACTERS * SUPERBLOCK_BLOCKS
HEADER_BYTES = 8
CORE_HEADER_MASK = bytes((0xB6, 0xAB, 0x31, 0xE0))
SCRAMBLER_LENGTH = 43

CONTROL_CODES = {
    0x1C: 0x0, 0x3C: 0x1, 0x5C: 0x2, 0x7C: 0x3, 0x9C: 0x4, 0xBC: 0x5, 0xDC: 0x6, 0xFC: 0x7,
    0xF7: 0x8, 0xFB: 0x9, 0xFD: 0xA, 0xFE: 0xB,
}
CONTROL_VALUES = {code: value for value, code in CONTROL_CODES.items()}
ERROR_CODE = 0xC
PAD_CODE = 0xD

# decoded 10B_ERR is returned as control character 0xFF, which encodes back to 10B_ERR
ERROR_CHARACTER = CONTROL | 0xFF


def data_character(value):
    return value & 0xFF


def control_character(value):
    return CONTROL | (value & 0xFF)


def is_control(character):
    return bool(character & CONTROL)


def canonical(character):
    if is_control(character) and (character & 0xFF) not in CONTROL_CODES:
        return ERROR_CHARACTER
    return character


def pack_lane_word(characters):
    word = 0
    for character in characters:
        word = (word << 9) | character
    return word


def unpack_lane_word(word):
    return [(word >> (9 * (3 - index))) & 0x1FF for index in range(4)]


class Block(NamedTuple):
    flag: int
    payload: bytes


def control_byte(position, code, more):
    return (0x80 if more else 0) | (position << 4) | code


PAD_BLOCK = Block(1, bytes(control_byte(position, PAD_CODE, position < 7) for position in range(8)))


def encode_block(characters):
    if len(characters) != BLOCK_CHARACTERS:
        raise ValueError("a 65B block takes eight characters")
    controls = [(position, character) for position, character in enumerate(characters) if is_control(character)]
    if not controls:
        return Block(0, bytes(characters))

    payload = []
    for index, (position, character) in enumerate(controls):
        code = CONTROL_CODES.get(character & 0xFF, ERROR_CODE)
        payload.append(control_byte(position, code, index < len(controls) - 1))
    payload.extend(character for character in characters if not is_control(character))
    return Block(1, bytes(payload))


def is_pad_block(block):
    payload = block.payload
    return (
        block.flag == 1
        and all(byte & 0x80 for byte in payload[:7])
        and all(byte & 0x0F == PAD_CODE for byte in payload)
    )


def decode_block(block):
    if block.flag == 0:
        return list(block.payload), 0
    if is_pad_block(block):
        return None, 0

    controls = []
    for byte in block.payload:
        controls.append(((byte >> 4) & 0x7, byte & 0x0F))
        if not byte & 0x80:
            break
    data = list(block.payload[len(controls):])

    errors = 0
    characters = [None] * BLOCK_CHARACTERS
    for position, code in controls:
        if characters[position] is not None:
            errors += 1
        if code in CONTROL_VALUES:
            characters[position] = control_character(CONTROL_VALUES[code])
        else:
            characters[position] = ERROR_CHARACTER
            errors += code != ERROR_CODE
    free = [position for position in range(BLOCK_CHARACTERS) if characters[position] is None]
    for position, value in zip(free, data):
        characters[position] = value
    if len(free) != len(data):
        errors += 1
        characters = [ERROR_CHARACTER if character is None else character for character in characters]
    return characters, errors


def superblock_bytes(blocks):
    if len(blocks) != SUPERBLOCK_BLOCKS:
        raise ValueError("a superblock takes eight blocks")
    flags = 0
    for block in blocks:
        flags = (flags << 1) | block.flag
    body = b"".join(block.payload for block in blocks) + bytes([flags])
    return body + crc16(body, SUPERBLOCK_POLYNOMIAL).to_bytes(2, "big")


def split_superblock(data):
    body = data[:65]
    crc_ok = crc16(body, SUPERBLOCK_POLYNOMIAL) == int.from_bytes(data[65:67], "big")
    flags = body[64]
    blocks = [Block((flags >> (7 - index)) & 1, bytes(body[8 * index:8 * index + 8])) for index in range(8)]
    return blocks, crc_ok


def frame_length(superblocks):
    return 4 + SUPERBLOCK_BYTES * superblocks


def core_header(pli):
    field_bytes = pli.to_bytes(2, "big")
    header = field_bytes + crc16(field_bytes, HEC_POLYNOMIAL).to_bytes(2, "big")
    return bytes(byte ^ mask for byte, mask in zip(header, CORE_HEADER_MASK))


def payload_header(type_field):
    field_bytes = type_field.to_bytes(2, "big")
    return field_bytes + crc16(field_bytes, HEC_POLYNOMIAL).to_bytes(2, "big")


def core_header_pli(header):
    plain = bytes(byte ^ mask for byte, mask in zip(header, CORE_HEADER_MASK))
    if crc16(plain[:2], HEC_POLYNOMIAL) != int.from_bytes(plain[2:4], "big"):
        return None
    return int.from_bytes(plain[:2], "big")


class Scrambler:
    def __init__(self, history=0):
        self.history = history

    def scramble(self, data):
        mask = (1 << SCRAMBLER_LENGTH) - 1
        output = bytearray()
        for byte in data:
            scrambled = byte ^ ((self.history >> (SCRAMBLER_LENGTH - 8)) & 0xFF)
            self.history = ((self.history << 8) | scrambled) & mask
            output.append(scrambled)
        return bytes(output)


class Descrambler:
    def __init__(self, history=0):
        self.history = history

    def descramble(self, data):
        mask = (1 << SCRAMBLER_LENGTH) - 1
        output = bytearray()
        for byte in data:
            output.append(byte ^ ((self.history >> (SCRAMBLER_LENGTH - 8)) & 0xFF))
            self.history = ((self.history << 8) | byte) & mask
        return bytes(output)


def scramble_bitwise(data, history_bits=None):
    history = list(history_bits or [0] * SCRAMBLER_LENGTH)
    output = bytearray()
    for byte in data:
        value = 0
        for bit in range(7, -1, -1):
            scrambled = ((byte >> bit) & 1) ^ history[-SCRAMBLER_LENGTH]
            history.append(scrambled)
            value = (value << 1) | scrambled
        output.append(value)
    return bytes(output)


class LaneFramer:
    def __init__(self, superblocks=8, type_field=0x0003):
        self.superblocks = superblocks
        self.type_field = type_field
        self.frame_superblocks = superblocks
        self.count = 0
        self.scrambler = Scrambler()

    def add(self, superblock):
        header = b""
        if self.count == 0:
            self.frame_superblocks = self.superblocks
            header = core_header(frame_length(self.frame_superblocks))
            header += self.scrambler.scramble(payload_header(self.type_field))
        body = self.scrambler.scramble(superblock)
        self.count += 1
        last = self.count == self.frame_superblocks
        if last:
            self.count = 0
        return header, body, last


def blocks_of(characters):
    if len(characters) % BLOCK_CHARACTERS:
        raise ValueError("the character count must be a multiple of eight")
    return [encode_block(characters[index:index + 8]) for index in range(0, len(characters), 8)]


def encode_stream(characters, superblocks=8, type_field=0x0003, frames=None):
    blocks = blocks_of(characters)
    frame_blocks = SUPERBLOCK_BLOCKS * superblocks
    if frames is None:
        frames = max(1, -(-len(blocks) // frame_blocks))
    if len(blocks) > frames * frame_blocks:
        raise ValueError("more characters than the frames can carry")
    blocks += [PAD_BLOCK] * (frames * frame_blocks - len(blocks))

    framer = LaneFramer(superblocks, type_field)
    stream = bytearray()
    for index in range(0, len(blocks), SUPERBLOCK_BLOCKS):
        header, body, _ = framer.add(superblock_bytes(blocks[index:index + SUPERBLOCK_BLOCKS]))
        stream += header + body
    return bytes(stream)


@dataclass
class DecodeResult:
    characters: list = field(default_factory=list)
    frames: int = 0
    idle_frames: int = 0
    types: list = field(default_factory=list)
    chec_errors: int = 0
    thec_errors: int = 0
    length_errors: int = 0
    crc_errors: int = 0
    block_errors: int = 0
    pad_blocks: int = 0
    hunt_bytes: int = 0
    remainder: int = 0


def decode_stream(data, synchronized=True):
    result = DecodeResult()
    descrambler = Descrambler()
    position = 0
    state = "sync" if synchronized else "hunt"

    while position + 4 <= len(data):
        pli = core_header_pli(data[position:position + 4])

        if state == "hunt":
            if pli is None:
                position += 1
                result.hunt_bytes += 1
                continue
            following = position + 4 + pli
            if following + 4 > len(data):
                break
            if core_header_pli(data[following:following + 4]) is None:
                position += 1
                result.hunt_bytes += 1
                continue
            descrambler.descramble(data[position + 4:following])
            position = following
            state = "sync"
            continue

        if pli is None:
            result.chec_errors += 1
            state = "hunt"
            continue
        if pli == 0:
            result.idle_frames += 1
            position += 4
            continue
        end = position + 4 + pli
        if end > len(data):
            break

        payload = descrambler.descramble(data[position + 4:end])
        position = end
        if len(payload) < 4 or crc16(payload[:2], HEC_POLYNOMIAL) != int.from_bytes(payload[2:4], "big"):
            result.thec_errors += 1
            continue
        if (len(payload) - 4) % SUPERBLOCK_BYTES:
            result.length_errors += 1
            continue

        result.frames += 1
        result.types.append(int.from_bytes(payload[:2], "big"))
        for offset in range(4, len(payload), SUPERBLOCK_BYTES):
            blocks, crc_ok = split_superblock(payload[offset:offset + SUPERBLOCK_BYTES])
            if not crc_ok:
                result.crc_errors += 1
                continue
            for block in blocks:
                characters, errors = decode_block(block)
                result.block_errors += errors
                if characters is None:
                    result.pad_blocks += 1
                else:
                    result.characters.extend(characters)

    result.remainder = len(data) - position
    return result

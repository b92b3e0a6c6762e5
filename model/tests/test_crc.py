import random

import pytest

from skeena.crc import HEC_POLYNOMIAL, SUPERBLOCK_POLYNOMIAL, crc16, crc16_bitwise, crc16_division


@pytest.mark.parametrize("polynomial", [HEC_POLYNOMIAL, SUPERBLOCK_POLYNOMIAL])
def test_table_bit_serial_and_division_agree(polynomial):
    generator = random.Random(polynomial)
    for length in [0, 1, 2, 3, 8, 65, 67, 200]:
        data = bytes(generator.randrange(256) for _ in range(length))
        expected = crc16_bitwise(data, polynomial)
        assert crc16(data, polynomial) == expected
        assert crc16_division(data, polynomial) == expected


def test_check_value_of_the_hec_generator():
    assert crc16(b"123456789", HEC_POLYNOMIAL) == 0x31C3


def test_generator_polynomials():
    assert SUPERBLOCK_POLYNOMIAL == sum(1 << power for power in (15, 12, 10, 4, 3, 2, 1, 0))
    assert HEC_POLYNOMIAL == sum(1 << power for power in (12, 5, 0))


@pytest.mark.parametrize(
    "pli, chec",
    [(0x0000, 0x0000), (0x0047, 0x3823), (0x008A, 0x30C2), (0x021C, 0xB5DF), (0x0434, 0xBA13)],
)
def test_chec_of_small_plis(pli, chec):
    data = pli.to_bytes(2, "big")
    assert crc16_bitwise(data, HEC_POLYNOMIAL) == chec
    assert crc16(data, HEC_POLYNOMIAL) == chec


def test_typed_superblock_crc_values():
    assert crc16(b"123456789", SUPERBLOCK_POLYNOMIAL) == 0x6563
    pad_body = bytes.fromhex("8d9dadbdcddded7d") * 8 + b"\xff"
    assert crc16_bitwise(pad_body, SUPERBLOCK_POLYNOMIAL) == 0xFB62


def test_appending_the_crc_leaves_zero_remainder():
    data = bytes(range(65))
    with_crc = data + crc16(data, SUPERBLOCK_POLYNOMIAL).to_bytes(2, "big")
    assert crc16(with_crc, SUPERBLOCK_POLYNOMIAL) == 0

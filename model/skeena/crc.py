from functools import lru_cache

SUPERBLOCK_POLYNOMIAL = 0x941F
HEC_POLYNOMIAL = 0x1021


def crc16_bitwise(data, polynomial, crc=0):
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = (crc >> 15) ^ ((byte >> bit) & 1)
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= polynomial
    return crc


@lru_cache(maxsize=None)
def crc16_table(polynomial):
    return tuple(crc16_bitwise([index], polynomial, 0) for index in range(256))


def crc16(data, polynomial, crc=0):
    table = crc16_table(polynomial)
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ table[(crc >> 8) ^ byte]
    return crc


def crc16_division(data, polynomial):
    dividend = int.from_bytes(bytes(data), "big") << 16
    divisor = (1 << 16) | polynomial
    while dividend.bit_length() > 16:
        dividend ^= divisor << (dividend.bit_length() - 17)
    return dividend

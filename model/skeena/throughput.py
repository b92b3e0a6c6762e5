from fractions import Fraction
from math import ceil

from .calendar import SLOTS
from .gfp import HEADER_BYTES, SUPERBLOCK_BYTES, SUPERBLOCK_CHARACTERS
from .gmp import FRAME_CYCLES, GROUPS
from .visits import CORE_MHZ, ROUND_CYCLES, VISIT_CYCLES

ENCODER_MCHAR = CORE_MHZ * 8
FC800_MCHAR = 850


def slot_mchar():
    return Fraction(CORE_MHZ * SUPERBLOCK_CHARACTERS, ROUND_CYCLES)


def visits_per_frame(slots):
    return Fraction(slots * FRAME_CYCLES, ROUND_CYCLES)


def gfp_bytes_per_frame(slots, superblocks):
    return visits_per_frame(slots) * (SUPERBLOCK_BYTES + Fraction(HEADER_BYTES, superblocks))


def cm_for(bytes_per_frame, tributary_slots):
    return ceil(Fraction(bytes_per_frame) / tributary_slots)


def tributary_slot_gbps():
    return Fraction(GROUPS * 8 * CORE_MHZ, FRAME_CYCLES * 1000)


def link_load_percent(slots, superblocks):
    return 100 * slots * (SUPERBLOCK_BYTES + Fraction(HEADER_BYTES, superblocks)) / (SLOTS * VISIT_CYCLES * 8)


def encoder_load_percent(lane_mchar):
    return 100 * Fraction(sum(lane_mchar)) / ENCODER_MCHAR


def offered_gbps(clients, mchar):
    return Fraction(clients * mchar * 8, 1000)

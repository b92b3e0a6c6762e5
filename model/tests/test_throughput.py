from fractions import Fraction

from skeena.gmp import MAX_CM
from skeena.throughput import (
    FC800_MCHAR,
    cm_for,
    encoder_load_percent,
    gfp_bytes_per_frame,
    link_load_percent,
    offered_gbps,
    slot_mchar,
    tributary_slot_gbps,
    visits_per_frame,
)


def test_slot_rate():
    assert slot_mchar() == 135
    assert 7 * slot_mchar() >= FC800_MCHAR
    assert visits_per_frame(1) == Fraction(1576, 640)


def test_fc800_lane_bytes_and_cm():
    bytes_per_frame = gfp_bytes_per_frame(7, 8)
    assert bytes_per_frame == Fraction(117215, 100)
    assert cm_for(bytes_per_frame, 7) == 168


def test_one_slot_lane_fits_one_tributary_slot():
    for superblocks in range(1, 17):
        assert cm_for(gfp_bytes_per_frame(1, superblocks), 1) <= MAX_CM
    assert cm_for(gfp_bytes_per_frame(1, 8), 1) == 168
    assert cm_for(gfp_bytes_per_frame(1, 1), 1) == 185
    assert round(float(tributary_slot_gbps()), 4) == 1.3020


def test_fc800_offered_load():
    assert offered_gbps(8, FC800_MCHAR) == Fraction(544, 10)
    assert round(float(encoder_load_percent([FC800_MCHAR] * 8))) == 63
    assert link_load_percent(56, 8) == Fraction(74375, 1000)
    assert link_load_percent(61, 1) < 90 < link_load_percent(62, 1)

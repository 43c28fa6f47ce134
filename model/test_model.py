#!/usr/bin/env python3
"""Unit tests of the reference model's helpers."""

import math
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kpiv_model as model


def test_rnd_ties_away_from_zero():
    assert model.rnd(3, 2) == 2
    assert model.rnd(-3, 2) == -2
    assert model.rnd(5, 2) == 3
    assert model.rnd(-5, 2) == -3
    assert model.rnd(32, 64) == 1
    assert model.rnd(-32, 64) == -1
    assert model.rnd(31, 64) == 0
    assert model.rnd(-31, 64) == 0
    assert model.rnd(0, 7) == 0


def test_sat12():
    stats = Counter()
    assert model.sat12(2047, stats) == 2047
    assert model.sat12(-2048, stats) == -2048
    assert stats["saturations"] == 0
    assert model.sat12(2048, stats) == 2047
    assert model.sat12(-2049, stats) == -2048
    assert model.sat12(100000, stats) == 2047
    assert stats["saturations"] == 3


def test_log_table():
    expected = [math.floor(256 * math.log2(1 + m / 64) + 0.5) for m in range(64)]
    assert model.LOG_TABLE == expected
    assert model.LOG_TABLE[8] == 44
    assert model.LOG_TABLE[63] == 253


def test_log2_fixed():
    assert model.log2_fixed(1) == 0
    assert model.log2_fixed(2) == 256
    assert model.log2_fixed(3) == 256 + 150
    assert model.log2_fixed(96) == 6 * 256 + 150
    assert model.log2_fixed(97) == 6 * 256 + 154
    assert model.log2_fixed((1 << 24) - 1) == 23 * 256 + 253


def test_median_odd_and_even():
    assert model.median([3, 1, 2]) == 2
    assert model.median([7, -4, 0, 9, 1]) == 1
    assert model.median([4, 1, 3, 2]) == 3
    assert model.median([-1, -2]) == -2
    assert model.median([5, -5, 6, -6, 0, 1, 2, 3]) == 2


def test_gaussian_fit_by_hand():
    # L(1024) = 2560, L(4096) = 3072, L(2048) = 2816, so 16 * 256 / 1536 = 2.67 rounds to 3
    stats = Counter()
    assert model.subpixel_offset(1024, 4096, 2048, stats) == 3
    assert model.subpixel_offset(2048, 4096, 1024, stats) == -3
    assert model.subpixel_offset(0, 4096, 2048, stats) == 0
    assert model.subpixel_offset(4096, 4096, 4096, stats) == 0
    assert stats["zero_neighbour_fits"] == 1
    assert stats["flat_fits"] == 1


def test_peak_at_search_edge_has_no_fit():
    plane = [1] * model.PLANE
    plane[4 * 9 + 8] = 50
    plane[4 * 9 + 7] = 40
    stats = Counter()
    assert model.integer_peak(plane) == (4, 0)
    assert model.peak_vector(plane, (10, -10), stats) == (10 + 64, -10)
    assert stats["edge_peaks"] == 1


def test_first_greatest_value_wins():
    plane = [0] * model.PLANE
    plane[20] = 9
    plane[60] = 9
    assert model.integer_peak(plane) == (20 % 9 - 4, 20 // 9 - 4)


# Flat planes

def test_flat_plane_keeps_predictor():
    stats = Counter()
    plane = [123456] * model.PLANE
    assert model.is_flat(plane)
    assert model.integer_peak(plane) == (0, 0)
    assert model.peak_vector(plane, (37, -1500), stats) == (37, -1500)
    assert model.peak_vector(plane, (2047, -2048), stats) == (2047, -2048)
    assert stats["flat_planes"] == 2
    assert stats["saturations"] == 0
    assert stats["flat_fits"] == 0 and stats["zero_neighbour_fits"] == 0 and stats["edge_peaks"] == 0


def test_flat_zero_plane():
    stats = Counter()
    plane = [0] * model.PLANE
    assert model.is_flat(plane)
    assert model.integer_peak(plane) == (0, 0)
    assert model.peak_vector(plane, (0, 0), stats) == (0, 0)
    assert model.peak_vector(plane, (-5, 9), stats) == (-5, 9)
    assert stats["flat_planes"] == 2
    assert stats["zero_neighbour_fits"] == 0


def test_one_value_different_is_not_flat():
    stats = Counter()
    for n, higher, peak in ((0, True, (-4, -4)), (0, False, (-3, -4)),
                            (40, True, (0, 0)), (40, False, (-4, -4)),
                            (80, True, (4, 4)), (80, False, (-4, -4))):
        plane = [1000] * model.PLANE
        plane[n] = 1001 if higher else 999
        assert not model.is_flat(plane), n
        assert model.integer_peak(plane) == peak, (n, higher)
    assert stats["flat_planes"] == 0

    # At the centre the equal neighbours give no fit, so only NOPEAK tells it apart
    plane = [1000] * model.PLANE
    plane[40] = 1001
    assert model.peak_vector(plane, (16, 32), stats) == (16, 32)
    assert stats["flat_planes"] == 0

    plane = [7] * model.PLANE
    plane[80] = 0
    assert model.peak_vector(plane, (0, 0), stats) == (-64, -64)
    plane = [0] * model.PLANE
    plane[0] = 1
    assert model.peak_vector(plane, (0, 0), stats) == (-64, -64)
    assert stats["flat_planes"] == 0


def test_flat_raw_field_and_words():
    blank = [[0] * model.TILE for _ in range(model.TILE)]
    stats = Counter()
    predictor = [(k - 24, 3 * k - 70) for k in range(model.POINTS)]
    raw, nopeak = model.raw_field(blank, blank, predictor, stats)
    assert raw == predictor
    assert nopeak == [1] * model.POINTS
    assert stats["flat_planes"] == model.POINTS
    assert model.field_word((-1, 1), 0, 1) == (1 << 25) | (1 << 12) | 0xFFF
    assert model.field_word((-1, 1), 1, 1) == (1 << 25) | (1 << 24) | (1 << 12) | 0xFFF
    assert model.field_word((-1, 1), 1) == (1 << 24) | (1 << 12) | 0xFFF


def test_flag_kept_by_replaced_vector():
    # Every plane is flat, and the predictor of point 24 is far from its neighbours'
    uniform = [[90] * model.TILE for _ in range(model.TILE)]
    stats = Counter()
    predictor = [(48, -32)] * model.POINTS
    predictor[24] = (0, 0)
    raw, nopeak = model.raw_field(uniform, uniform, predictor, stats)
    assert raw[24] == (0, 0) and nopeak[24] == 1
    raw, field, replaced, nopeak = model.run_pass(uniform, uniform, predictor, stats)
    assert replaced[24] == 1 and nopeak[24] == 1
    assert field[24] == (48, -32)
    assert sum(replaced) == 1
    assert nopeak == [1] * model.POINTS


def test_neighbour_flags_play_no_part():
    # Only point 0's window holds the pixel of frame A, so every other plane is zero
    frame_a = [[0] * model.TILE for _ in range(model.TILE)]
    frame_a[4][4] = 3
    frame_b = [[50] * model.TILE for _ in range(model.TILE)]
    frame_b[8][8] = 51
    stats = Counter()
    plane = model.point_plane(frame_a, frame_b, model.zero_field(), 0, stats)
    assert plane == [150] * 80 + [153]
    raw, field, replaced, nopeak = model.run_pass(frame_a, frame_b, model.zero_field(), stats)
    assert raw[0] == (64, 64) and nopeak[0] == 0
    assert replaced[0] == 1 and field[0] == (0, 0)
    assert nopeak[1:] == [1] * (model.POINTS - 1)
    assert replaced[1:] == [0] * (model.POINTS - 1)
    assert stats["flat_planes"] == model.POINTS - 1


def test_nopeak_in_every_word():
    blank = [[0] * model.TILE for _ in range(model.TILE)]
    outputs = model.run_sequence([(blank, blank)], 2, [0])
    lines = model.expected_lines(outputs)
    assert lines["raw.hex"] == ["%08x" % (1 << 25)] * (2 * model.POINTS)
    assert lines["passes.hex"] == ["%08x" % (1 << 25)] * (2 * model.POINTS)
    assert lines["expect.hex"] == ["%08x" % ((1 << 31) | (k << 25)) for k in range(model.POINTS)]


def test_vector_word_bit_31():
    assert model.vector_word(48, (-1, -2048), 1, 1) == (1 << 31) | (48 << 25) | (1 << 24) | (0x800 << 12) | 0xFFF
    assert model.vector_word(0, (0, 0), 0, 1) == 1 << 31
    assert model.vector_word(1, (0, 0), 0, 0) == 1 << 25
    assert model.vector_word(1, (0, 0), 0, 1) == (1 << 31) | (1 << 25)


def test_carried_field_on_a_blank_pair():
    # A blank pair after a moving one leaves the carried field as it was, flagged
    uniform = [[150] * model.TILE for _ in range(model.TILE)]
    stats = Counter()
    start = [(40, -24)] * model.POINTS
    outputs = model.run_pair(uniform, uniform, start, 3, stats)
    for raw, field, replaced, nopeak in outputs:
        assert raw == start and field == start
        assert nopeak == [1] * model.POINTS and replaced == [0] * model.POINTS


def test_field_at_grid_nodes_and_between():
    field = [(16 * k, -k) for k in range(model.POINTS)]
    assert model.field_at(field, 8, 8) == field[0]
    assert model.field_at(field, 56, 56) == field[48]
    assert model.field_at(field, -4, 70) == field[42]
    assert model.field_at(field, 12, 8) == (8, -1)
    assert model.field_at(field, 12, 12) == (64, -4)


def test_outlier_replaced_by_median():
    raw = [(16, 0)] * model.POINTS
    raw[24] = (200, 0)
    field, replaced = model.validate(raw, Counter())
    assert replaced[24] == 1
    assert field[24] == (16, 0)
    assert sum(replaced) == 1


def test_vector_word():
    assert model.vector_word(48, (-1, -2048), 1) == (48 << 25) | (1 << 24) | (0x800 << 12) | 0xFFF


if __name__ == "__main__":
    failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print("PASS %s" % name)
            except AssertionError as error:
                failed += 1
                print("FAIL %s %s" % (name, error))
    sys.exit(1 if failed else 0)

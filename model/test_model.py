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
    assert model.integer_peak([0] * model.PLANE) == (-4, -4)
    plane = [0] * model.PLANE
    plane[20] = 9
    plane[60] = 9
    assert model.integer_peak(plane) == (20 % 9 - 4, 20 // 9 - 4)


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

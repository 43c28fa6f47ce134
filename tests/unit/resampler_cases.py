#!/usr/bin/env python3
"""Writes the resampler unit test's tiles, field memories, expected windows and access counts."""

import argparse
import os
import random
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import kpiv_model as model

# Per case: name, predictor, region, refusal percentages (field memory,
# window buffer A, window buffer B), array pace (0 follows the resampler,
# 1 holds each window for a random time)
CASES = [
    ("zero predictor", "zero", 0, 0, 0, 0, 0),
    ("constant field", "constant", 1, 0, 0, 0, 0),
    ("smooth random field", "small", 0, 0, 0, 0, 0),
    ("smooth random field, refusals", "small", 1, 50, 30, 30, 0),
    ("full range field, slow array", "large", 1, 30, 20, 20, 1),
    ("edge values, refusals", "extreme", 0, 40, 40, 40, 0),
    ("zero predictor, refusals, slow array", "zero", 1, 60, 50, 50, 1),
    ("medium field, heavy refusals", "medium", 0, 90, 60, 60, 1),
    ("compressed field, most B samples straddle", "straddle", 1, 0, 0, 0, 0),
]


def make_field(kind, rng):
    if kind == "zero":
        return model.zero_field()
    if kind == "constant":
        return [(37, -21)] * model.POINTS
    if kind == "straddle":
        # u = 32 * (39 - tx) + 16 on the grid, so the B column pair is 39, 40
        return [(1008 - 256 * (k % 7), rng.randint(-40, 40)) for k in range(model.POINTS)]
    spread = {"small": 64, "medium": 400, "large": 2048}
    if kind in spread:
        limit = spread[kind]
        return [(rng.randint(-limit, limit - 1), rng.randint(-limit, limit - 1))
                for _ in range(model.POINTS)]
    corners = (-2048, 2047)
    return [(rng.choice(corners), rng.choice(corners)) for _ in range(model.POINTS)]


def taps(position):
    whole = position >> 5
    fraction = position & 31
    if whole < 0:
        return 0, 0, fraction, False
    if whole >= model.TILE - 1:
        return model.TILE - 1, model.TILE - 1, fraction, False
    return whole, whole + 1, fraction, (whole & 7) == 7 and fraction != 0


def channel_reads(field, sign, inner):
    """Straddled samples and reads of the even and odd bank of one channel in a pass.

    A bank is read only for a row that carries weight and only when the word
    differs from the one the bank last returned in this pass.
    """
    straddles = 0
    reads = [0, 0]
    last = [None, None]
    for k in range(model.POINTS):
        gx, gy = model.grid_point(k)
        for y in range(model.REGION):
            for x in range(model.REGION):
                if inner and not (4 <= x < 20 and 4 <= y < 20):
                    continue
                tx = gx - 12 + x
                ty = gy - 12 + y
                u, v = model.field_at(field, tx, ty)
                column_0, column_1, _, straddle = taps(32 * tx + sign * u)
                row_0, row_1, fraction_y, _ = taps(32 * ty + sign * v)
                straddles += straddle
                both = (row_0 & 1) != (row_1 & 1) and fraction_y != 0
                used = (not (row_0 & 1) or both, bool(row_0 & 1) or both)
                rows = (row_1, row_0) if row_0 & 1 else (row_0, row_1)
                for word in [column_0 >> 3] + ([column_1 >> 3] if straddle else []):
                    for bank in range(2):
                        address = ((rows[bank] >> 1) << 3) | word
                        if used[bank] and last[bank] != address:
                            reads[bank] += 1
                            last[bank] = address
    return straddles, reads


def bank_lines(frame_a, frame_b):
    banks = [[0] * 256 for _ in range(4)]
    for bank_pair, frame in ((0, frame_a), (2, frame_b)):
        for row in range(model.TILE):
            for word in range(model.TILE // 8):
                value = 0
                for i in range(8):
                    value |= frame[row][8 * word + i] << (8 * i)
                banks[bank_pair + (row & 1)][((row >> 1) << 3) | word] = value
    return ["%016x" % value for bank in banks for value in bank]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)

    files = {name: [] for name in ("config", "banks", "field", "expect_a", "expect_b", "counts")}
    for name, kind, region, refuse_fm, refuse_a, refuse_b, pace in CASES:
        frame_a = [[rng.randrange(256) for _ in range(64)] for _ in range(64)]
        frame_b = [[rng.randrange(256) for _ in range(64)] for _ in range(64)]
        field = make_field(kind, rng)

        # Unused words and bits hold noise, so a wrong read shows
        memory = [rng.getrandbits(32) for _ in range(256)]
        if kind != "zero":
            for k, (u, v) in enumerate(field):
                memory[0x40 * region + k] = (memory[0x40 * region + k] & 0xFF000000) | ((v & 0xFFF) << 12) | (u & 0xFFF)

        stats = Counter()
        for k in range(model.POINTS):
            window = model.a_window(frame_a, field, k, stats)
            region_b = model.b_region(frame_b, field, k, stats)
            for rows, size, key in ((window, 16, "expect_a"), (region_b, 24, "expect_b")):
                for y in range(size):
                    for w in range(size // 8):
                        value = 0
                        for i in range(8):
                            value |= rows[y][8 * w + i] << (8 * i)
                        files[key].append("%016x" % value)

        files["config"] += ["%x" % value for value in
                            (int(kind == "zero"), region, refuse_fm, refuse_a, refuse_b, pace)]
        files["banks"] += bank_lines(frame_a, frame_b)
        files["field"] += ["%08x" % value for value in memory]

        # Straddles of A and B, then reads of banks 0 to 3
        straddles_a, reads_a = channel_reads(field, -1, True)
        straddles_b, reads_b = channel_reads(field, 1, False)
        files["counts"] += ["%x" % value for value in [straddles_a, straddles_b] + reads_a + reads_b]
        print("case %d: %s, clamped samples A %d, B %d, straddles A %d, B %d, bank reads %s" % (
            len(files["config"]) // 6 - 1, name, stats["clamped_a"], stats["clamped_b"], straddles_a, straddles_b,
            " ".join(str(value) for value in reads_a + reads_b)))

    for name, lines in files.items():
        with open(os.path.join(arguments.out, name + ".hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "cases.hex"), "w") as handle:
        handle.write("%x\n" % len(CASES))


if __name__ == "__main__":
    main()

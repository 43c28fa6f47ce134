#!/usr/bin/env python3
"""Writes the hex files of the back-end unit test from the reference model."""

import argparse
import math
import os
import random
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import kpiv_model as model

FULL = (1 << 24) - 1

# Pass settings: predictor zero, predictor region, destination region, array gap level
PASSES = [
    (0, 1, 0, 1),
    (1, 0, 1, 0),
    (0, 1, 0, 3),
    (0, 0, 1, 0),
]

VALIDATOR_FIELDS = 16


# Correlation planes

def gaussian_plane(rng, px, py, peak, width, floor=0, spread=0.5):
    sx = px + rng.uniform(-spread, spread)
    sy = py + rng.uniform(-spread, spread)
    plane = []
    for dy in range(-4, 5):
        for dx in range(-4, 5):
            value = peak * math.exp(-((dx - sx) ** 2 + (dy - sy) ** 2) / (2 * width * width))
            plane.append(min(FULL, floor + int(value)))
    return plane


def special_plane(rng, kind):
    if kind == "random":
        return [rng.randrange(FULL + 1) for _ in range(model.PLANE)]
    if kind == "zero":
        return [0] * model.PLANE
    if kind == "edge":
        px = rng.choice([-4, 4, rng.randint(-4, 4)])
        py = rng.choice([-4, 4, rng.randint(-4, 4)])
        return gaussian_plane(rng, px, py, rng.randint(1 << 20, FULL), rng.uniform(0.6, 1.5))
    if kind == "sparse":
        plane = [0] * model.PLANE
        for _ in range(rng.randint(1, 4)):
            plane[rng.randrange(model.PLANE)] = rng.randint(1, FULL)
        return plane
    if kind == "tie":
        plane = [rng.randrange(1 << 20) for _ in range(model.PLANE)]
        top = rng.randint(1 << 20, FULL)
        for n in rng.sample(range(model.PLANE), rng.randint(2, 4)):
            plane[n] = top
        return plane
    if kind == "flat":
        plane = [rng.randrange(1 << 16) for _ in range(model.PLANE)]
        n = 9 * rng.randint(1, 7) + rng.randint(1, 7)
        top = rng.randint(1 << 20, FULL)
        # Neighbours one below or equal to the peak have the same logarithm
        for m, value in ((n - 9, top - 1), (n - 1, top - 1), (n, top), (n + 1, top), (n + 9, top)):
            plane[m] = value
        return plane
    if kind == "extreme":
        plane = [rng.choice([1, 2, 3]) for _ in range(model.PLANE)]
        n = 9 * rng.randint(1, 7) + rng.randint(1, 7)
        plane[n] = FULL
        plane[n + rng.choice([-1, 1, -9, 9])] = rng.choice([1, FULL - 1, 1 << 23])
        return plane
    if kind == "small":
        return [rng.randint(0, 3) for _ in range(model.PLANE)]
    raise ValueError(kind)


# Flat planes, and planes flat but for one value: n of the odd value and
# its change (up or down by 1, or the bit flipped)
FLAT_LEVELS = [0, 1, FULL, None]
ODD_VALUES = [(0, "up"), (0, "down"), (40, "up"), (40, "down"), (80, "up"), (80, "down"),
              (None, 23), (None, 0), (None, None)]

# Points of each pass given such planes; pass 1 keeps most of its smooth flow
FLAT_SHARE = [len(FLAT_LEVELS) + len(ODD_VALUES), 4, len(FLAT_LEVELS) + len(ODD_VALUES), 8]


def flat_plane(rng, level):
    if level is None:
        level = rng.randint(2, FULL - 1)
    return [level] * model.PLANE


def odd_plane(rng, n, change):
    if n is None:
        n = rng.randrange(model.PLANE)
    level = rng.choice([0, 1, FULL - 1, FULL, rng.randrange(FULL + 1)])
    if change == "up":
        level = min(level, FULL - 1)
        value = level + 1
    elif change == "down":
        level = max(level, 1)
        value = level - 1
    else:
        value = level ^ (1 << (rng.randrange(24) if change is None else change))
    plane = [level] * model.PLANE
    plane[n] = value
    return plane


def add_flat_planes(rng, planes, index):
    flat = [flat_plane(rng, level) for level in FLAT_LEVELS]
    odd = [odd_plane(rng, n, change) for n, change in ODD_VALUES]
    chosen = flat + odd
    if FLAT_SHARE[index] < len(chosen):
        chosen = rng.sample(flat, 2) + rng.sample(odd, FLAT_SHARE[index] - 2)
    for k, plane in zip(rng.sample(range(model.POINTS), len(chosen)), chosen):
        planes[k] = plane


# 0 for a plane with a peak, 1 for a flat plane, 2 for one flat but for one value
def plane_class(plane):
    if model.is_flat(plane):
        return 1
    counts = Counter(plane)
    return 2 if len(counts) == 2 and 1 in counts.values() else 0


def peak_index(plane):
    px, py = model.integer_peak(plane)
    return (py + model.SEARCH) * (2 * model.SEARCH + 1) + px + model.SEARCH


def pass_planes(rng, index):
    kinds = ["random", "zero", "edge", "sparse", "tie", "flat", "extreme", "small"]
    planes = []
    if index == 1:
        # A smooth flow with a few outliers, so that most vectors are kept
        for k in range(model.POINTS):
            if rng.random() < 0.1:
                planes.append(special_plane(rng, "random"))
            else:
                planes.append(gaussian_plane(rng, 1, -1, rng.randint(1 << 21, 1 << 23), 1.2, 1 << 12, 0.2))
        return planes
    for k in range(model.POINTS):
        if index == 2 or rng.random() < 0.4:
            planes.append(special_plane(rng, "random"))
        else:
            planes.append(special_plane(rng, kinds[k % len(kinds)]))
    return planes


# Raw fields for the validator alone

def validator_field(rng, index):
    style = index % 8
    field = []
    for k in range(model.POINTS):
        i, j = k % model.GRID, k // model.GRID
        if style == 0:
            vector = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
        elif style == 1:
            vector = (rng.randint(-3, 3), rng.randint(-3, 3))
        elif style == 2:
            vector = (20 * i - 60 + rng.randint(-2, 2), -15 * j + rng.randint(-2, 2))
        elif style == 3:
            vector = (rng.choice([-2048, 2047]), rng.choice([-2048, 2047, 0]))
        elif style == 4:
            vector = (5, -7)
        elif style == 5:
            vector = (rng.randint(-40, 40), rng.randint(-1, 1))
        elif style == 6:
            vector = (rng.choice([-2048, -2047, 2046, 2047]), rng.randint(-2048, 2047))
        else:
            vector = (100 + rng.randint(0, 1), -100 - rng.randint(0, 1))
        if style in (2, 4, 7) and rng.random() < 0.15:
            vector = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
        field.append(vector)
    return field


# NOPEAK of the raw fields for the validator alone, as a share of the points
VALIDATOR_NOPEAK = [0.0, 0.9, 0.1, 0.5]


def words(field, flags=None, nopeak=None):
    return ["%08x" % model.field_word(field[k], flags[k] if flags else 0, nopeak[k] if nopeak else 0)
            for k in range(model.POINTS)]


def write(directory, name, lines):
    with open(os.path.join(directory, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    # Flat planes and NOPEAK flags draw on a generator of their own, so that
    # the other data do not depend on them
    flat_rng = random.Random(arguments.seed + 1000)
    os.makedirs(arguments.directory, exist_ok=True)
    stats = Counter()

    # Region 1 starts with an extreme predictor, with stray REPLACED and NOPEAK bits
    initial = [(rng.choice([-2048, 2047, rng.randint(-2048, 2047)]),
                rng.choice([-2048, 2047, rng.randint(-2048, 2047)])) for _ in range(model.POINTS)]
    regions = {0: model.zero_field(), 1: initial}
    write(arguments.directory, "predictor.hex",
          ["%08x" % (model.field_word(initial[k], 0, flat_rng.randint(0, 1)) | (rng.randint(0, 1) << 24))
           for k in range(model.POINTS)])

    config, planes_hex, raw_hex, field_hex, stream_hex, outliers = [], [], [], [], [], []
    predictor_hex, peak_hex, class_hex = [], [], []
    for index, (pred_zero, pred_region, dst_region, gaps) in enumerate(PASSES):
        config.append("%x" % (pred_zero << 12 | pred_region << 8 | dst_region << 4 | gaps))
        predictor = model.zero_field() if pred_zero else regions[pred_region]
        planes = pass_planes(rng, index)
        add_flat_planes(flat_rng, planes, index)

        # As raw_field and run_pass of the model, from planes
        raw = [model.peak_vector(plane, predictor[k], stats) for k, plane in enumerate(planes)]
        nopeak = [int(model.is_flat(plane)) for plane in planes]
        field, flags = model.validate(raw, stats)
        regions[dst_region] = field
        planes_hex += ["%06x" % value for plane in planes for value in plane]
        predictor_hex += words(predictor)
        peak_hex += ["%02x" % peak_index(plane) for plane in planes]
        class_hex += ["%x" % plane_class(plane) for plane in planes]
        raw_hex += words(raw, None, nopeak)
        field_hex += words(field, flags, nopeak)
        stream_hex += ["%08x" % model.vector_word(k, field[k], flags[k], nopeak[k]) for k in range(model.POINTS)]
        outliers.append("%02x" % sum(flags))

    write(arguments.directory, "config.hex", config)
    write(arguments.directory, "planes.hex", planes_hex)
    write(arguments.directory, "raw.hex", raw_hex)
    write(arguments.directory, "field.hex", field_hex)
    write(arguments.directory, "stream.hex", stream_hex)
    write(arguments.directory, "outliers.hex", outliers)
    write(arguments.directory, "pass_predictor.hex", predictor_hex)
    write(arguments.directory, "peak.hex", peak_hex)
    write(arguments.directory, "plane_class.hex", class_hex)

    val_raw, val_field, val_outliers = [], [], []
    for index in range(VALIDATOR_FIELDS):
        raw = validator_field(rng, index)
        share = VALIDATOR_NOPEAK[index % len(VALIDATOR_NOPEAK)]
        nopeak = [int(flat_rng.random() < share) for _ in range(model.POINTS)]
        field, flags = model.validate(raw, stats)
        val_raw += words(raw, None, nopeak)
        val_field += words(field, flags, nopeak)
        val_outliers.append("%02x" % sum(flags))
    write(arguments.directory, "val_raw.hex", val_raw)
    write(arguments.directory, "val_field.hex", val_field)
    write(arguments.directory, "val_outliers.hex", val_outliers)

    write(arguments.directory, "log_table.hex", ["%02x" % value for value in model.LOG_TABLE])
    print(" ".join("%s=%d" % item for item in sorted(stats.items())))


if __name__ == "__main__":
    main()

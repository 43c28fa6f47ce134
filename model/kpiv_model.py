#!/usr/bin/env python3
"""Bit-exact reference model of the Kakariki-PIV correlation engine."""

import argparse
import os
import sys
from collections import Counter

TILE = 64
GRID = 7
POINTS = GRID * GRID
SEARCH = 4
PLANE = (2 * SEARCH + 1) ** 2
WINDOW = 16
REGION = WINDOW + 2 * SEARCH
U_MIN = -2048
U_MAX = 2047

# T[m] = round(256 * log2(1 + m / 64)), rounded half up, for m = 0..63
LOG_TABLE = [
    0, 6, 11, 17, 22, 28, 33, 38, 44, 49, 54, 59, 63, 68, 73, 78,
    82, 87, 92, 96, 100, 105, 109, 113, 118, 122, 126, 130, 134, 138, 142, 146,
    150, 154, 157, 161, 165, 169, 172, 176, 179, 183, 186, 190, 193, 197, 200, 203,
    207, 210, 213, 216, 220, 223, 226, 229, 232, 235, 238, 241, 244, 247, 250, 253,
]


# Integer helpers

def rnd(numerator, denominator):
    magnitude = (2 * abs(numerator) + denominator) // (2 * denominator)
    return -magnitude if numerator < 0 else magnitude


def clamp(value, low, high):
    return max(low, min(high, value))


def sat12(value, stats=None):
    result = clamp(value, U_MIN, U_MAX)
    if stats is not None and result != value:
        stats["saturations"] += 1
    return result


def grid_point(k):
    return 8 + 8 * (k % GRID), 8 + 8 * (k // GRID)


# Predictor field at a tile pixel

def field_cell(t):
    c = clamp(t, 8, 56)
    i0 = (c - 8) >> 3
    f = (c - 8) & 7
    return i0, min(i0 + 1, GRID - 1), f


def field_at(field, tx, ty):
    i0, i1, fx = field_cell(tx)
    j0, j1, fy = field_cell(ty)
    weights = (
        ((8 - fx) * (8 - fy), GRID * j0 + i0),
        (fx * (8 - fy), GRID * j0 + i1),
        ((8 - fx) * fy, GRID * j1 + i0),
        (fx * fy, GRID * j1 + i1),
    )
    u = rnd(sum(w * field[k][0] for w, k in weights), 64)
    v = rnd(sum(w * field[k][1] for w, k in weights), 64)
    return u, v


# Bilinear pixel sampling, positions in 1/32 pixel

def sample(frame, x, y, stats, name):
    x0 = x >> 5
    fx = x & 31
    y0 = y >> 5
    fy = y & 31
    c0 = clamp(x0, 0, TILE - 1)
    c1 = clamp(x0 + 1, 0, TILE - 1)
    r0 = clamp(y0, 0, TILE - 1)
    r1 = clamp(y0 + 1, 0, TILE - 1)
    if x < 0 or y < 0 or x > 32 * (TILE - 1) or y > 32 * (TILE - 1):
        stats["clamped_" + name] += 1
    s = ((32 - fx) * (32 - fy) * frame[r0][c0]
         + fx * (32 - fy) * frame[r0][c1]
         + (32 - fx) * fy * frame[r1][c0]
         + fx * fy * frame[r1][c1])
    return (s + 512) >> 10


def sample_a(frame_a, field, tx, ty, stats):
    u, v = field_at(field, tx, ty)
    return sample(frame_a, 32 * tx - u, 32 * ty - v, stats, "a")


def sample_b(frame_b, field, tx, ty, stats):
    u, v = field_at(field, tx, ty)
    return sample(frame_b, 32 * tx + u, 32 * ty + v, stats, "b")


# Windows

def a_window(frame_a, field, k, stats):
    gx, gy = grid_point(k)
    return [[sample_a(frame_a, field, gx - 8 + x, gy - 8 + y, stats)
             for x in range(WINDOW)] for y in range(WINDOW)]


def b_region(frame_b, field, k, stats):
    gx, gy = grid_point(k)
    return [[sample_b(frame_b, field, gx - 12 + x, gy - 12 + y, stats)
             for x in range(REGION)] for y in range(REGION)]


# Correlation plane, index n = (dy + 4) * 9 + (dx + 4)

def correlation_plane(window, region):
    flat_window = [p for row in window for p in row]
    plane = []
    for dy in range(-SEARCH, SEARCH + 1):
        for dx in range(-SEARCH, SEARCH + 1):
            shifted = [p for row in region[SEARCH + dy:SEARCH + dy + WINDOW]
                       for p in row[SEARCH + dx:SEARCH + dx + WINDOW]]
            plane.append(sum(a * b for a, b in zip(flat_window, shifted)))
    return plane


def plane_value(plane, dx, dy):
    return plane[(dy + SEARCH) * (2 * SEARCH + 1) + (dx + SEARCH)]


def is_flat(plane):
    return all(value == plane[0] for value in plane)


def integer_peak(plane):
    if is_flat(plane):
        return 0, 0
    best = 0
    for n in range(1, PLANE):
        if plane[n] > plane[best]:
            best = n
    return best % 9 - SEARCH, best // 9 - SEARCH


# Peak fit

def log2_fixed(c):
    e = c.bit_length() - 1
    m = ((c << 6) >> e) & 63
    return 256 * e + LOG_TABLE[m]


def subpixel_offset(minus, centre, plus, stats):
    if minus == 0 or centre == 0 or plus == 0:
        stats["zero_neighbour_fits"] += 1
        return 0
    numerator = log2_fixed(plus) - log2_fixed(minus)
    denominator = 4 * log2_fixed(centre) - 2 * log2_fixed(minus) - 2 * log2_fixed(plus)
    if denominator <= 0:
        stats["flat_fits"] += 1
        return 0
    return rnd(16 * numerator, denominator)


def axis_offset(plane, px, py, along_x, stats):
    peak = px if along_x else py
    if abs(peak) == SEARCH:
        stats["edge_peaks"] += 1
        return 0
    if along_x:
        minus = plane_value(plane, px - 1, py)
        plus = plane_value(plane, px + 1, py)
    else:
        minus = plane_value(plane, px, py - 1)
        plus = plane_value(plane, px, py + 1)
    return subpixel_offset(minus, plane_value(plane, px, py), plus, stats)


def peak_vector(plane, predicted, stats):
    if is_flat(plane):
        stats["flat_planes"] += 1
        return sat12(predicted[0], stats), sat12(predicted[1], stats)
    px, py = integer_peak(plane)
    qx = axis_offset(plane, px, py, True, stats)
    qy = axis_offset(plane, px, py, False, stats)
    u = sat12(predicted[0] + 16 * px + qx, stats)
    v = sat12(predicted[1] + 16 * py + qy, stats)
    return u, v


# Normalized median test

def median(values):
    ordered = sorted(values)
    middle = len(ordered) // 2
    if len(ordered) % 2:
        return ordered[middle]
    return rnd(ordered[middle - 1] + ordered[middle], 2)


def neighbours(k):
    i, j = k % GRID, k // GRID
    return [GRID * (j + b) + (i + a)
            for b in (-1, 0, 1) for a in (-1, 0, 1)
            if (a, b) != (0, 0) and 0 <= i + a < GRID and 0 <= j + b < GRID]


def component_fails(own, values):
    centre = median(values)
    residual = median([abs(value - centre) for value in values])
    return 5 * abs(own - centre) > 10 * residual + 16, centre


def validate(raw, stats):
    field = []
    replaced = []
    for k in range(POINTS):
        near = neighbours(k)
        u_fails, u_median = component_fails(raw[k][0], [raw[n][0] for n in near])
        v_fails, v_median = component_fails(raw[k][1], [raw[n][1] for n in near])
        if u_fails or v_fails:
            field.append((u_median, v_median))
            replaced.append(1)
            stats["outliers"] += 1
            if len(near) == 3:
                stats["outliers_corner"] += 1
            elif len(near) == 5:
                stats["outliers_edge"] += 1
        else:
            field.append(raw[k])
            replaced.append(0)
    return field, replaced


# Passes and pairs

def zero_field():
    return [(0, 0)] * POINTS


def point_plane(frame_a, frame_b, predictor, k, stats):
    window = a_window(frame_a, predictor, k, stats)
    region = b_region(frame_b, predictor, k, stats)
    return correlation_plane(window, region)


def raw_field(frame_a, frame_b, predictor, stats):
    raw = []
    nopeak = []
    for k in range(POINTS):
        plane = point_plane(frame_a, frame_b, predictor, k, stats)
        raw.append(peak_vector(plane, predictor[k], stats))
        nopeak.append(int(is_flat(plane)))
    return raw, nopeak


# The validated word keeps NOPEAK of the point's own raw vector, replaced or not
def run_pass(frame_a, frame_b, predictor, stats):
    raw, nopeak = raw_field(frame_a, frame_b, predictor, stats)
    field, replaced = validate(raw, stats)
    return raw, field, replaced, nopeak


def run_pair(frame_a, frame_b, predictor, passes, stats):
    results = []
    for _ in range(passes):
        raw, field, replaced, nopeak = run_pass(frame_a, frame_b, predictor, stats)
        results.append((raw, field, replaced, nopeak))
        predictor = field
    return results


def run_sequence(pairs, passes, flags, stats=None):
    """Return, per pair, the list of (raw, field, replaced, nopeak) of every pass."""
    if stats is None:
        stats = Counter()
    previous = None
    outputs = []
    for (frame_a, frame_b), flag in zip(pairs, flags):
        predictor = zero_field() if previous is None or flag & 3 else previous
        results = run_pair(frame_a, frame_b, predictor, passes, stats)
        outputs.append(results)
        previous = results[-1][1]
    return outputs


# Word formats

def field_word(vector, replaced, nopeak=0):
    u, v = vector
    return (nopeak << 25) | (replaced << 24) | ((v & 0xFFF) << 12) | (u & 0xFFF)


# NOPEAK moves from bit 25 of the field word to bit 31, above INDEX
def vector_word(k, vector, replaced, nopeak=0):
    return (nopeak << 31) | (k << 25) | field_word(vector, replaced)


def frame_words(frame, frame_bit):
    words = {}
    for y in range(TILE):
        for w in range(TILE // 8):
            word = 0
            for i in range(8):
                word |= frame[y][8 * w + i] << (8 * i)
            words[(frame_bit << 9) | (y << 3) | w] = word
    return words


def pair_words(frame_a, frame_b):
    words = frame_words(frame_a, 0)
    words.update(frame_words(frame_b, 1))
    return [words[address] for address in range(1024)]


def frames_from_words(words):
    frames = []
    for frame_bit in (0, 1):
        frame = [[0] * TILE for _ in range(TILE)]
        for y in range(TILE):
            for w in range(TILE // 8):
                word = words[(frame_bit << 9) | (y << 3) | w]
                for i in range(8):
                    frame[y][8 * w + i] = (word >> (8 * i)) & 0xFF
        frames.append(frame)
    return frames[0], frames[1]


def expected_lines(outputs):
    expect, passes, raw = [], [], []
    for results in outputs:
        _, final, replaced, nopeak = results[-1]
        expect += ["%08x" % vector_word(k, final[k], replaced[k], nopeak[k]) for k in range(POINTS)]
        for raw_vectors, field, flags, nopeak in results:
            passes += ["%08x" % field_word(field[k], flags[k], nopeak[k]) for k in range(POINTS)]
            raw += ["%08x" % field_word(raw_vectors[k], 0, nopeak[k]) for k in range(POINTS)]
    return {"expect.hex": expect, "passes.hex": passes, "raw.hex": raw}


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_case(directory):
    config = read_hex(os.path.join(directory, "config.hex"))
    count, passes, flags = config[0], config[1], config[2:2 + config[0]]
    words = read_hex(os.path.join(directory, "pairs.hex"))
    if len(words) != 1024 * count or len(flags) != count or not 1 <= passes <= 4:
        raise ValueError("%s: config.hex and pairs.hex disagree" % directory)
    pairs = [frames_from_words(words[1024 * n:1024 * (n + 1)]) for n in range(count)]
    return pairs, passes, flags


def check_case(directory, report_limit=10):
    pairs, passes, flags = read_case(directory)
    computed = expected_lines(run_sequence(pairs, passes, flags))
    failures = 0
    for name, lines in computed.items():
        path = os.path.join(directory, name)
        if not os.path.exists(path):
            if name == "expect.hex":
                print("%s: missing" % path)
                failures += 1
            continue
        with open(path) as handle:
            stored = [line.strip().lower() for line in handle if line.strip()]
        if len(stored) != len(lines):
            print("%s: %d lines, model gives %d" % (path, len(stored), len(lines)))
            failures += 1
        mismatches = [n for n, (a, b) in enumerate(zip(stored, lines)) if a != b]
        for n in mismatches[:report_limit]:
            print("%s line %d: file %s, model %s" % (path, n, stored[n], lines[n]))
        failures += len(mismatches)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Kakariki-PIV reference model")
    parser.add_argument("--case", required=True, help="case folder to check")
    arguments = parser.parse_args()
    failures = check_case(arguments.case)
    print("%s: %s" % (arguments.case, "FAIL, %d differences" % failures if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

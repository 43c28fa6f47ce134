#!/usr/bin/env python3
"""Generator of the test cases in tests/cases, from synthetic particle images."""

import argparse
import math
import os
import random
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kpiv_model as model

MARGIN = 10


# Particle images

def random_particles(rng, density, diameter, area=None):
    low, high = -MARGIN, model.TILE + MARGIN
    count = round(density * (high - low) ** 2)
    particles = []
    for _ in range(count):
        x = rng.uniform(low, high)
        y = rng.uniform(low, high)
        if area is not None and not area(x, y):
            continue
        particles.append((x, y, rng.uniform(*diameter), rng.uniform(120.0, 255.0)))
    return particles


def pixel_share(position, centre, sigma):
    scale = math.sqrt(2.0) * sigma
    return 0.5 * (math.erf((position + 0.5 - centre) / scale)
                  - math.erf((position - 0.5 - centre) / scale))


def render(particles, rng, background, noise, quiet=None):
    image = [[0.0] * model.TILE for _ in range(model.TILE)]
    for x, y, diameter, peak in particles:
        sigma = diameter / 4.0
        reach = int(math.ceil(4 * sigma)) + 1
        energy = peak * 2.0 * math.pi * sigma * sigma
        for row in range(max(0, int(y) - reach), min(model.TILE, int(y) + reach + 1)):
            share_y = pixel_share(row, y, sigma)
            for column in range(max(0, int(x) - reach), min(model.TILE, int(x) + reach + 1)):
                image[row][column] += energy * share_y * pixel_share(column, x, sigma)

    # Background and sensor noise, left out where the frame must stay blank
    frame = []
    for row in range(model.TILE):
        line = []
        for column in range(model.TILE):
            value = image[row][column]
            if quiet is None or not quiet(column, row):
                value += background + rng.gauss(0.0, noise)
            line.append(min(255, max(0, int(math.floor(value + 0.5)))))
        frame.append(line)
    return frame


def particle_pair(rng, flow, density=0.04, diameter=(2.0, 3.0), lost=(), lost_radius=9.0,
                  background=4.0, noise=2.0, quiet=None, area=None):
    """Frames A and B of particles seen at mid time, displaced by half the flow each way.

    Particles inside a lost spot are missing from frame B, as if they had left the light sheet.
    """
    centres = random_particles(rng, density, diameter, area)
    particles_a, particles_b = [], []
    for x, y, size, peak in centres:
        u, v = flow(x, y)
        particles_a.append((x - u / 2, y - v / 2, size, peak))
        if all(math.hypot(x - sx, y - sy) > lost_radius for sx, sy in lost):
            particles_b.append((x + u / 2, y + v / 2, size, peak))
    frame_a = render(particles_a, rng, background, noise, quiet)
    frame_b = render(particles_b, rng, background, noise, quiet)
    return frame_a, frame_b


# Flows in pixels

def vortex(cx, cy, strength, core, drift=(0.0, 0.0)):
    def flow(x, y):
        dx, dy = x - cx, y - cy
        r2 = dx * dx + dy * dy
        # Lamb-Oseen profile, tangential speed peaks near r = 1.12 core
        factor = strength * core / max(r2, 1e-9) * (1.0 - math.exp(-r2 / (core * core)))
        return drift[0] - factor * dy, drift[1] + factor * dx
    return flow


def edge_flow(scale):
    def flow(x, y):
        sx, sy = (x - 32.0) / 32.0, (y - 32.0) / 32.0
        return scale * (2.5 + 3.0 * sy * sy), -scale * (2.0 + 3.0 * sx * sx)
    return flow


def uniform(u, v):
    return lambda x, y: (u, v)


# Figures of a case

def true_field(flow):
    return [flow(*model.grid_point(k)) for k in range(model.POINTS)]


def rms_error(field, truth):
    total = 0.0
    good = 0
    for (u, v), (tu, tv) in zip(field, truth):
        error = (u / 16.0 - tu) ** 2 + (v / 16.0 - tv) ** 2
        total += error
        good += error <= 0.25
    return math.sqrt(total / len(field)), good


def last_pass_replacements(outputs, counts):
    found = Counter()
    for results in outputs:
        replaced = results[-1][2]
        for k in range(model.POINTS):
            if replaced[k]:
                found[len(model.neighbours(k))] += 1
    return {name: found[count] for name, count in counts.items()}


# Case folder

def write_case(folder, pairs, passes, flags):
    os.makedirs(folder, exist_ok=True)
    stats = Counter()
    outputs = model.run_sequence(pairs, passes, flags, stats)
    model.write_hex(os.path.join(folder, "config.hex"),
                    ["%08x" % value for value in [len(pairs), passes] + list(flags)])
    words = []
    for frame_a, frame_b in pairs:
        words += ["%016x" % word for word in model.pair_words(frame_a, frame_b)]
    model.write_hex(os.path.join(folder, "pairs.hex"), words)
    for name, lines in model.expected_lines(outputs).items():
        model.write_hex(os.path.join(folder, name), lines)
    return outputs, stats


def summary(name, outputs, stats, flows):
    print("%s: outliers %d (edge %d, corner %d), edge peaks %d, clamped samples A %d B %d, "
          "zero-neighbour fits %d, flat fits %d, flat planes %d, saturations %d"
          % (name, stats["outliers"], stats["outliers_edge"], stats["outliers_corner"],
             stats["edge_peaks"], stats["clamped_a"], stats["clamped_b"],
             stats["zero_neighbour_fits"], stats["flat_fits"], stats["flat_planes"], stats["saturations"]))
    final = last_pass_replacements(outputs, {"inside": 8, "edge": 5, "corner": 3})
    print("  replaced in the last pass: inside %(inside)d, edge %(edge)d, corner %(corner)d" % final)
    for number, (results, flow) in enumerate(zip(outputs, flows)):
        if flow is None:
            continue
        truth = true_field(flow)
        figures = []
        for raw, field, replaced, nopeak in results:
            error, good = rms_error(field, truth)
            figures.append("%.3f px (%d/49 within 0.5 px, %d replaced)" % (error, good, sum(replaced)))
        print("  pair %d RMS error per pass: %s" % (number, ", ".join(figures)))


# Cases

def workload(seed):
    rng = random.Random(seed)
    flows = [vortex(30.0 + 1.5 * n, 33.0 - n, 3.4 + 0.2 * n, 20.0, (3.6 - 0.2 * n, -2.0 + 0.15 * n))
             for n in range(3)]
    spots = [[(20.0, 48.0), (50.0, 14.0)], [(44.0, 44.0)], [(16.0, 16.0), (52.0, 36.0)]]
    pairs = [particle_pair(rng, flow, density=0.045, lost=lost) for flow, lost in zip(flows, spots)]
    return pairs, 3, [0, 0, 0], flows


def single_pair(passes):
    def build(seed):
        rng = random.Random(seed)
        flow = vortex(34.0, 30.0, 4.0, 18.0, (-1.5, 1.0))
        return [particle_pair(rng, flow)], passes, [0], [flow]
    return build


def edges(seed):
    rng = random.Random(seed)
    flows = [edge_flow(1.0), edge_flow(1.1)]
    spots = [[(32.0, 8.0), (56.0, 56.0)], [(8.0, 32.0), (8.0, 8.0)]]
    pairs = [particle_pair(rng, flow, lost=lost, lost_radius=10.0) for flow, lost in zip(flows, spots)]
    return pairs, 2, [0, 0], flows


def clear(seed):
    rng = random.Random(seed)
    flows = [uniform(3.2, -2.4), uniform(3.0, -2.6), uniform(-4.6, 3.8)]
    pairs = [particle_pair(rng, flow) for flow in flows]
    return pairs, 2, [0, 0, 1], flows


def zero_peak(seed):
    # Tiny particles on a blank left half, so that many correlation values are exactly zero
    rng = random.Random(seed)
    flow = uniform(2.0, 1.0)
    blank = lambda x, y: x < 32.0
    sparse = particle_pair(rng, flow, density=0.012, diameter=(0.6, 0.9), noise=0.0,
                           background=0.0, area=blank, quiet=blank)
    dense = particle_pair(rng, flow, area=lambda x, y: x >= 32.0, quiet=blank)
    pair = tuple([[max(a, b) for a, b in zip(row_s, row_d)] for row_s, row_d in zip(fs, fd)]
                 for fs, fd in zip(sparse, dense))
    return [pair], 1, [0], [flow]


def straddle(seed):
    # A plane that rises or falls along x peaks at the search edge, and a
    # blank window gives a flat plane that leaves its vector as it was. Pair 1
    # (A constant left of column 30, B rising) moves the field 4 pixels a pass
    # right on the left side only, and pair 2 (A constant right of column 52, B
    # falling) moves it 4 pixels left on the right side only. Pairs 3 to 5 do
    # both at once with B a tent peaking at columns 41 and 42, under an A blank
    # from column 28 to 52. After the -1 pixel flow of the first pair the last
    # pair samples B at about pixel 39.5 for every column from 32 to 48, and
    # each such sample straddles two words.
    rng = random.Random(seed)

    def columns(value):
        return [[value(x) for x in range(model.TILE)] for _ in range(model.TILE)]

    rising = columns(lambda x: 4 * x)
    falling = columns(lambda x: 4 * (63 - x))
    tent = columns(lambda x: 4 * min(x, 83 - x))
    left = columns(lambda x: 128 if x < 30 else 0)
    right = columns(lambda x: 128 if x >= 52 else 0)
    outside = columns(lambda x: 0 if 28 <= x < 52 else 128)

    flow = uniform(-1.0, 0.0)
    pairs = ([particle_pair(rng, flow), (left, rising), (right, falling)] + [(outside, tent)] * 3
             + [particle_pair(rng, flow)])
    return pairs, 1, [0] * 7, [flow] + [None] * 6


# Flat planes

def constant_frame(value):
    return [[value] * model.TILE for _ in range(model.TILE)]


def blank(seed):
    return [(constant_frame(0), constant_frame(0))], 1, [1], [None]


def uniform_tile(seed):
    # The planes are flat at 256 * 255 * 251, close to the 24-bit limit
    return [(constant_frame(255), constant_frame(251))], 1, [1], [None]


# Flat-but-one planes from a zero predictor. Frame A is blank but for single
# pixels 16 apart, so every window holds at most one. With a zero predictor a
# window whose only pixel sits at (x, y) with value a has the plane
# a * B[y + dy][x + dx], which is flat but for one value wherever the 9x9 block
# of frame B around (x, y) is uniform but for one pixel. Each pixel reaches the
# windows of the 2x2 points around it.
ODD_GROUPS = {
    # name: A pixel (x, y), plane index n of the odd value (None for a flat
    # plane), points reached
    "n0": ((12, 12), 0, (0, 1, 7, 8)),
    "n40": ((28, 12), 40, (2, 3, 9, 10)),
    "n80": ((52, 52), 80, (40, 41, 47, 48)),
    "level": ((52, 12), None, (5, 6, 12, 13)),
}


def odd_pixel_pair(base, pixels, odd):
    frame_a = constant_frame(0)
    frame_b = constant_frame(base)
    for name, ((x, y), n, _) in ODD_GROUPS.items():
        frame_a[y][x] = pixels[name]
        if n is not None:
            frame_b[y + n // 9 - 4][x + n % 9 - 4] = odd[name]
    return frame_a, frame_b


def flat_but_one(seed):
    # Pair 0 raises the odd value (by 1 at n = 0, by bit 14 alone at n = 40).
    # Pair 1 follows a core reset and lowers it (by 1 at n = 0, by bit 12 alone
    # at n = 40, to 0 at n = 80).
    higher = odd_pixel_pair(100, {"n0": 1, "n40": 128, "n80": 255, "level": 37},
                            {"n0": 101, "n40": 228, "n80": 255})
    lower = odd_pixel_pair(100, {"n0": 1, "n40": 128, "n80": 255, "level": 200},
                           {"n0": 99, "n40": 68, "n80": 0})
    return [higher, lower], 1, [1, 2], [None, None]


def quiet_areas(margin):
    # An inner square that blanks the window of point 24 alone, and a corner
    # that blanks the windows of points 35, 36, 42 and 43
    def inside(x, y):
        return ((21 - margin <= x < 43 + margin and 21 - margin <= y < 43 + margin)
                or (x < 26 + margin and y >= 38 - margin))
    return inside


def partly_flat(seed):
    # Pair 0 starts from zero, so the blank inner window gives a zero vector
    # that its neighbours replace. Pair 1 carries that field, and the same
    # window stays blank after its shift by the predictor.
    rng = random.Random(seed)
    flow = uniform(2.0, 1.0)
    blank_area = quiet_areas(0)
    kept_out = quiet_areas(5)
    pairs = [particle_pair(rng, flow, quiet=blank_area, area=lambda x, y: not kept_out(x, y))
             for _ in range(2)]
    return pairs, 1, [1, 0], [flow, flow]


def flat_sequence(seed):
    # Two passes a pair: a flow, a uniform tile that keeps the carried field,
    # a second flow from that field, then a blank pair after a clear. The
    # second flow has a blank square in which the window of point 24 stays
    # blank after the first pass's shift and takes in particles after the
    # second's, so its flag changes between the passes of one pair.
    rng = random.Random(seed)
    first = uniform(2.6, -1.8)
    second = uniform(-1.2, 3.1)

    def square(margin):
        return lambda x, y: 22 - margin <= x < 39 + margin and 22 - margin <= y < 41 + margin

    blank_area = square(0)
    kept_out = square(5)
    pairs = [particle_pair(rng, first), (constant_frame(96), constant_frame(160)),
             particle_pair(rng, second, quiet=blank_area, area=lambda x, y: not kept_out(x, y)),
             (constant_frame(0), constant_frame(0))]
    return pairs, 2, [1, 0, 0, 1], [first, None, second, None]


# Conditions each case must meet, checked on its own outputs

def edges_ok(outputs, stats, pairs, passes):
    corners = last_pass_replacements(outputs, {"corner": 3, "edge": 5})
    return (stats["edge_peaks"] > 0 and stats["clamped_a"] > 0 and stats["clamped_b"] > 0
            and corners["corner"] > 0 and corners["edge"] > 0)


def clear_ok(outputs, stats, pairs, passes):
    carried = model.run_sequence(pairs, passes, [0, 0, 0])
    from_zero = model.run_sequence(pairs[1:2], passes, [0])
    return carried[2][-1][1] != outputs[2][-1][1] and from_zero[0][-1][1] != outputs[1][-1][1]


def workload_ok(outputs, stats, pairs, passes):
    return stats["outliers"] > 0 and stats["edge_peaks"] > 0


# B samples of window k whose column pair straddles two words
def straddled_b_samples(field, k):
    gx, gy = model.grid_point(k)
    count = 0
    for y in range(model.REGION):
        for x in range(model.REGION):
            u, _ = model.field_at(field, gx - 12 + x, gy - 12 + y)
            position = 32 * (gx - 12 + x) + u
            whole = position >> 5
            count += 0 <= whole < model.TILE - 1 and whole % 8 == 7 and position % 32 != 0
    return count


def straddle_ok(outputs, stats, pairs, passes):
    predictor = outputs[-2][-1][1]
    return max(straddled_b_samples(predictor, k) for k in range(model.POINTS)) >= 300


def zero_peak_ok(outputs, stats, pairs, passes):
    return stats["zero_neighbour_fits"] > 0


# Flat planes in every pass of the given pairs
def all_flat(outputs, pairs):
    return all(nopeak == [1] * model.POINTS for pair in pairs for _, _, _, nopeak in outputs[pair])


# Plane of point k in the first pass of a pair that starts from a zero field
def plane_of(pairs, pair, k):
    frame_a, frame_b = pairs[pair]
    return model.point_plane(frame_a, frame_b, model.zero_field(), k, Counter())


def blank_ok(outputs, stats, pairs, passes):
    return (all_flat(outputs, [0]) and set(plane_of(pairs, 0, 24)) == {0}
            and outputs[0][-1][1] == model.zero_field())


def uniform_tile_ok(outputs, stats, pairs, passes):
    levels = {value for k in range(model.POINTS) for value in plane_of(pairs, 0, k)}
    return all_flat(outputs, [0]) and levels == {256 * 255 * 251}


def odd_plane_ok(plane, n, higher):
    others = set(plane[:n] + plane[n + 1:])
    if len(others) != 1:
        return False
    level = others.pop()
    return plane[n] > level if higher else plane[n] < level


def flat_but_one_ok(outputs, stats, pairs, passes):
    for pair, higher in ((0, True), (1, False)):
        nopeak = outputs[pair][0][3]
        reached = set()
        for _, n, points in ODD_GROUPS.values():
            reached.update(points)
            for k in points:
                plane = plane_of(pairs, pair, k)
                if n is None:
                    if not (model.is_flat(plane) and plane[0] > 0 and nopeak[k]):
                        return False
                elif not odd_plane_ok(plane, n, higher) or nopeak[k]:
                    return False
        for k in set(range(model.POINTS)) - reached:
            if set(plane_of(pairs, pair, k)) != {0} or not nopeak[k]:
                return False

    # The odd values must show on the stream: a point of each group kept
    # with its own peak, and point 2 kept at the centre without NOPEAK
    for pair in (0, 1):
        _, field, replaced, nopeak = outputs[pair][0]
        for _, n, points in ODD_GROUPS.values():
            if all(replaced[k] for k in points):
                return False
    _, field, replaced, nopeak = outputs[0][0]
    return field[2] == (0, 0) and not replaced[2] and not nopeak[2]


def partly_flat_ok(outputs, stats, pairs, passes):
    flat_points = {24, 35, 36, 42, 43}
    raw, field, replaced, nopeak = outputs[0][0]
    if {k for k in range(model.POINTS) if nopeak[k]} != flat_points:
        return False
    if any(set(plane_of(pairs, 0, k)) != {0} for k in flat_points):
        return False
    if not (replaced[24] and field[24] != (0, 0) and not replaced[42]):
        return False
    carried = field
    raw, field, replaced, nopeak = outputs[1][0]
    return (nopeak[24] and not replaced[24] and raw[24] == carried[24]
            and sum(nopeak) < model.POINTS // 2)


def flat_sequence_ok(outputs, stats, pairs, passes):
    # Each pass of the uniform pair keeps its predictor, starting from the
    # carried field, and its last pass replaces a vector. The first flow has
    # peaks, a point of the second is flat in its first pass alone, and the
    # blank pair's clear matters.
    predictor = outputs[0][-1][1]
    if not all_flat(outputs, [1, 3]) or predictor == model.zero_field():
        return False
    for raw, field, _, _ in outputs[1]:
        if raw != predictor:
            return False
        predictor = field
    if not any(outputs[1][-1][2]):
        return False
    if any(sum(nopeak) for _, _, _, nopeak in outputs[0]):
        return False
    if not any(first and not second for first, second in zip(outputs[2][0][3], outputs[2][1][3])):
        return False
    without_clear = model.run_sequence(pairs, passes, [1, 0, 0, 0])
    return without_clear[3][-1][1] != outputs[3][-1][1] and outputs[3][-1][1] == model.zero_field()


CASES = {
    "workload": (workload, 1, workload_ok),
    "one_pass": (single_pair(1), 11, None),
    "two_pass": (single_pair(2), 21, None),
    "four_pass": (single_pair(4), 41, None),
    "edges": (edges, 5, edges_ok),
    "clear": (clear, 7, clear_ok),
    "zero_peak": (zero_peak, 9, zero_peak_ok),
    "straddle": (straddle, 5, straddle_ok),
    "blank": (blank, 1, blank_ok),
    "uniform_tile": (uniform_tile, 1, uniform_tile_ok),
    "flat_but_one": (flat_but_one, 1, flat_but_one_ok),
    "partly_flat": (partly_flat, 3, partly_flat_ok),
    "flat_sequence": (flat_sequence, 14, flat_sequence_ok),
}


def make_case(name, out):
    build, seed, condition = CASES[name]
    for attempt in range(20):
        pairs, passes, flags, flows = build(seed + attempt)
        folder = os.path.join(out, name)
        outputs, stats = write_case(folder, pairs, passes, flags)
        if condition is None or condition(outputs, stats, pairs, passes):
            print("%s: seed %d" % (name, seed + attempt))
            summary(name, outputs, stats, flows)
            return True
    print("%s: no seed met the case's conditions" % name)
    return False


def main():
    parser = argparse.ArgumentParser(description="write the Kakariki-PIV test cases")
    parser.add_argument("--out", required=True, help="folder that receives one folder per case")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to write")
    arguments = parser.parse_args()
    results = [make_case(name, arguments.out) for name in arguments.cases]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())

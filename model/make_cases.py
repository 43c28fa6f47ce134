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
          "zero-neighbour fits %d, flat fits %d, saturations %d"
          % (name, stats["outliers"], stats["outliers_edge"], stats["outliers_corner"],
             stats["edge_peaks"], stats["clamped_a"], stats["clamped_b"],
             stats["zero_neighbour_fits"], stats["flat_fits"], stats["saturations"]))
    final = last_pass_replacements(outputs, {"inside": 8, "edge": 5, "corner": 3})
    print("  replaced in the last pass: inside %(inside)d, edge %(edge)d, corner %(corner)d" % final)
    for number, (results, flow) in enumerate(zip(outputs, flows)):
        if flow is None:
            continue
        truth = true_field(flow)
        figures = []
        for raw, field, replaced in results:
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
    # Flat and rising correlation planes peak at the search edge, so a frame A
    # that is constant left of a mask edge and blank right of it, over a frame
    # B rising along x, moves the field 4 pixels a pass, up left of the edge
    # and down right of it. After the -1 pixel flow of the first pair and two
    # pairs at each of the edges 30 and 42, the last pair samples B at about
    # pixel 39.5 for every column from 32 to 48, and each such sample
    # straddles two words.
    rng = random.Random(seed)
    ramp = [[4 * x for x in range(model.TILE)] for _ in range(model.TILE)]

    def masked(edge):
        return [[128 if x < edge else 0 for x in range(model.TILE)] for _ in range(model.TILE)], ramp

    flow = uniform(-1.0, 0.0)
    pairs = [particle_pair(rng, flow), masked(30), masked(30), masked(42), masked(42), particle_pair(rng, flow)]
    return pairs, 1, [0] * 6, [flow] + [None] * 5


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


CASES = {
    "workload": (workload, 1, workload_ok),
    "one_pass": (single_pair(1), 11, None),
    "two_pass": (single_pair(2), 21, None),
    "four_pass": (single_pair(4), 41, None),
    "edges": (edges, 5, edges_ok),
    "clear": (clear, 7, clear_ok),
    "zero_peak": (zero_peak, 9, zero_peak_ok),
    "straddle": (straddle, 5, straddle_ok),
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

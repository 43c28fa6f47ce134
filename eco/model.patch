--- a/model/kpiv_model.py
+++ b/model/kpiv_model.py
@@ -131,7 +131,13 @@
     return plane[(dy + SEARCH) * (2 * SEARCH + 1) + (dx + SEARCH)]
 
 
+def is_flat(plane):
+    return all(value == plane[0] for value in plane)
+
+
 def integer_peak(plane):
+    if is_flat(plane):
+        return 0, 0
     best = 0
     for n in range(1, PLANE):
         if plane[n] > plane[best]:
@@ -174,6 +180,9 @@
 
 
 def peak_vector(plane, predicted, stats):
+    if is_flat(plane):
+        stats["flat_planes"] += 1
+        return sat12(predicted[0], stats), sat12(predicted[1], stats)
     px, py = integer_peak(plane)
     qx = axis_offset(plane, px, py, True, stats)
     qy = axis_offset(plane, px, py, False, stats)
@@ -232,33 +241,40 @@
     return [(0, 0)] * POINTS
 
 
+def point_plane(frame_a, frame_b, predictor, k, stats):
+    window = a_window(frame_a, predictor, k, stats)
+    region = b_region(frame_b, predictor, k, stats)
+    return correlation_plane(window, region)
+
+
 def raw_field(frame_a, frame_b, predictor, stats):
     raw = []
+    nopeak = []
     for k in range(POINTS):
-        window = a_window(frame_a, predictor, k, stats)
-        region = b_region(frame_b, predictor, k, stats)
-        plane = correlation_plane(window, region)
+        plane = point_plane(frame_a, frame_b, predictor, k, stats)
         raw.append(peak_vector(plane, predictor[k], stats))
-    return raw
+        nopeak.append(int(is_flat(plane)))
+    return raw, nopeak
 
 
+# The validated word keeps NOPEAK of the point's own raw vector, replaced or not
 def run_pass(frame_a, frame_b, predictor, stats):
-    raw = raw_field(frame_a, frame_b, predictor, stats)
+    raw, nopeak = raw_field(frame_a, frame_b, predictor, stats)
     field, replaced = validate(raw, stats)
-    return raw, field, replaced
+    return raw, field, replaced, nopeak
 
 
 def run_pair(frame_a, frame_b, predictor, passes, stats):
     results = []
     for _ in range(passes):
-        raw, field, replaced = run_pass(frame_a, frame_b, predictor, stats)
-        results.append((raw, field, replaced))
+        raw, field, replaced, nopeak = run_pass(frame_a, frame_b, predictor, stats)
+        results.append((raw, field, replaced, nopeak))
         predictor = field
     return results
 
 
 def run_sequence(pairs, passes, flags, stats=None):
-    """Return, per pair, the list of (raw, field, replaced) of every pass."""
+    """Return, per pair, the list of (raw, field, replaced, nopeak) of every pass."""
     if stats is None:
         stats = Counter()
     previous = None
@@ -273,13 +289,14 @@
 
 # Word formats
 
-def field_word(vector, replaced):
+def field_word(vector, replaced, nopeak=0):
     u, v = vector
-    return (replaced << 24) | ((v & 0xFFF) << 12) | (u & 0xFFF)
+    return (nopeak << 25) | (replaced << 24) | ((v & 0xFFF) << 12) | (u & 0xFFF)
 
 
-def vector_word(k, vector, replaced):
-    return (k << 25) | field_word(vector, replaced)
+# NOPEAK moves from bit 25 of the field word to bit 31, above INDEX
+def vector_word(k, vector, replaced, nopeak=0):
+    return (nopeak << 31) | (k << 25) | field_word(vector, replaced)
 
 
 def frame_words(frame, frame_bit):
@@ -315,11 +332,11 @@
 def expected_lines(outputs):
     expect, passes, raw = [], [], []
     for results in outputs:
-        _, final, replaced = results[-1]
-        expect += ["%08x" % vector_word(k, final[k], replaced[k]) for k in range(POINTS)]
-        for raw_vectors, field, flags in results:
-            passes += ["%08x" % field_word(field[k], flags[k]) for k in range(POINTS)]
-            raw += ["%08x" % field_word(raw_vectors[k], 0) for k in range(POINTS)]
+        _, final, replaced, nopeak = results[-1]
+        expect += ["%08x" % vector_word(k, final[k], replaced[k], nopeak[k]) for k in range(POINTS)]
+        for raw_vectors, field, flags, nopeak in results:
+            passes += ["%08x" % field_word(field[k], flags[k], nopeak[k]) for k in range(POINTS)]
+            raw += ["%08x" % field_word(raw_vectors[k], 0, nopeak[k]) for k in range(POINTS)]
     return {"expect.hex": expect, "passes.hex": passes, "raw.hex": raw}
 
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -145,10 +145,10 @@
 
 def summary(name, outputs, stats, flows):
     print("%s: outliers %d (edge %d, corner %d), edge peaks %d, clamped samples A %d B %d, "
-          "zero-neighbour fits %d, flat fits %d, saturations %d"
+          "zero-neighbour fits %d, flat fits %d, flat planes %d, saturations %d"
           % (name, stats["outliers"], stats["outliers_edge"], stats["outliers_corner"],
              stats["edge_peaks"], stats["clamped_a"], stats["clamped_b"],
-             stats["zero_neighbour_fits"], stats["flat_fits"], stats["saturations"]))
+             stats["zero_neighbour_fits"], stats["flat_fits"], stats["flat_planes"], stats["saturations"]))
     final = last_pass_replacements(outputs, {"inside": 8, "edge": 5, "corner": 3})
     print("  replaced in the last pass: inside %(inside)d, edge %(edge)d, corner %(corner)d" % final)
     for number, (results, flow) in enumerate(zip(outputs, flows)):
@@ -156,7 +156,7 @@
             continue
         truth = true_field(flow)
         figures = []
-        for raw, field, replaced in results:
+        for raw, field, replaced, nopeak in results:
             error, good = rms_error(field, truth)
             figures.append("%.3f px (%d/49 within 0.5 px, %d replaced)" % (error, good, sum(replaced)))
         print("  pair %d RMS error per pass: %s" % (number, ", ".join(figures)))
@@ -210,22 +210,126 @@
 
 
 def straddle(seed):
-    # Flat and rising correlation planes peak at the search edge, so a frame A
-    # that is constant left of a mask edge and blank right of it, over a frame
-    # B rising along x, moves the field 4 pixels a pass, up left of the edge
-    # and down right of it. After the -1 pixel flow of the first pair and two
-    # pairs at each of the edges 30 and 42, the last pair samples B at about
-    # pixel 39.5 for every column from 32 to 48, and each such sample
-    # straddles two words.
+    # A plane that rises or falls along x peaks at the search edge, and a
+    # blank window gives a flat plane that leaves its vector as it was. Pair 1
+    # (A constant left of column 30, B rising) moves the field 4 pixels a pass
+    # right on the left side only, and pair 2 (A constant right of column 52, B
+    # falling) moves it 4 pixels left on the right side only. Pairs 3 to 5 do
+    # both at once with B a tent peaking at columns 41 and 42, under an A blank
+    # from column 28 to 52. After the -1 pixel flow of the first pair the last
+    # pair samples B at about pixel 39.5 for every column from 32 to 48, and
+    # each such sample straddles two words.
     rng = random.Random(seed)
-    ramp = [[4 * x for x in range(model.TILE)] for _ in range(model.TILE)]
 
-    def masked(edge):
-        return [[128 if x < edge else 0 for x in range(model.TILE)] for _ in range(model.TILE)], ramp
+    def columns(value):
+        return [[value(x) for x in range(model.TILE)] for _ in range(model.TILE)]
+
+    rising = columns(lambda x: 4 * x)
+    falling = columns(lambda x: 4 * (63 - x))
+    tent = columns(lambda x: 4 * min(x, 83 - x))
+    left = columns(lambda x: 128 if x < 30 else 0)
+    right = columns(lambda x: 128 if x >= 52 else 0)
+    outside = columns(lambda x: 0 if 28 <= x < 52 else 128)
 
     flow = uniform(-1.0, 0.0)
-    pairs = [particle_pair(rng, flow), masked(30), masked(30), masked(42), masked(42), particle_pair(rng, flow)]
-    return pairs, 1, [0] * 6, [flow] + [None] * 5
+    pairs = ([particle_pair(rng, flow), (left, rising), (right, falling)] + [(outside, tent)] * 3
+             + [particle_pair(rng, flow)])
+    return pairs, 1, [0] * 7, [flow] + [None] * 6
+
+
+# Flat planes
+
+def constant_frame(value):
+    return [[value] * model.TILE for _ in range(model.TILE)]
+
+
+def blank(seed):
+    return [(constant_frame(0), constant_frame(0))], 1, [1], [None]
+
+
+def uniform_tile(seed):
+    # The planes are flat at 256 * 255 * 251, close to the 24-bit limit
+    return [(constant_frame(255), constant_frame(251))], 1, [1], [None]
+
+
+# Flat-but-one planes from a zero predictor. Frame A is blank but for single
+# pixels 16 apart, so every window holds at most one. With a zero predictor a
+# window whose only pixel sits at (x, y) with value a has the plane
+# a * B[y + dy][x + dx], which is flat but for one value wherever the 9x9 block
+# of frame B around (x, y) is uniform but for one pixel. Each pixel reaches the
+# windows of the 2x2 points around it.
+ODD_GROUPS = {
+    # name: A pixel (x, y), plane index n of the odd value (None for a flat
+    # plane), points reached
+    "n0": ((12, 12), 0, (0, 1, 7, 8)),
+    "n40": ((28, 12), 40, (2, 3, 9, 10)),
+    "n80": ((52, 52), 80, (40, 41, 47, 48)),
+    "level": ((52, 12), None, (5, 6, 12, 13)),
+}
+
+
+def odd_pixel_pair(base, pixels, odd):
+    frame_a = constant_frame(0)
+    frame_b = constant_frame(base)
+    for name, ((x, y), n, _) in ODD_GROUPS.items():
+        frame_a[y][x] = pixels[name]
+        if n is not None:
+            frame_b[y + n // 9 - 4][x + n % 9 - 4] = odd[name]
+    return frame_a, frame_b
+
+
+def flat_but_one(seed):
+    # Pair 0 raises the odd value (by 1 at n = 0, by bit 14 alone at n = 40).
+    # Pair 1 follows a core reset and lowers it (by 1 at n = 0, by bit 12 alone
+    # at n = 40, to 0 at n = 80).
+    higher = odd_pixel_pair(100, {"n0": 1, "n40": 128, "n80": 255, "level": 37},
+                            {"n0": 101, "n40": 228, "n80": 255})
+    lower = odd_pixel_pair(100, {"n0": 1, "n40": 128, "n80": 255, "level": 200},
+                           {"n0": 99, "n40": 68, "n80": 0})
+    return [higher, lower], 1, [1, 2], [None, None]
+
+
+def quiet_areas(margin):
+    # An inner square that blanks the window of point 24 alone, and a corner
+    # that blanks the windows of points 35, 36, 42 and 43
+    def inside(x, y):
+        return ((21 - margin <= x < 43 + margin and 21 - margin <= y < 43 + margin)
+                or (x < 26 + margin and y >= 38 - margin))
+    return inside
+
+
+def partly_flat(seed):
+    # Pair 0 starts from zero, so the blank inner window gives a zero vector
+    # that its neighbours replace. Pair 1 carries that field, and the same
+    # window stays blank after its shift by the predictor.
+    rng = random.Random(seed)
+    flow = uniform(2.0, 1.0)
+    blank_area = quiet_areas(0)
+    kept_out = quiet_areas(5)
+    pairs = [particle_pair(rng, flow, quiet=blank_area, area=lambda x, y: not kept_out(x, y))
+             for _ in range(2)]
+    return pairs, 1, [1, 0], [flow, flow]
+
+
+def flat_sequence(seed):
+    # Two passes a pair: a flow, a uniform tile that keeps the carried field,
+    # a second flow from that field, then a blank pair after a clear. The
+    # second flow has a blank square in which the window of point 24 stays
+    # blank after the first pass's shift and takes in particles after the
+    # second's, so its flag changes between the passes of one pair.
+    rng = random.Random(seed)
+    first = uniform(2.6, -1.8)
+    second = uniform(-1.2, 3.1)
+
+    def square(margin):
+        return lambda x, y: 22 - margin <= x < 39 + margin and 22 - margin <= y < 41 + margin
+
+    blank_area = square(0)
+    kept_out = square(5)
+    pairs = [particle_pair(rng, first), (constant_frame(96), constant_frame(160)),
+             particle_pair(rng, second, quiet=blank_area, area=lambda x, y: not kept_out(x, y)),
+             (constant_frame(0), constant_frame(0))]
+    return pairs, 2, [1, 0, 0, 1], [first, None, second, None]
 
 
 # Conditions each case must meet, checked on its own outputs
@@ -268,6 +372,100 @@
     return stats["zero_neighbour_fits"] > 0
 
 
+# Flat planes in every pass of the given pairs
+def all_flat(outputs, pairs):
+    return all(nopeak == [1] * model.POINTS for pair in pairs for _, _, _, nopeak in outputs[pair])
+
+
+# Plane of point k in the first pass of a pair that starts from a zero field
+def plane_of(pairs, pair, k):
+    frame_a, frame_b = pairs[pair]
+    return model.point_plane(frame_a, frame_b, model.zero_field(), k, Counter())
+
+
+def blank_ok(outputs, stats, pairs, passes):
+    return (all_flat(outputs, [0]) and set(plane_of(pairs, 0, 24)) == {0}
+            and outputs[0][-1][1] == model.zero_field())
+
+
+def uniform_tile_ok(outputs, stats, pairs, passes):
+    levels = {value for k in range(model.POINTS) for value in plane_of(pairs, 0, k)}
+    return all_flat(outputs, [0]) and levels == {256 * 255 * 251}
+
+
+def odd_plane_ok(plane, n, higher):
+    others = set(plane[:n] + plane[n + 1:])
+    if len(others) != 1:
+        return False
+    level = others.pop()
+    return plane[n] > level if higher else plane[n] < level
+
+
+def flat_but_one_ok(outputs, stats, pairs, passes):
+    for pair, higher in ((0, True), (1, False)):
+        nopeak = outputs[pair][0][3]
+        reached = set()
+        for _, n, points in ODD_GROUPS.values():
+            reached.update(points)
+            for k in points:
+                plane = plane_of(pairs, pair, k)
+                if n is None:
+                    if not (model.is_flat(plane) and plane[0] > 0 and nopeak[k]):
+                        return False
+                elif not odd_plane_ok(plane, n, higher) or nopeak[k]:
+                    return False
+        for k in set(range(model.POINTS)) - reached:
+            if set(plane_of(pairs, pair, k)) != {0} or not nopeak[k]:
+                return False
+
+    # The odd values must show on the stream: a point of each group kept
+    # with its own peak, and point 2 kept at the centre without NOPEAK
+    for pair in (0, 1):
+        _, field, replaced, nopeak = outputs[pair][0]
+        for _, n, points in ODD_GROUPS.values():
+            if all(replaced[k] for k in points):
+                return False
+    _, field, replaced, nopeak = outputs[0][0]
+    return field[2] == (0, 0) and not replaced[2] and not nopeak[2]
+
+
+def partly_flat_ok(outputs, stats, pairs, passes):
+    flat_points = {24, 35, 36, 42, 43}
+    raw, field, replaced, nopeak = outputs[0][0]
+    if {k for k in range(model.POINTS) if nopeak[k]} != flat_points:
+        return False
+    if any(set(plane_of(pairs, 0, k)) != {0} for k in flat_points):
+        return False
+    if not (replaced[24] and field[24] != (0, 0) and not replaced[42]):
+        return False
+    carried = field
+    raw, field, replaced, nopeak = outputs[1][0]
+    return (nopeak[24] and not replaced[24] and raw[24] == carried[24]
+            and sum(nopeak) < model.POINTS // 2)
+
+
+def flat_sequence_ok(outputs, stats, pairs, passes):
+    # Each pass of the uniform pair keeps its predictor, starting from the
+    # carried field, and its last pass replaces a vector. The first flow has
+    # peaks, a point of the second is flat in its first pass alone, and the
+    # blank pair's clear matters.
+    predictor = outputs[0][-1][1]
+    if not all_flat(outputs, [1, 3]) or predictor == model.zero_field():
+        return False
+    for raw, field, _, _ in outputs[1]:
+        if raw != predictor:
+            return False
+        predictor = field
+    if not any(outputs[1][-1][2]):
+        return False
+    if any(sum(nopeak) for _, _, _, nopeak in outputs[0]):
+        return False
+    if not any(first and not second for first, second in zip(outputs[2][0][3], outputs[2][1][3])):
+        return False
+    without_clear = model.run_sequence(pairs, passes, [1, 0, 0, 0])
+    return without_clear[3][-1][1] != outputs[3][-1][1] and outputs[3][-1][1] == model.zero_field()
+
+
 CASES = {
     "workload": (workload, 1, workload_ok),
     "one_pass": (single_pair(1), 11, None),
@@ -277,6 +475,11 @@
     "clear": (clear, 7, clear_ok),
     "zero_peak": (zero_peak, 9, zero_peak_ok),
     "straddle": (straddle, 5, straddle_ok),
+    "blank": (blank, 1, blank_ok),
+    "uniform_tile": (uniform_tile, 1, uniform_tile_ok),
+    "flat_but_one": (flat_but_one, 1, flat_but_one_ok),
+    "partly_flat": (partly_flat, 3, partly_flat_ok),
+    "flat_sequence": (flat_sequence, 14, flat_sequence_ok),
 }
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -79,13 +79,135 @@
 
 
 def test_first_greatest_value_wins():
-    assert model.integer_peak([0] * model.PLANE) == (-4, -4)
     plane = [0] * model.PLANE
     plane[20] = 9
     plane[60] = 9
     assert model.integer_peak(plane) == (20 % 9 - 4, 20 // 9 - 4)
 
 
+# Flat planes
+
+def test_flat_plane_keeps_predictor():
+    stats = Counter()
+    plane = [123456] * model.PLANE
+    assert model.is_flat(plane)
+    assert model.integer_peak(plane) == (0, 0)
+    assert model.peak_vector(plane, (37, -1500), stats) == (37, -1500)
+    assert model.peak_vector(plane, (2047, -2048), stats) == (2047, -2048)
+    assert stats["flat_planes"] == 2
+    assert stats["saturations"] == 0
+    assert stats["flat_fits"] == 0 and stats["zero_neighbour_fits"] == 0 and stats["edge_peaks"] == 0
+
+
+def test_flat_zero_plane():
+    stats = Counter()
+    plane = [0] * model.PLANE
+    assert model.is_flat(plane)
+    assert model.integer_peak(plane) == (0, 0)
+    assert model.peak_vector(plane, (0, 0), stats) == (0, 0)
+    assert model.peak_vector(plane, (-5, 9), stats) == (-5, 9)
+    assert stats["flat_planes"] == 2
+    assert stats["zero_neighbour_fits"] == 0
+
+
+def test_one_value_different_is_not_flat():
+    stats = Counter()
+    for n, higher, peak in ((0, True, (-4, -4)), (0, False, (-3, -4)),
+                            (40, True, (0, 0)), (40, False, (-4, -4)),
+                            (80, True, (4, 4)), (80, False, (-4, -4))):
+        plane = [1000] * model.PLANE
+        plane[n] = 1001 if higher else 999
+        assert not model.is_flat(plane), n
+        assert model.integer_peak(plane) == peak, (n, higher)
+    assert stats["flat_planes"] == 0
+
+    # At the centre the equal neighbours give no fit, so only NOPEAK tells it apart
+    plane = [1000] * model.PLANE
+    plane[40] = 1001
+    assert model.peak_vector(plane, (16, 32), stats) == (16, 32)
+    assert stats["flat_planes"] == 0
+
+    plane = [7] * model.PLANE
+    plane[80] = 0
+    assert model.peak_vector(plane, (0, 0), stats) == (-64, -64)
+    plane = [0] * model.PLANE
+    plane[0] = 1
+    assert model.peak_vector(plane, (0, 0), stats) == (-64, -64)
+    assert stats["flat_planes"] == 0
+
+
+def test_flat_raw_field_and_words():
+    blank = [[0] * model.TILE for _ in range(model.TILE)]
+    stats = Counter()
+    predictor = [(k - 24, 3 * k - 70) for k in range(model.POINTS)]
+    raw, nopeak = model.raw_field(blank, blank, predictor, stats)
+    assert raw == predictor
+    assert nopeak == [1] * model.POINTS
+    assert stats["flat_planes"] == model.POINTS
+    assert model.field_word((-1, 1), 0, 1) == (1 << 25) | (1 << 12) | 0xFFF
+    assert model.field_word((-1, 1), 1, 1) == (1 << 25) | (1 << 24) | (1 << 12) | 0xFFF
+    assert model.field_word((-1, 1), 1) == (1 << 24) | (1 << 12) | 0xFFF
+
+
+def test_flag_kept_by_replaced_vector():
+    # Every plane is flat, and the predictor of point 24 is far from its neighbours'
+    uniform = [[90] * model.TILE for _ in range(model.TILE)]
+    stats = Counter()
+    predictor = [(48, -32)] * model.POINTS
+    predictor[24] = (0, 0)
+    raw, nopeak = model.raw_field(uniform, uniform, predictor, stats)
+    assert raw[24] == (0, 0) and nopeak[24] == 1
+    raw, field, replaced, nopeak = model.run_pass(uniform, uniform, predictor, stats)
+    assert replaced[24] == 1 and nopeak[24] == 1
+    assert field[24] == (48, -32)
+    assert sum(replaced) == 1
+    assert nopeak == [1] * model.POINTS
+
+
+def test_neighbour_flags_play_no_part():
+    # Only point 0's window holds the pixel of frame A, so every other plane is zero
+    frame_a = [[0] * model.TILE for _ in range(model.TILE)]
+    frame_a[4][4] = 3
+    frame_b = [[50] * model.TILE for _ in range(model.TILE)]
+    frame_b[8][8] = 51
+    stats = Counter()
+    plane = model.point_plane(frame_a, frame_b, model.zero_field(), 0, stats)
+    assert plane == [150] * 80 + [153]
+    raw, field, replaced, nopeak = model.run_pass(frame_a, frame_b, model.zero_field(), stats)
+    assert raw[0] == (64, 64) and nopeak[0] == 0
+    assert replaced[0] == 1 and field[0] == (0, 0)
+    assert nopeak[1:] == [1] * (model.POINTS - 1)
+    assert replaced[1:] == [0] * (model.POINTS - 1)
+    assert stats["flat_planes"] == model.POINTS - 1
+
+
+def test_nopeak_in_every_word():
+    blank = [[0] * model.TILE for _ in range(model.TILE)]
+    outputs = model.run_sequence([(blank, blank)], 2, [0])
+    lines = model.expected_lines(outputs)
+    assert lines["raw.hex"] == ["%08x" % (1 << 25)] * (2 * model.POINTS)
+    assert lines["passes.hex"] == ["%08x" % (1 << 25)] * (2 * model.POINTS)
+    assert lines["expect.hex"] == ["%08x" % ((1 << 31) | (k << 25)) for k in range(model.POINTS)]
+
+
+def test_vector_word_bit_31():
+    assert model.vector_word(48, (-1, -2048), 1, 1) == (1 << 31) | (48 << 25) | (1 << 24) | (0x800 << 12) | 0xFFF
+    assert model.vector_word(0, (0, 0), 0, 1) == 1 << 31
+    assert model.vector_word(1, (0, 0), 0, 0) == 1 << 25
+    assert model.vector_word(1, (0, 0), 0, 1) == (1 << 31) | (1 << 25)
+
+
+def test_carried_field_on_a_blank_pair():
+    # A blank pair after a moving one leaves the carried field as it was, flagged
+    uniform = [[150] * model.TILE for _ in range(model.TILE)]
+    stats = Counter()
+    start = [(40, -24)] * model.POINTS
+    outputs = model.run_pair(uniform, uniform, start, 3, stats)
+    for raw, field, replaced, nopeak in outputs:
+        assert raw == start and field == start
+        assert nopeak == [1] * model.POINTS and replaced == [0] * model.POINTS
+
+
 def test_field_at_grid_nodes_and_between():
     field = [(16 * k, -k) for k in range(model.POINTS)]
     assert model.field_at(field, 8, 8) == field[0]

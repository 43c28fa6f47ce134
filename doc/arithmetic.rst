Arithmetic of a pass
====================

Kakariki-PIV computes every pass in integers, and the vectors on the stream
are bit-exact to the reference model (``model/kpiv_model.py``). This section
defines that arithmetic from the tile and the predictor field to the
validated field, so that the RTL and the model can be written and checked
against it independently.

Number formats
--------------

Displacements U and V are signed 12-bit numbers with four fraction bits, in
units of 1/16 pixel, from -2048 to 2047. Two helpers are used throughout.

.. list-table::
   :header-rows: 1

   * - Helper
     - Definition
   * - ``sat12(x)``
     - x clamped to the range -2048 to 2047
   * - ``rnd(n, d)``, for d > 0
     - n/d rounded to nearest with ties away from zero, computed as
       sign(n) * floor((2 abs(n) + d) / (2d))

For example rnd(3, 2) is 2, rnd(-3, 2) is -2 and rnd(-32, 64) is -1.

Tile and grid
-------------

Frames A and B are 64 by 64 unsigned 8-bit pixels P[y][x]. The 49 grid points
k = 0 to 48 sit at gx = 8 + 8 (k mod 7) and gy = 8 + 8 (k div 7), with grid
index (i, j) = (k mod 7, k div 7). A field holds one vector (U[k], V[k]) per
grid point, and we write U[j][i] for U[7j + i].

Predictor field at a pixel
--------------------------

The resampler needs the predictor at every tile pixel (tx, ty), including the
four-pixel ring outside the tile that a B region covers. The pixel is first
clamped to the grid, cx = clamp(tx, 8, 56) and cy = clamp(ty, 8, 56). Then
i0 = (cx - 8) >> 3, fx = (cx - 8) & 7 and i1 = min(i0 + 1, 6), and likewise j0,
fy and j1 from cy. The four weights add up to 64.

.. list-table::
   :header-rows: 1

   * - Node
     - Weight
   * - (i0, j0)
     - (8 - fx)(8 - fy)
   * - (i1, j0)
     - fx (8 - fy)
   * - (i0, j1)
     - (8 - fx) fy
   * - (i1, j1)
     - fx fy

The interpolated value is u(tx, ty) = rnd(sum of weight times U at the node, 64),
and v likewise. At a grid point it is exactly the node's own vector.

Pixel sampling
--------------

Each deformed pixel is a bilinear sample taken half the predicted displacement
back in frame A and half forward in frame B. Positions are in units of
1/32 pixel, so half of a displacement in 1/16 units is the same integer in
1/32 units.

.. list-table::
   :header-rows: 1

   * - Sample
     - X
     - Y
   * - A'(tx, ty) from frame A
     - 32 tx - u(tx, ty)
     - 32 ty - v(tx, ty)
   * - B'(tx, ty) from frame B
     - 32 tx + u(tx, ty)
     - 32 ty + v(tx, ty)

With x0 = X >> 5 (arithmetic shift, so floor), fx = X & 31, and y0, fy
likewise, the taps are the columns c0 = clamp(x0, 0, 63) and
c1 = clamp(x0 + 1, 0, 63) and the rows r0 = clamp(y0, 0, 63) and
r1 = clamp(y0 + 1, 0, 63). A position outside the tile therefore repeats the
nearest edge pixel. The sum

S = (32 - fx)(32 - fy) P[r0][c0] + fx (32 - fy) P[r0][c1] + (32 - fx) fy P[r1][c0] + fx fy P[r1][c1]

is at most 255 * 1024, and the sample is (S + 512) >> 10. Every term is
non-negative, so this equals rnd(S, 1024).

Windows and correlation
-----------------------

The A window of point k is A'(gx - 8 + x, gy - 8 + y) for x and y from 0 to 15.
The B region is B'(gx - 12 + x, gy - 12 + y) for x and y from 0 to 23. For
dx and dy from -4 to 4 the correlation is

C(dx, dy) = sum over x, y = 0..15 of Awin[y][x] * Breg[y + 4 + dy][x + 4 + dx]

which is unsigned and at most 255 * 255 * 256, so it fits 24 bits exactly. The
plane index is n = 9 (dy + 4) + (dx + 4), from 0 to 80. No mean is removed and
no weighting window is applied.

Integer peak
------------

The integer peak (px, py) is the index n of the greatest value in the plane.
Where several values share the maximum the lowest index wins, as a scan
upward from n = 0 that moves the peak only on a strictly greater value gives.

A flat plane, whose 81 values are all equal (zero included), has no peak to
find. Its peak is the centre, n = 40 or (0, 0), and the vector it gives is
flagged NOPEAK. A blank A window gives a plane of zeros, and a window and
region of one grey level give a flat plane as well. A plane with any value
unlike the others follows the first rule and is not flagged, even when only
one value differs. For example a plane of zeros with 441 at n = 51 has its
peak at (2, 1), as in the zero_peak case. Note that the first rule alone
would put the peak of a flat plane at n = 0, which is (-4, -4).

Logarithm table
---------------

The Gaussian fit works on a fixed-point base-2 logarithm of the 24-bit plane
values. For c > 0, e is the position of the leading one (0 to 23),
m = ((c << 6) >> e) & 63 holds the six bits below it (zero padded when e is
below 6), and L(c) = 256 e + T[m]. L is at most 23 * 256 + 253 = 6141 and
does not decrease as c grows. The table entry T[m] is round(256 log2(1 + m/64)),
rounded half up. No entry lies within 0.0008 of a tie (the nearest are T[8],
43.5008, and T[37], 168.502), so any careful evaluation gives the same table.

.. list-table:: T[m]
   :header-rows: 1

   * - m
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 0
     - 0
     - 6
     - 11
     - 17
     - 22
     - 28
     - 33
     - 38
   * - 8
     - 44
     - 49
     - 54
     - 59
     - 63
     - 68
     - 73
     - 78
   * - 16
     - 82
     - 87
     - 92
     - 96
     - 100
     - 105
     - 109
     - 113
   * - 24
     - 118
     - 122
     - 126
     - 130
     - 134
     - 138
     - 142
     - 146
   * - 32
     - 150
     - 154
     - 157
     - 161
     - 165
     - 169
     - 172
     - 176
   * - 40
     - 179
     - 183
     - 186
     - 190
     - 193
     - 197
     - 200
     - 203
   * - 48
     - 207
     - 210
     - 213
     - 216
     - 220
     - 223
     - 226
     - 229
   * - 56
     - 232
     - 235
     - 238
     - 241
     - 244
     - 247
     - 250
     - 253

Sub-pixel fit
-------------

The fit in x uses the values beside the peak in its own row, cm = C(px - 1, py),
c0 = C(px, py) and cp = C(px + 1, py). The fit in y uses C(px, py - 1) and
C(px, py + 1) in the same way. The offset qx, in 1/16 pixel, follows the first
rule that applies.

.. list-table::
   :header-rows: 1

   * - Condition
     - qx
   * - px is -4 or 4, so one neighbour lies outside the plane
     - 0
   * - cm, c0 or cp is 0, so its logarithm is undefined
     - 0
   * - den = 4 L(c0) - 2 L(cm) - 2 L(cp) is 0 or less
     - 0
   * - otherwise, with num = L(cp) - L(cm)
     - rnd(16 num, den)

This is the usual three-point Gaussian estimator,
(ln cp - ln cm) / (4 ln c0 - 2 ln cm - 2 ln cp), in which the peak moves
towards the larger neighbour. For example cm = 1024, c0 = 4096 and cp = 2048
give L values of 2560, 3072 and 2816, so num = 256, den = 1536 and qx = rnd(4096, 1536) = 3.
Because c0 is the maximum and L does not decrease, den cannot be negative and
abs(num) is at most den / 2, so abs(qx) is at most 8. num needs 14 bits in
two's complement, and den 15 bits.

New vector
----------

The raw vector of point k is U = sat12(Upred[k] + 16 px + qx) and
V = sat12(Vpred[k] + 16 py + qy), where (Upred[k], Vpred[k]) is the
predictor's own node, and it carries NOPEAK when its plane was flat. The fit
at the centre of a flat plane sees three equal values, so either one of them
is 0 or den is 0, and qx = qy = 0. A NOPEAK vector therefore equals its
predictor.

For example, in the second pair of the straddle case point k = 4 has a blank
A window and the predictor (-16, -1). Its raw vector is (-16, -1) with
NOPEAK, the raw word 0x02FFFFF0. The validator keeps it, so the word on
``vec_data`` is 0x88FFFFF0.

Within a pair that starts from a zero field the magnitude grows by at most
4 * 16 + 8 = 72 per pass, so four passes reach at most 288 and cannot
saturate. The predictor carries over between pairs, so a field can still
reach the limits where its tiles keep giving peaks at the edge of the search,
and sat12 then clamps it. A blank or uniform tile keeps its predictor, so a
run of frames without particles does not drive the field into saturation,
and software need not clear the field after them.

Validation
----------

Each pass validates its raw field with the normalized median test. The
neighbours of point (i, j) are the points (i + a, j + b) with a and b from -1
to 1, not both 0, that lie inside the grid. There are eight inside, five on an
edge and three at a corner, and every neighbour value comes from the raw field
of the same pass, before any replacement.

The median of a list is its middle value after sorting when the count is odd,
and rnd(a + b, 2) of the two middle values a and b when it is even. For U and
then V separately we compute the neighbours' median m, the median r of the
absolute differences abs(value - m) over the neighbours, and d = abs(own - m).
The component fails when 5 d > 10 r + 16, which is d > 2 (r + 1.6) for a noise
level of 0.1 pixel (1.6 units) and a threshold of 2.

If either component fails, the vector is an outlier and is replaced by both
medians (mU, mV) with REPLACED set. Otherwise it is kept with REPLACED clear.
The validated word keeps the NOPEAK flag of the point's own raw vector in
both cases. The test reads U and V alone, so a NOPEAK vector counts as a
neighbour like any other.

.. list-table:: Field word, raw and validated
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11 to 0
     - U
     - x displacement, signed, 1/16 pixel
   * - 23 to 12
     - V
     - y displacement, signed, 1/16 pixel
   * - 24
     - REPLACED
     - replaced by the medians (always 0 in the raw field)
   * - 25
     - NOPEAK
     - the point's own raw vector came from a flat plane
   * - 31 to 26
     -
     - 0

For example, in the zero_peak case point k = 8 has a plane of zeros and the
predictor (0, 0). Its raw word is 0x02000000. The validator replaces it by
the medians (32, 16) and keeps the flag, so the validated word is 0x03010020
and the word on ``vec_data`` is 0x91010020.

Passes and pairs
----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Predictor
   * - first pass of a pair
     - the final field of the previous pair, or zero after a core reset and for
       the first pair after a clear
   * - any later pass
     - the field validated by the pass before it

The pair's output is the field validated by its last pass, with that
validation's REPLACED and NOPEAK bits. A predictor is read for its U and V
only, so neither flag carries into the next pass. A pair runs
CTRL.PASSES + 1 passes, from one to four.

Test cases
----------

The generator ``model/make_cases.py`` writes the cases in ``tests/cases`` from
synthetic particle images with fixed seeds, and the model checks a case with
``python3 model/kpiv_model.py --case tests/cases/NAME``. Each case holds the
files below.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``config.hex``
     - the number of pairs N, then the passes per pair, then one flag word per
       pair (bit 0, COMMAND.CLEAR is written before the pair; bit 1, the bench
       resets the core before the pair)
   * - ``pairs.hex``
     - N times 1,024 words of 16 hex digits, each pair's DMA words in address
       order
   * - ``expect.hex``
     - N times 49 vector words of 8 hex digits, as they appear on ``vec_data``,
       with NOPEAK in bit 31
   * - ``passes.hex``
     - the validated field after every pass, as {NOPEAK, REPLACED, V, U} in
       the field word's layout
   * - ``raw.hex``
     - the raw field of every pass, in the same layout with REPLACED clear

The generator writes 13 cases. Five of them are made for flat planes: a
blank pair (blank), a uniform tile (uniform_tile), planes flat but for one
value at n = 0, 40 and 80 (flat_but_one), tiles in which some points are
flat (partly_flat), and two-pass pairs in a row with and without a clear
(flat_sequence). In the zero_peak case tiny particles lie on a blank half of
the tile, so many correlation values are exactly zero and some planes are
all zeros. The straddle case reaches B samples that straddle two words in
seven pairs. In the second to sixth pairs frame A is constant on one side
or both and blank elsewhere, over a B that rises or falls along x, so the
windows on the constant side peak at the edge of the search and move the
field 4 pixels a pass while the blank windows keep their vectors.

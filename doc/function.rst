Function
========

The unit scores the 22 candidate intra modes of one CU by how well each mode
predicts the CU's template from the reference line beyond it, and returns the
modes ordered by that score. This chapter fixes the result bit for bit. The
reference model and the testbench's scoreboard implement it directly, and the
RTL is compared against them.

Geometry
--------

Coordinates are luma samples of the picture. A CU has its top-left corner at
(x0, y0) and a size W x H, with W and H each 8, 16 or 32. The CTU size is 128,
so the CU lies in the CTU column cx = 128 * floor(x0 / 128) and the CTU row
cy = 128 * floor(y0 / 128). PW and PH are the picture width and height, four
times the values in the PIC_SIZE register.

The template height T is 2 when the CU touches the top of its CTU row
(y0 = cy) and 4 otherwise. The extended block is the CU with its template,
Wt = W + 4 samples wide and Ht = H + T samples tall, with its origin at
(xe, ye) = (x0 - 4, y0 - T). Position (i, j) of the extended block is the
picture sample (xe + i, ye + j). The template is the union of

* the above part, i in [4, Wt) and j in [0, T), and
* the left part, i in [0, 4) and j in [T, Ht).

A 16x16 CU has a template of 128 samples.

Reference arrays
----------------

Each side of the reference holds N = Wt + Ht + 1 samples:

* top[k] is the picture sample (xe - 1 + k, ye - 1), for k in [0, N),
* left[k] is the picture sample (xe - 1, ye - 1 + k), for k in [0, N).

top[0] and left[0] are the same corner sample. At 32x32, N is 73, so the two
sides hold 146 samples.

Availability
------------

A picture sample (x, y) is available to the CU when all of the following hold.

1. It is inside the picture: 0 <= x < PW and 0 <= y < PH.
2. If y < cy, it is in one of the three rows above the current CTU row
   (y >= cy - 3). Every reference and template sample of a CU meets this.
3. If y >= cy, it is in the current CTU row (y < cy + 128) and either

   a. x < cx (the left CTU's edge columns, which are complete), or
   b. x >= cx and y < y0 and x < x0 + W (above-left, above, and the corner), or
   c. x >= cx and x < x0 and y < y0 + H (left).

Above-right and below-left samples inside the current CTU are unavailable,
because the CU's geometry does not tell whether they have been reconstructed.
Samples of the CTU to the right are unavailable for the same reason. The left
CTU is complete, so its edge columns are available in every row of the CTU
row.

Availability depends on geometry alone. The unit waits until every available
sample that it reads has been written (see the interface chapter), so timing
never changes the result.

Substitution
------------

The two sides are joined into one sequence A of 2N - 1 samples, from the
bottom of the left side to the end of the top side:
A[m] = left[N - 1 - m] for m in [0, N), and A[N - 1 + k] = top[k] for
k in [1, N). If no sample of A is available, every sample is 512. Otherwise
the first available sample of A is copied to A[0] if A[0] is unavailable, and
then, in increasing m, each unavailable A[m] takes the value of A[m - 1].
This is the codec's substitution process. No smoothing filter is applied.

With the availability rules above, the available samples of A always form one
contiguous run, so substitution amounts to extending the run's end samples
outwards. The RTL uses that property.

Template availability
---------------------

The above part of the template is available when y0 > 0 and the left part
when x0 > 0, each as a whole. Only available parts are scored. A CU with
neither part scores zero for every candidate, so its list returns in input
order.

Template blocks
---------------

The scored parts are split into 4x4 blocks, in this order:

1. the above part's blocks, from left to right, with origins (i, j) =
   (4 + 4b, 0) for b in [0, W / 4);
2. the left part's blocks, from top to bottom, with origins (0, T + 4b) for
   b in [0, H / 4).

At a CTU-row top (T = 2) an above block has only two rows. It is scored as a
4x4 block whose rows 2 and 3 of differences are zero.

Prediction
----------

Mode 0 is planar, mode 1 is DC and modes 2 to 66 are angular. Every mode
predicts the template samples at their extended-block positions (i, j).

Angular modes use the angle table below and the inverse angle
invA = round(8192 / \|A|) for A < 0.

=========  ===================================================================
modes      angle A
=========  ===================================================================
2 to 18    32 29 26 23 20 18 16 14 12 10 8 6 4 3 2 1 0
19 to 34   -1 -2 -3 -4 -6 -8 -10 -12 -14 -16 -18 -20 -23 -26 -29 -32
35 to 50   -29 -26 -23 -20 -18 -16 -14 -12 -10 -8 -6 -4 -3 -2 -1 0
51 to 66   1 2 3 4 6 8 10 12 14 16 18 20 23 26 29 32
=========  ===================================================================

The inverse angles are 256, 282, 315, 356, 410, 455, 512, 585, 683, 819, 1024,
1365, 2048, 2731, 4096 and 8192 for \|A| = 32, 29, 26, 23, 20, 18, 16, 14, 12,
10, 8, 6, 4, 3, 2 and 1.

A mode of 34 or more is vertical: its main side is top and its other side is
left, and it predicts position (i, j) with u = i and v = j. A mode below 34 is
horizontal: its main side is left and its other side is top, and it predicts
(i, j) with u = j and v = i (transposed). Following "FPGA Implementation of
HEVC Intra Prediction Using High-Level Synthesis", Section II A:

* ref[k] = main[k] for k >= 0, and ref[-k] = other[(k * invA + 128) >> 8]
  for k >= 1 (the projection for negative angles);
* pos = (v + 1) * A, idx = pos >> 5 (arithmetic, rounding towards minus
  infinity) and f = pos & 31;
* pred = ((32 - f) * ref[u + idx + 1] + f * ref[u + idx + 2] + 16) >> 5.

Where f is 0 the second tap has no weight. Over the template the taps reach
at most main index Wt + T + 1 in the above part and Ht + 5 in the left part,
the last only with zero weight, and a projected index never passes Ht + 1 or
Wt + 1. The N samples of each side therefore suffice (8x32 at mode 66 reaches
index 41 of 49).

DC, without the boundary filters (3a) to (3c) of Section II B, predicts every
position as

    dc = (S + (Wt + Ht) / 2) / (Wt + Ht), with S = sum of top[1 .. Wt] and left[1 .. Ht],

in integer arithmetic with the division rounding down.

Planar follows Section II C over the extended block, with the two
interpolations weighted so that the division is exact:

* h = (Wt - 1 - i) * left[j + 1] + (i + 1) * top[Wt + 1]
* v = (Ht - 1 - j) * top[i + 1] + (j + 1) * left[Ht + 1]
* pred = (Ht * h + Wt * v + Wt * Ht) / (2 * Wt * Ht), rounding down.

For square power-of-two sizes this equals the formula of Section II C.

Cost
----

For each scored block, D[r][c] = template[r][c] - pred[r][c] over its 4x4
positions (row r, column c), with the zero rows described above. The block's
SATD is (sum of \|Y[p][q]| + 1) >> 1, where Y = H4 * D * H4 and H4 is the 4x4
Hadamard matrix with rows (1 1 1 1), (1 -1 1 -1), (1 1 -1 -1) and
(1 -1 -1 1). A candidate's cost is the sum of its blocks' SATD, which fits in
21 bits. A mode above 66 in a CU with a template part is given the cost
2^21 - 1. Every mode above 66 sets the sticky error bit MODE.

Order
-----

The 22 candidates are sorted by the key (cost, candidate index) in increasing
order, so equal costs keep their input order. sort_modes carries the modes in
that order, the lowest key in bits 6:0.

Errors
------

A CU returns its 22 modes in input order, and sets a sticky error bit, when

* a size code is 3, or the CU crosses a CTU edge (x0 - cx + W > 128 or
  y0 - cy + H > 128) or the picture edge (x0 + W > PW or y0 + H > PH), bit
  GEOM;
* its CTU comes before the CTU that the writer is filling, in raster order,
  or the writer finishes and leaves the CU's CTU while the CU waits or before
  its reads are issued, bit ORDER;
* it arrives after a core reset and before a CU at a picture start, bit LOST.

A CU with several of these conditions sets each bit that applies, in the
order given. Modes above 66 in a CU that returns in input order still set
MODE.

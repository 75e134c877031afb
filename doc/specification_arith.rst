Filter arithmetic
-----------------

The filters follow the AVS2 video standard, GB/T 33475.2-2016 *Information technology - High
efficiency multimedia coding - Part 2: Video* (published also as IEEE 1857.4), in its clauses on the
deblocking filter process, the sample adaptive offset process and the adaptive loop filter process.
We cite those clauses by name. The interface replaces what the standard derives from coding-unit data
with fields of the side information: one QP per CTU and plane, the edge flags and the SAO and ALF
parameters.

A picture is filtered as out = ALF(SAO(DBK(rec))). Each filter reads its whole input picture as the
previous filter finished it, so SAO reads deblocked samples only and ALF reads SAO output only. The
reference model computes exactly this on whole pictures and knows nothing of passes.

In what follows BD is the bit depth (8 or 10), MAX = 2^BD - 1, Clip3(a, b, v) = min(b, max(a, v)),
``>>`` is a floor shift, S is the CTU size in the plane (64 in luma, 32 in chroma), and NC and NR are
the numbers of CTU columns and rows. 8-bit video uses the low 8 bits of each 10-bit sample field.

Units of the parameters
~~~~~~~~~~~~~~~~~~~~~~~

Each filter takes its parameters from the CTU record of a different unit.

========== ================================================== =========================================
Filter     Unit of CTU (cx, cy) in a plane                    CTU of the parameters of sample (x, y)
========== ================================================== =========================================
Deblocking the CTU itself                                     (x / S, y / S)
SAO        the CTU moved up and left by 4 samples             (min((x + 4) / S, NC - 1),
                                                              min((y + 4) / S, NR - 1))
ALF        the CTU moved up by 4 rows                         (x / S, min((y + 4) / S, NR - 1))
========== ================================================== =========================================

The shift of 4 applies in chroma samples in the chroma planes. Units in the first CTU row or column
start at 0 and units in the last CTU row or column run to the picture edge. For a pass this means that
the luma SAO region of the pass is exactly the SAO unit of its own CTU, and that the ALF rows above
Y0 take the parameters of the pass's own CTU, never of the CTU above.

Deblocking
~~~~~~~~~~

**Edges.** Luma edges lie on the 8 x 8 grid: vertical edges at x = 8k and horizontal edges at y = 8k,
excluding the picture edges. An edge is handled in segments of 8 samples, one for each 8 x 8 block on
its right (vertical edge) or below it (horizontal edge), and the segment takes that block's flag from
``edge_v`` or ``edge_h``. Chroma edges lie at chroma x = 8k and y = 8k, in segments of 4 samples, and
chroma sample (x, y) on an edge takes the flag of the luma block that contains luma sample (2x, 2y).

The flag selects the planes and never the strength:

==== ===================================================================================
Flag Meaning
==== ===================================================================================
0    segment not filtered
1    luma filtered, chroma not (transform and intra sub-partition edges inside a CU)
2    luma and chroma filtered (coding-unit and prediction-unit edges)
==== ===================================================================================

**Order.** All vertical edges of the picture are filtered first, then all horizontal edges, on the
vertically filtered samples. A filter reaches at most three samples from its edge and edges of one
direction are eight apart, so the order among them does not matter and the result equals the
standard's block-by-block order.

**Thresholds.** Samples on the left of (or above) the edge are p0, p1, p2 counted from the edge, those
on the right (or below) are q0, q1, q2. For a line across the edge, QP_P and QP_Q are the plane's QPs
(``qp_y``, ``qp_cb`` or ``qp_cr``) of the CTUs that contain p0 and q0. A QP includes the bit-depth offset
of the standard (0 to 63 + 8(BD - 8)); for chroma the reconstruction partition supplies the chroma QP
after the standard's chroma mapping. The hardware accepts the whole 7-bit field.

::

   QP     = ((QP_P + QP_Q + 1) >> 1) - 8 (BD - 8)
   Alpha  = ALPHA[Clip3(0, 63, QP + alpha_offset)] << (BD - 8)
   Beta   = BETA [Clip3(0, 63, QP + beta_offset )] << (BD - 8)

``alpha_offset`` and ``beta_offset`` are the signed 5-bit fields of the picture header (-16 to 15 on the
interface; the standard uses -8 to 8).

===== ================================= =================================
Index ALPHA                             BETA
===== ================================= =================================
0     0  0  0  0  0  0  1  1            0  0  0  0  0  0  1  1
8     1  1  1  2  2  2  3  3            1  1  1  1  1  2  2  2
16    4  4  5  5  6  7  8  9            2  2  3  3  3  3  4  4
24    10 11 12 13 15 16 18 20           4  4  5  5  5  5  6  6
32    22 24 26 28 30 33 33 35           6  7  7  7  8  8  8  9
40    35 36 37 37 39 39 42 44           9  10 10 11 11 12 13 14
48    46 48 50 52 53 54 55 56           15 16 17 18 19 20 21 22
56    57 58 59 60 61 62 63 64           23 23 24 24 25 25 26 27
===== ================================= =================================

**Strength.** Each line is decided on its own input values. A line is filtered only when
1 < \|p0 - q0\| < Alpha. Then

::

   fL = (|p0 - p1| < Beta ? 2 : 0) + (|p0 - p2| < Beta ? 1 : 0)
   fR = (|q0 - q1| < Beta ? 2 : 0) + (|q0 - q2| < Beta ? 1 : 0)

and the luma strength follows from fS = fL + fR:

====== ===================================================
fS     Luma strength
====== ===================================================
6      4 if p0 = p1 and q0 = q1, otherwise 3
5      3 if p0 = p1 and q0 = q1, otherwise 2
4      2 if fL = 2, otherwise 1
3      1 if \|p1 - q1\| < Beta, otherwise 0
0 to 2 0
====== ===================================================

The chroma strength is the luma strength minus one, and never below 0.

**Filters.** Every equation uses the line's values before filtering. Each is a weighted mean whose
weights sum to the divisor, so no result needs a clip. The q side mirrors the p side.

======== ====================================================== =============
Strength p side                                                 Writes
======== ====================================================== =============
4        p0' = (9 p0 + 9 p2 + 8 q0 + 6 q2 + 16) >> 5             p2 to q2
         p1' = (7 p0 + 6 p2 + 3 q0 + 8) >> 4
         p2' = (4 p0 + 3 p2 + q0 + 4) >> 3
3        p0' = (p2 + 4 p1 + 6 p0 + 4 q0 + q1 + 8) >> 4           p1 to q1
         p1' = (3 p2 + 8 p1 + 4 p0 + q0 + 8) >> 4
2        p0' = (3 p1 + 10 p0 + 3 q0 + 8) >> 4                    p0, q0
1        p0' = (3 p0 + q0 + 2) >> 2                              p0, q0
======== ====================================================== =============

Luma therefore reads p2 to q2 and writes at most p2 to q2, and chroma reads p2 to q2 and writes at most
p1 to q1. The widest intermediate sum is below 2^15. When the picture header disables deblocking, no
edge is filtered.

Worked line at 10 bits with both QPs 60 and zero offsets: Alpha = 156, Beta = 44, and
p2 to q2 = 500, 500, 500, 540, 540, 540 give strength 4 and 505, 508, 518, 523, 533, 535 in luma. In
chroma the same line takes strength 3 and gives 500, 503, 513, 528, 538, 540.

SAO
~~~

A unit whose ``kind`` is 0 passes the deblocked samples unchanged. Otherwise every sample of the unit
becomes Clip3(0, MAX, D + offset), where D is the deblocked sample and the offset is chosen below.
Offsets are applied in sample units at both bit depths, with no scaling at 10 bits.

**Edge offset.** The class selects the two neighbours a and b of the sample:

======== ============= ================= =================
Class    Direction     a                 b
======== ============= ================= =================
0        horizontal    (x - 1, y)        (x + 1, y)
1        vertical      (x, y - 1)        (x, y + 1)
2        135 degrees   (x - 1, y - 1)    (x + 1, y + 1)
3        45 degrees    (x + 1, y - 1)    (x - 1, y + 1)
======== ============= ================= =================

With e = sign(D - a) + sign(D - b), the categories e = -2, -1, +1, +2 take ``offset0``, ``offset1``,
``offset2`` and ``offset3``, and e = 0 leaves the sample unchanged. a and b are deblocked samples, also
when they lie in another unit or in a unit with SAO off. A sample with a or b outside the picture is
unchanged. The standard's ranges are -1 to 6, 0 to 1, -1 to 0 and -6 to 1 for the four offsets.

**Band offset.** The band of a sample is D >> (BD - 5), one of 32. Bands ``band_pos`` and
(``band_pos`` + 1) mod 32 take ``offset0`` and ``offset1``, bands ``band_pos2`` and (``band_pos2`` + 1)
mod 32 take ``offset2`` and ``offset3``, and other bands are unchanged. These are the standard's two
band pairs. The standard keeps the pairs apart; where a record makes them overlap, the first match in
the order just given applies. The standard's range is -7 to 7.

The hardware applies any value of the signed 8-bit offset fields.

ALF
~~~

**Shape.** The filter is a 7 x 7 cross with a 3 x 3 square, with nine coefficients shared by
symmetric pairs of taps (row offset, column offset):

=========== ======================================
Coefficient Taps
=========== ======================================
c0          (-3, 0), (+3, 0)
c1          (-2, 0), (+2, 0)
c2          (-1, -1), (+1, +1)
c3          (-1, 0), (+1, 0)
c4          (-1, +1), (+1, -1)
c5          (0, -3), (0, +3)
c6          (0, -2), (0, +2)
c7          (0, -1), (0, +1)
c8          (0, 0)
=========== ======================================

::

   out = Clip3(0, MAX, (sum of c_i x sample over the 17 taps + 32) >> 6)

**Unit and padding.** The ALF unit of CTU (cx, cy) covers the CTU's own columns and the rows from
Y0 - 4 (0 in the first CTU row) to Y0 + ch - 5 (the picture's last row in the last CTU row), in the
plane's own coordinates. This puts a virtual boundary four rows above every CTU-row boundary in every
plane and none at the picture bottom.

- Each tap row is clamped into the unit's rows on its own.
- Each tap column is clamped into the picture. Columns of neighbouring CTUs are read as they are.
- On the unit's first row the two upper diagonal taps, (-1, -1) and (-1, +1), and on the unit's last
  row the two lower diagonal taps, (+1, +1) and (+1, -1), are clamped into the unit's own columns
  instead of the picture. This changes only the corner samples of a unit at a CTU column boundary;
  for example at the first row and first column of a unit the (-1, -1) tap reads the sample itself
  instead of its left neighbour.

A sample of a unit is filtered when the picture header enables ALF for the plane and the unit's CTU
record enables it too. Otherwise the SAO output passes unchanged.

**Coefficient sets.** Cb and Cr use one set each (sets 16 and 17 of the picture header). A luma unit
uses set ``region_map[region]`` of the standard's 16 regions, taken for the unit's own CTU:

::

   xInterval = ((NC + 1) >> 2) x 64          yInterval = ((NR + 1) >> 2) x 64
   xIndex = 3 if xInterval = 0, else min(3, 64 cx / xInterval)
   yIndex = 3 if yInterval = 0, else min(3, 64 cy / yInterval)
   region = (0, 1, 4, 5, 15, 2, 3, 6, 14, 11, 10, 7, 13, 12, 9, 8)[4 yIndex + xIndex]

At 3840 x 2160 the intervals are 960 and 512. At 256 x 256 every CTU forms its own region.

**Coefficient ranges.** The header carries c8 as the reconstructed centre coefficient, that is
64 - 2 (c0 + ... + c7) plus the coded correction, not the coded correction itself. The reference
encoder keeps c0 to c7 within -64 to 63 and c8 within 0 to 127. The coefficient store keeps c0 to c7
as signed 7-bit and c8 as signed 12-bit values (-2,048 to 2,047), which covers the encoder's range
with a wide margin. With these widths the magnitude of the sum stays below 2^22, so a 23-bit signed
accumulator is exact.

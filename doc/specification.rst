Crepe-ILF specification
=======================

Crepe-ILF is the in-loop filter of the 4K set-top decoder. It takes reconstructed 4:2:0 samples and
per-CTU side information from the reconstruction partition on its west edge, applies deblocking, SAO
and ALF to every CTU, and sends the filtered samples to the frame-store writer on its east edge.
Configuration and status travel on the register ring along the south edge. The block is hardened
flat in ASAP7 as ``crepe_ilf``, with one instance on the chip, and runs at 1.06 GHz (943 ps) with nine
single-port 256 x 256 SRAMs as line buffers.

The ports, the side-information formats and the registers are specified in the interface document
(Crepe-ILF interface). The filter arithmetic is given in the section Filter arithmetic. This
document covers the processing order, the line buffers, the pipeline, clocking, reset, scan and the
floorplan.

The block described here is the released block. Its RTL is ``rtl/`` with the patches in ``eco/``
applied, which add the ``halted`` bit of STATUS and version 2 of ID (section Status and halt) and
mend the defects of release 1.4's RTL. It is laid out by the same flow as the base, which is
built from ``rtl/``, and both carry spare cells (section Spare cells).

Names
-----

========================== ===========================================================
Item                       Name
========================== ===========================================================
Level and top module       ``crepe_ilf``
Modes                      ``func``, ``shift``
Clocks                     ``clk`` (core), ``ring_clk`` (register ring)
Resets                     ``rst_n`` (core), ``ring_rst_n`` (ring), both active low
Sizing parameter           ``LANES``, 2 or 4, set to 2
Scan chains                ``SCAN_CHAINS`` = 32 (31 core, 1 ring)
========================== ===========================================================

``LANES`` = 3 is not supported, because the ALF output rows are multiples of eight samples and a
three-sample beat would not align with the four-sample output beats.

Units
-----

================== ==================== ===========================================================
Unit               Module               Function
================== ==================== ===========================================================
Input unpacker     ``ilf_unpack``       input registers, record parsing, tag check, resync
Parameter store    ``ilf_param``        picture header, CTU records, pass sets, ALF coefficients
Deblocking         ``ilf_dbk``          vertical then horizontal edges, ``LANES`` samples a cycle
SAO                ``ilf_sao``          edge and band offset, ``LANES`` lanes
ALF                ``ilf_alf``          7-row window, set selection, ``LANES`` ``ilf_alf_lane``
Line buffers       ``ilf_lbc``          nine ``ilf_sram``, arbitration, capture registers
Output packer      ``ilf_pack``         output FIFO, four-sample beats, output skid
Ring slave         ``ilf_ring``         ring protocol, registers, crossing to the core
Wrappers           ``ilf_sram``,        SRAM macro, ICG cell, two-flop synchronizer
                   ``ilf_clock_gate``,
                   ``ilf_sync``
================== ==================== ===========================================================

Processing order
----------------

Samples arrive CTU by CTU in raster order. A CTU (cx, cy) covers luma columns 64cx to 64cx + cw - 1
and rows 64cy to 64cy + ch - 1, where cw = min(64, W - 64cx) and ch = min(64, H - 64cy) for a picture
of W x H luma samples (W and H multiples of 8, at most 3840 x 2160). Within a CTU the luma rows come
first, then the Cb rows, then the Cr rows, each row left to right in beats of four samples. A bottom
CTU row of a 2160-line picture therefore has 48 luma rows and 24 rows in each chroma plane.

The arrival of CTU (cx, cy) starts a pass. Each filter stage works on one pass at a time and emits,
in that pass, a fixed region of its own output. The regions are shifted up and left against the CTU,
because the right and bottom columns and rows of a CTU can only be finished once the next CTU, or the
next CTU row, has arrived. With X0 = 64cx and Y0 = 64cy in luma (X0 = 32cx and Y0 = 32cy in chroma)
the regions are:

====== ======= ====================== ====================== ==========================================
Stage  Plane   Columns                Rows                   Column context from the previous pass
====== ======= ====================== ====================== ==========================================
dbk    luma    X0 - 3 to X0 + 60      Y0 - 3 to Y0 + 60      input columns X0 - 4 to X0 - 1
dbk    chroma  X0 - 2 to X0 + 29      Y0 - 2 to Y0 + 29      input columns X0 - 3 to X0 - 1
SAO    luma    X0 - 4 to X0 + 59      Y0 - 4 to Y0 + 59      deblocked columns X0 - 5 and X0 - 4
SAO    chroma  X0 - 4 to X0 + 27      Y0 - 4 to Y0 + 27      deblocked columns X0 - 5 to X0 - 3
ALF    luma    X0 - 8 to X0 + 55      Y0 - 4 to Y0 + 59      SAO columns X0 - 11 to X0 - 5
ALF    chroma  X0 - 8 to X0 + 23      Y0 - 4 to Y0 + 27      SAO columns X0 - 11 to X0 - 5
====== ======= ====================== ====================== ==========================================

In the first CTU column and the first CTU row a range starts at 0, and in the last CTU column and the
last CTU row it ends at the picture edge. The last CTU row is therefore finished down to the picture
bottom in its own pass, with no virtual boundary there, and no separate flush is needed.

The bounds follow from the reach of the filters.

- A luma vertical edge at X0 + 64 reads and may change columns X0 + 61 to X0 + 63, so deblocking can
  finish columns up to X0 + 60. SAO needs one more column on each side and ALF three more.
- A chroma edge changes at most p1 and p0 and reads p2.
- The SAO regions are exactly the standard's SAO units, which are the CTUs moved up and left by four
  samples in every plane, so a SAO pass uses only its own CTU's parameters.
- ALF places a virtual boundary four rows above every CTU-row boundary in every plane and pads on both
  sides of it, so ALF never reads across it, and its rows end four rows above the next CTU row.
- The ALF region is shifted by eight columns in every plane, one more than its reach needs, so that
  every output beat starts at a multiple of four and holds four samples of the picture.

Every stage therefore emits exactly 64 x 64 luma and 2 x 32 x 32 chroma samples in a pass of an
inner CTU, which is 6,144 samples, or 3,072 cycles at two lanes.

Parameters of a sample
----------------------

Each filter takes its parameters from a different unit of the picture, as the standard defines.

- Deblocking uses the CTU that contains each sample: its QP, and the edge flags of the block on the
  right of a vertical edge or below a horizontal edge. In a pass these are the own CTU, its left
  neighbour (x < X0), the CTU above (y < Y0) and the above-left CTU.
- SAO uses the SAO unit, the CTU moved up and left by four samples in every plane (the first units
  start at 0 and the last run to the picture edge). A SAO pass region is exactly the own CTU's unit.
- ALF uses the ALF unit, the CTU moved up by four rows. In a pass the columns from X0 on take the own
  CTU's enable and filter set and the columns left of X0 take the left CTU's.

The parameter store presents the records of a pass (own, left, above, above-left, and the edge flags
of own and left) together with the pass descriptor, and each stage latches its own copy when it starts
the pass. A record is released only when all three stages have taken the pass set that needs it, so
overlapping passes never read a record that was replaced.

In a pass deblocking filters the vertical edges X0, X0 + 8, ..., X0 + 56 of its own CTU and the
horizontal edges Y0, Y0 + 8, ..., Y0 + 56 over its column range. Chroma edges lie at chroma multiples of
8 and take the flag of the luma block that contains the co-located luma sample.

Line buffers
------------

Nine ``fakeram7_256x256`` macros (256 words of 256 bits, one port, registered read) hold what crosses a
CTU-row boundary: five luma banks L0 to L4 and four chroma banks C0 to C3. A word holds 25 samples of
10 bits (sample s in bits 10s + 9 to 10s), also for 8-bit video.

Each pass writes one segment for each stored row, three words, in the column coordinates of the stage
that produces the row. Segments never share a word, so a pass reads the old segment of its CTU and then
writes the new one, and no other pass touches it.

====== ================================================ ============ =============================
Bank   Rows above the CTU-row boundary                   Producer     Reader
====== ================================================ ============ =============================
luma   p4, fully deblocked                               dbk          SAO
luma   p3 to p0, vertically deblocked only               dbk          dbk (edge), SAO (p3)
chroma p4 and p3, fully deblocked                        dbk          SAO
chroma p2 to p0, vertically deblocked only               dbk          dbk (edge), SAO (p2)
====== ================================================ ============ =============================

ALF reads no stored rows, because it never reads across a virtual boundary. It reads only its column
context.

======================== ==================================================================
Bank and addresses       Contents
======================== ==================================================================
L(cx / 12), 0 to 179     luma rows: word (r x 12 + cx mod 12) x 3 + w, r = 0 (p4) to 4 (p0)
L0, 180 to 255           ALF luma column context, one word a row
L1, 180 to 255           ALF chroma column context, Cb rows from 180, Cr rows from 218
L2, 180 to 255           SAO luma column context
L3, 180 to 255           SAO chroma column context, Cb from 180, Cr from 218
L4, 180 to 255           deblocking luma column context
C(cx / 15), 0 to 224     chroma rows: word (r x 15 + cx mod 15) x 3 + w, Cb in slots 0 to 36,
                         Cr in slots 37 to 73, r = 0 (p4), 1 (p3), 2 to 4 (p2 to p0)
C(cx / 15), 225 to 239   parameter line: the record of CTU (cx, cy), read by pass (cx, cy + 1)
C0 to C3, 240 to 255     deblocking chroma column context
======================== ==================================================================

A luma row of 3,840 columns takes 180 words over five rows, so the luma rows fill 900 of 1,280 words and
the chroma rows 900 of 1,024. The column context of each stage is kept in one word a row, read before
the row is used and written back with the new context afterwards.

The controller grants with fixed priority: ALF first, then deblocking and SAO reads, then writes from
short queues. ALF issues at most one access a cycle and is always granted. A read whose bank and
address match a queued write waits until the write is done, and an assertion checks that no read
returns a word with a write pending to it.

Pipeline and throughput
-----------------------

Deblocking, SAO and ALF each handle ``LANES`` samples a cycle and are joined by valid/ready buffers.
A pass takes 6,144 / ``LANES`` cycles in each stage plus the row and pass changes, which are overlapped
with the previous pass. At two lanes that is 3,072 cycles against the budget of 3,300 cycles a CTU,
which covers 4K120. The budget scales inversely with ``LANES``: 3,300 cycles a CTU at two lanes and
1,650 at four. The inputs and the output at four samples a beat never limit.

ALF
---

Each lane pre-adds the eight symmetric sample pairs, multiplies them and the centre by the nine
coefficients, and sums, rounds and clips. From the line-buffer read of a row's column context to the
first filtered sample of that row in the output FIFO takes exactly 9 cycles:

===== ==============================================================
Cycle Work
===== ==============================================================
0     address and enable at the macro
1     macro drives the word
2     word captured beside the macro, window row loaded
3     isolation AND gates on the lane inputs, pre-adds
4, 5  nine multiplies and the first three adder-tree levels, carry-save
6     last three adder-tree levels and the final add
7     rounding, shift and clip
8     written into the output FIFO
===== ==============================================================

ALF reads the line buffer or advances its window only while the output FIFO has at least
ceil((9 + 2) x ``LANES`` / 4) free beats, so nothing between a read and the FIFO ever stalls and a long
drop of ``flt_ready`` loses no beat and no read word. The coefficient store holds two banks of 16 luma
sets and one set each for Cb and Cr; a picture header writes the inactive bank, and the banks swap when
the previous picture's last pass has left ALF. The sets that a pass can use are loaded into working
registers at the start of the pass, so no coefficient multiplexer lies on the multiply path.

The last rows of a pass normally leave ALF as the first rows of the next pass push them through
the window. ALF takes the next pass only when its first row waits at the SAO output, and when no row
arrives for 32 cycles it flushes the held rows as at a picture end. Every begun CTU therefore leaves
in full under ``hold``, a paced stream or the end of input, and full load loses about 7 cycles a CTU
to the later take.

While a segment has ALF or SAO off, the AND gates at the lane inputs hold the lane datapath still and
the lane passes the unfiltered sample.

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

Status and halt
---------------

STATUS bit 3, ``halted``, tells software that the block has stopped after it set ``hold``: every
pass that the block has started has left on ``flt_``. ID reads version 2 (0x494C_4602), so software
can tell that the bit is there. The interface document gives the bit's timing.

The top level counts the open passes in three bits, ``open_passes``, on a gate of its own below the
core clock. A pass starts when its CTU starts the tag check (``ctu_start`` from the unpacker, the pop
of the CTU descriptor). The start is registered once (``ctu_start_q``) before it is counted, because
the unpacker decodes it late in the cycle and the count stands elsewhere. A pass ends when its last
beat enters the output FIFO (``pass_done`` from the packer). ``halted`` is ``hold`` together with a
count of zero, no start in the register and an empty packer, where ``pack_busy`` covers the FIFO,
the half beat, the spare entry and the output register. Every started pass has therefore left on
``flt_`` exactly when ``halted`` is 1, and CTU_COUNT and PICTURE_COUNT then equal the passes and
pictures that have left. The bench runs never saw more than two open passes, so three bits leave a
wide margin, and two assertions check that the count neither wraps nor goes below zero. The input
buffers and the descriptor queue are not counted, so beats and side words that wait there while
``hold`` is set do not keep ``halted`` at 0.

The count and its registered start take four flops. The start loads in every cycle and the count
only with a start, an end or the reset, behind a gate of its own. The change joins the unpacker at
the west end of the band, the packer at the east end and the ring slave in the south gap, so the
start is registered before it travels. Sign-off's slack and electrical checks judge these paths on
the extracted block.

Clocks, resets and modes
------------------------

``clk`` runs at 943 ps in ``func`` and at 10 ns in ``shift``. ``ring_clk`` runs at 10 ns in both modes
and is asynchronous to ``clk``.

Each reset passes a two-flop synchronizer of its own domain and is then used synchronously, because no
ASAP7 scan flop has an asynchronous reset. The synchronized core reset is registered again near each
unit, and while it is asserted every clock-gate enable of the unit is forced on, so gated flops see the
reset too. The least reset pulse is 8 cycles of the domain's clock (two synchronizer stages, the local
register, the gate enable and the flop, with margin).

A reset of one domain alone leaves the other running.

- While the core is in reset, ``rec_ready`` and ``side_ready`` stay low and the ring slave answers
  accesses to core registers itself, with the error code that the interface document gives.
- While the ring is in reset, the core keeps filtering with the last configuration it took.
- Register accesses cross between the domains by a request/acknowledge handshake with toggle
  synchronizers. A reset of either domain is latched and holds the other half of the handshake in
  reset until both halves have returned to a matching state, so a reset never creates, repeats or
  loses an access, whatever the phase of the two clocks.

In ``shift``, ``scan_en`` is 1 and both clocks run at 10 ns. Full scan uses mux-D scan flops. The core
domain has 31 chains of at most 1,200 flops, balanced and stitched by placement after global
placement, and the ring domain has one chain of its own. The first synthesis gave 33,200 flops, so
31 chains hold about 1,070 flops each. No chain ends on a synchronizer's first
stage. Each chain's end registers are port registers, so they are held to the port registers'
window around the mean clock arrival like the others (Clock distribution). Every clock gate takes ``scan_en`` on its test enable. The block returns from ``shift`` to
``func`` only through a reset of both domains that ends after ``scan_en`` has fallen. Its outputs are
not defined until then.

The tester changes ``scan_en`` at most 283 ps after a rising edge of ``clk`` and gives no further
rising edge of ``clk`` for ten core periods (9.43 ns) after the change. A shift clock of 10 ns meets
this when ``scan_en`` changes just after an edge. The layout constraints rest on this rule: the
paths from ``scan_en`` get ten core periods for setup and keep their hold check at the launching
edge (a multicycle of 10 for setup and 9 for hold), so ``scan_en`` may take up to about 9 ns to
reach every scan mux and clock gate. The scan shift simulation asserts the rule at each change of
``scan_en``.

Clock gating and power
----------------------

A root gate stops the whole filter core. Below it, side by side on the core clock, stand a gate for
each unit and each lane, a gate for each register group that loads rarely (window rows, coefficient
banks, parameter records) and the gates that synthesis infers for registers written under an enable.
No gate of the RTL stands above another, so the core clock reaches all of them (the clock gating
record of release 1.3 measured a hierarchy of parent gates and kept the RTL as it is). Only the
input registers, the ring slave, the root gate's own logic and the synchronizers stay on the free
clock.

The root gate closes 63 cycles after the last sign of work in the core: a transfer between stages, a
take of a pass set, a line-buffer request, a step of the parameter record's sequence, SAO's internal
queues and window, and output data anywhere in the packer (the FIFO, the half beat, the spare entry
and the output register, ``pack_busy``), so a beat that waits at the port under a stall keeps the
core clock running until it has transferred. A stage that holds data or a pass set and waits
for its neighbour does no work, so between the CTUs of a paced stream the core clock stops even
though the pass set of the next CTU is already presented. Any beat, side word or CTU descriptor that
can leave the input buffers opens the gate again, and so does clearing ``hold`` over the ring. The
``busy`` bit of STATUS keeps its own, wider count, which also covers a stage that waits. Per-CTU enables are decoded a
cycle ahead in the parameter store and registered again beside each group of gates, so no path
carries an enable across the block and through its decode in one cycle.

Clock distribution
------------------

The clock is distributed from the data flow and the gates as the RTL connects them. ``clk`` enters
on the south edge (M5, x = 128 um). Its tree, the feed, carries it to the root gate and, balanced
against the root gate's branch, to the 205 registers and 11 gates that stay on the free clock (the
input registers, the ring slave's core half, the synchronizers and the root gate's own logic). The root gate stands where the
placer puts it, near the middle of the die beside its enable logic. Its output, the core clock, is
the only clock that toggles in nearly every cycle of the workload (98%). It reaches 940 gates (480 of
the RTL and 460 inferred by synthesis), 397 registers and the clock buffers of the nine SRAMs
through three to four levels of LVT buffers (BUFx4, BUFx8, BUFx12).

Below the core clock the banks are clocked rarely. In the workload run a gate of the RTL passes the
clock in about 1% of the core clock's cycles and an inferred gate in 3 to 4%, so that a register
behind a gate is clocked in 7% of the cycles on average. Most of the clock power is therefore spent
where the clock never stops: on the core clock's wire, its buffers and the 2.1 fF clock pin of each
of the 940 gates, which is the same for every size of gate.

Each gate below the root gate is an ``ICGx5`` (RVT). Its clock pin loads the core clock as an
``ICGx1`` does, and it drives five times the current. A gate whose bank loads it with at most 16 fF
(the pins plus an estimate of the wire across them) drives the bank itself and is a leaf of the tree.
That is about 34 ps of edge at the gate at the typical corner, which leaves room for the wire's
resistance under the 60 ps that sign-off allows at a clock pin. That holds for 1,655 of the 2,069 gates, every gate
that synthesis inferred among them. The other gates, the large banks of the RTL, drive a tree of one
or two buffer levels. The gates inferred below gates of the RTL (1,114, about five registers each)
stay, because each loads its parent's clock less than the registers that it stops would.

The placer draws the registers of one clock net together, which shortens the gated wires. Gates
are not moved away from their banks: drawn into groups near the core clock's taps they lengthened
the gated wires and made the tree builder pad the short branches, which cost more than the shorter
core clock saved (the clock tree record of release 1.2).

==========================  =====================  ==========================================
Level                       Cells                  Notes
==========================  =====================  ==========================================
Feed                        BUFx12 (LVT)           port to the root gate and the free clock
Root gate                   ICGx1 (RVT)            enable from the core's work
Core clock tree             BUFx4, x8, x12 (LVT)   three to four levels, twice the spacing
Unit, lane and group gates  ICGx5 (RVT)            leaves up to 16 fF, else a tree below
Below the large gates       BUFx4, x8, x12 (LVT)   one or two levels
``ring_clk`` tree           BUFx4, x8, x12 (LVT)   149 registers, about 160 ps
==========================  =====================  ==========================================

Clock wires are estimated on M5 while the tree is built and routed on M2 to M7. The nets from the
``clk`` port through the root gate down to the nets that drive gates or registers get twice the
spacing of a plain wire. Each SRAM's clock pin has a buffer of its own beside it, fed from the core
clock's net that clocks the gate of its write registers, so the SRAM is clocked about a gate ahead
of its write registers, which gives its inputs most of the 50 ps of hold that the macro asks for.
In ``shift`` every gate is open through its test enable, and the same tree carries the 10 ns clock.

Timing budget
-------------

At the slow corner a cycle of 943 ps leaves about 740 ps for logic and wire: 30 ps of uncertainty,
about 25 ps of setup, 5% OCV on the clock paths and data (about 50 ps) and a flop's clock-to-output
(97 ps in RVT, 73 ps in LVT). Paths that cross the block are registered at both ends: the SRAM capture
registers, the read-data bus into the windows, the reset and the clock-gate enables. Registers on port
paths are clocked within 30 ps of the mean clock arrival, because port budgets count from that mean.

Cells are RVT first, then LVT, with SLVT only where a path needs it and at most 35% of cells.

The clock's insertion at SS follows from the distribution: about 100 ps of feed to the root gate,
25 ps in the root gate, 155 ps in the core clock's tree, 40 ps in a gate and about 90 ps in the tree
below a large gate. The tree builder balances every branch, gated or not, against the deepest, so the routed block's
registers see 376 to 448 ps at SS, 395 ps on average, and 219 to 262 ps at FF, 234 ps on average.
Repair keeps 10 ps of hold margin against the spread.
The mean arrival is what the chip must bring ``clk`` early by, and the port budgets count from it, so
the tree's length costs no port budget. It costs setup only on the part of the clock paths that
launch and capture do not share, which the 5% derate charges. The gate enables are checked at the
gates' clock pins, which lie 40 to 130 ps ahead of their registers, so an enable has that much less
than a register-to-register path. The budget of 300 ps set for release 1.2 is not met by this
distribution, and the clock power budget of 5.1 mW neither: both are open (``signoff/pending``).

Floorplan
---------

The outline is near-square, within 1.1:1, and sized at the trial synthesis so that standard cells
fill 53% of the core area outside the macros. The plan's estimate was 48,500 cells and 10,800 um2
before the tree and repair, for a core of about 218 x 218 um. The first synthesis counted 84,935
cells, 33,207 flops and 15,428 um2 of cells at ``LANES`` = 2, which is already the least lane count,
so the planned size is corrected to about 85,000 cells after synthesis (114,000 placed cells with
scan, the tree and repair in the first routed block). With 2,421 um2 more for the scan flops and 10%
for the tree and repair, 53% utilization outside the nine macros (33.25 x 84 um each, 25,140 um2)
gives a die of about 254 x 254 um. The central band is then about 81 um tall, the luma channels
about 28 um wide and the south gap about 88 um wide, and the placed densities of every region stay
between 40% and 58%.

The RTL is frozen at 224b374, and with it the outline that the 53% utilization of the trial
netlist gave:

=========  ===========  ===========  ==========
Outline    Width (um)   Height (um)  Area (um2)
=========  ===========  ===========  ==========
Die        254.016      254.070      64,538
Core       250.776      250.830      62,902
=========  ===========  ===========  ==========

The specification's limits carry this outline as a goal: ``die_area_um2`` at most 64,538 um2, the
die of 254.016 x 254.070 um, which the sign-off command reads from the routed layout. The floorplan
script still derives the outline from each netlist and prints it beside the frozen one. Later RTL
changes need a reason from a report, a review or a failing test.

::

   north   L0 | ch | L1  L2 | ch | L3 | ch | L4          luma row, 84 um
   west    unpack -> dbk -> sao -> alf -> pack           central band, about 50 um      east
           C0 | ch | C1   param, ring   C2 | ch | C3     chroma row, 84 um
   south   clk, rst_n, ring_*, ring_clk, ring_rst_n, scan_*

- Luma macros stand along the north edge and chroma macros along the south edge, with their pins (all
  on the left edge, M4) facing into channels of about 14 um. Mirrored pairs share a channel.
- The channels hold the capture and write registers and the bank select, so each macro row delivers
  one 256-bit read bus to the band, routed over the macros on M5 and M7 (the macros block M1 to M4).
- The plan runs the pipeline west to east along the central band in data-flow order, with the
  parameter and coefficient stores and the ring slave in the south gap. No region is fenced, and
  the timing-driven placer moves units next to the ones they talk to. In the routed block (layout
  picture in the README) the unpacker and deblocking fill the west half of the band and ALF and the
  packer its east half, SAO stands in the south gap beside the ring slave, and four fifths of the
  parameter store's registers sit in the luma channels between L2, L3 and L4, above the ALF lanes.
  Densities of the band, the channels and the gap are reported at every placement and stay under
  70%.
- Signal pins sit on the west (``rec_``, ``side_``) and east (``flt_``) edges on M4 and M6, and on
  the south edge (ring, clocks, resets, scan) on M5.
- Power: M1 and M2 rails, M5 straps that also cross the macros' M4 supply pins (a 0.12 um VDD and
  VSS pair every 5.376 um), M6 pairs every 21.6 um that join the M5 straps, and a mesh of 1.6 um
  straps on M8 and M9 at 21.6 um, fed from M9. M5 reaches M8 through stacks of six rows of cuts,
  which keep the M6 landing under the 0.64 um that M6 allows across a wire. M7 carries no supply
  straps.
- One in three M7 tracks, evenly spread, is blocked for the decoder's DRAM buses. Signals route on M2
  to M7.

Spare cells
-----------

The base layout carries spare cells, so that a change of the control logic after the base layers
are frozen costs only new metal and vias. They serve only such changes, do not count toward the
planned size, and take at most 2% of the standard-cell area.

The kinds follow from what a change of this RTL's control logic needs. A register's load condition
or a state machine's next state is an AND-OR term of a few signals (NAND, NOR, AOI21, OAI21, the
three-input NAND and NOR). A bit of a read multiplexer is an AOI22 and an inverter. A constant comes
from a tie cell. A counter of a few bits needs flops, an exclusive OR per bit and a gate for its
enable. The buffers and the delay cell mend the hold of a new path, and the strong buffer takes
the far pins of a new net off a driver of the smallest size, which can drive no wire across
several clusters within the slew limit at SS. The counts of the two-input
gates, the inverters and the AND-OR gates are set so that a counter of three bits with its enable,
mapped onto these kinds, fits into one cluster. Each cluster holds:

====================  =====  ==========================================================
Cell (RVT)            Count  Use
====================  =====  ==========================================================
``SDFHx1``            4      scan flops, for new state or a counter
``ICGx5``             1      clock gate of the cluster's flops
``NAND2x1``           3      AND and OR terms
``NOR2x1``            3
``INVx1``             3
``NAND3x1``           1      three-input terms, next state
``NOR3x1``            1
``AOI21x1``           2      load conditions, hold multiplexers, carries
``OAI21x1``           2
``AOI22x1``           1      a bit of a read multiplexer
``XOR2x1``            2      counter bits, compares
``XNOR2x1``           1
``BUFx2``             2      hold of a new path, a repeater
``BUFx4f``            1      drives a new wire across clusters from a weak driver
``HB1xp67``           1      hold of a new path
``TIEHIx1``           1      a constant 1
``TIELOx1``           1      ties the cluster's inputs, a constant 0
====================  =====  ==========================================================

That is 30 cells and 4.3 um2 a cluster. Clusters stand at the centres of the cells of a square grid
over the core, with as few cells a side as keep them at most 40 um apart: 7 x 7 points, 35.8 um
apart on this core. A point that falls on a macro or its 2 um halo moves straight to the nearest
edge of that macro that opens onto the core, and a point within 20 um of one already taken, in the
order of the grid's rows from the south, is dropped. On this floorplan that gives 39 clusters, 1,170 cells and
168 um2, 0.8% of the standard-cell area, with a cluster in the band, in every channel and in the
south gap. The rule that the layout must meet is that every flop of the block has a spare clock
gate within 32 um, measured straight (not along the grid) between the cells' origins, so that a
changed cone stays close to the unit whose registers it joins.

The plan has a limit in the south gap, where the ring slave stands between two clusters. Those
offer 38 logic cells and 6 buffers, and a metal-only change of the ring's control logic there is
bounded by them. The mends of release 1.4's ring defects, mapped onto spares together with that
release's change, took 49 logic cells on the four clusters around the ring and every buffer of
the six nearest, and the metal-only attempt missed setup and the slew limit (run record of the
mends of release 1.4).

Every input of a spare's logic cells and the flops' D pins hang on the cluster's ``TIELOx1``, and
every logic output is left open. The flops are scan flops like every other, with SE on ``scan_en``,
stitched into the chains by location, and clocked by the cluster's gate. The gate's clock pin is on
the core clock behind the root gate, its test enable is ``scan_en``, and its enable is the core reset
(the inverted output of the root's reset register). In ``func`` the gate is closed but while the
core is in reset, so the flops load the tie then and hold 0, and their clock costs only the gate's
own pin. A gate whose enable were tied low would leave its flops at their power-up value for good,
which no equivalence proof can decide. In ``shift`` the gate opens and the flops shift with their
chain. A change gives a spare flop its enable by moving the gate's enable to the new condition,
which must open it during reset as every gate of this design does. A flop that must load in every
cycle gets the gate's enable on the cluster's ``TIEHIx1``. A cluster's four flops share one enable,
so a change that needs two enables takes two clusters.

The spares are placed after global placement and before the scan chains are stitched, by a script
that finds the macros, the core clock, the reset register and ``scan_en`` by query. Detailed
placement then moves them onto legal sites. They are kept from repair, resizing and removal by the
don't-touch mark. The flops and the gate take it off while the clock tree is built, because the
tree builder stops at a flop that keeps it, and get it back before timing repair. The gates come
off the core clock while the tree is built: after it, each joins the net of the tree behind the
root gate, past the tree's buffers and ahead of every other gate, that has a register or a gate
nearest to its clock pin. Its clock then arrives as that of any leaf gate of the tree, and it
costs the tree one pin and a short wire. Left on the core clock as sinks of their own, spread over
the core on the grid, the 39 gates drew branches of the ungated tree to places that nothing else
needs (run record of release 1.4). The ECO stage of
release 1.2 does not touch them.

The spares' cost was stated before the base was laid out:

- Clock network power at TT in the workload: 39 closed gates on the core clock, each with a 2.19 fF
  clock pin, about 2 fF of wire and 0.3 uW of internal power, and their share of the tree's buffers,
  together about 0.12 mW. The flops behind the closed gates are not clocked.
- Standard-cell power: the same 0.12 mW, and leakage under 0.001 mW. The reset net that reaches the
  gates does not toggle in the workload.
- Mean ``clk`` arrival at SS: 156 flops behind leaf gates, which the tree builder balances against
  the rest, less than 1 ps on the mean.

The project's figures count the spares among the cells, and give apart the spare count and area,
the cell count and SLVT share without them, the utilization without them, the flops behind clock
gates without them, the spare flops in the chains and the farthest flop from a spare gate
(``make cell-figures``).

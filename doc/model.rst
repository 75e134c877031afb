Reference model and test vectors
================================

The reference model (``model/ilf_model.py``) computes the filtered picture from the reconstructed
picture and its side information, exactly as the section Filter arithmetic of the specification
states: out = ALF(SAO(DBK(rec))) over whole pictures, at 8 and 10 bits, with the virtual boundary four
rows above every CTU-row boundary and the last CTU row filtered down to the picture edge. It knows
nothing of passes, lanes or line buffers, so it is an independent statement of the result that the
hardware must reproduce sample for sample.

The testbench uses no DPI. The generator (``tests/gen_cases.py``) runs the model and writes vector
files into ``tests/cases/NAME/``, which the bench reads with ``$readmemh``. The generated files are
committed together with the generator.

Structure
---------

The model is plain Python 3.11 with numpy and has three filter functions, ``deblock``, ``sao`` and
``alf``, each taking the three planes, the picture parameters and the CTU records and returning new
planes. ``filter_picture`` chains them. Deblocking works line by line on the edge grid, because its
decisions are per line. SAO and ALF work unit by unit on arrays. The model also reads the side-
information words back into parameters, and the generator computes every expected sample from the
parameters read back out of its own packed words, so the packing and the model's reading of the
format cannot drift apart unnoticed.

Running
-------

All commands run from the repository root and need only Python 3.11 and numpy.

================================================ ==================================================
Command                                          Result
================================================ ==================================================
``python3 model/test_model.py``                  model self-tests, exit status 1 on a failure
``python3 tests/gen_cases.py``                   writes every case folder in a few seconds
``python3 tests/gen_cases.py edges corner``      writes the named cases only
``python3 tests/gen_release_cases.py``           writes the cases of the patched testbench
                                                 (dbk_off, tag_start)
``python3 model/ilf_model.py tests/cases/*``     reads each folder's side and sample files,
                                                 recomputes the picture and compares it with the
                                                 expected files; prints PASS or the number of
                                                 differing samples and exits with status 1 on any
                                                 difference or when no folder is given; the CTUs
                                                 that ``lost.hex`` lists are taken as 0
================================================ ==================================================

The generator uses fixed seeds, so a rerun writes identical files. ``ILF_MODEL_DIR`` points the
self-tests at another copy of the model, which is how a deliberately altered copy is shown to fail.

Self-tests
----------

================================ ================================================================
Test                             What it shows
================================ ================================================================
thresholds, index clip           Alpha and Beta at 10 bits, index clipping at 0 and 63 with the
                                 extreme offsets
strong luma line                 the worked line of the specification (strength 4)
chroma one weaker                the same line in chroma (strength 3)
small step untouched             a step of 1 is never filtered, a step of 2 is
flag one skips chroma            flag 1 filters luma only
edge offset, band offset         categories, the picture border, band wrap at 31, clipping
shifted unit                     SAO unit boundaries in luma, chroma and the last CTU
regions                          the 16-region partition at 3840 x 2160, 192 x 72 and 256 x 256
identity and flat                ALF with c8 = 64 passes samples, a normalized set keeps flat areas
rounding                         the ALF rounding constant
virtual boundary                 ALF never reads across the boundary four rows above a CTU row
bottom row                       no boundary at the picture bottom
corner rule                      diagonal taps at the unit corners stay inside the unit
flat picture stays flat          all three filters on a flat picture
================================ ================================================================

Vector files
------------

Every file begins with a ``//`` comment line that marks it as generated. All numbers are hexadecimal,
one a line.

================== ======= ===================================================================
File               Digits  Contents
================== ======= ===================================================================
``size.hex``       8       side words, sample beats, luma, Cb and Cr expected samples, pictures
``side.hex``       16      the side-information stream: each picture header followed by the
                           records of its CTUs in raster order
``rec.hex``        17      sample beats ``{plane[3:0], x[11:0], y[11:0], data[39:0]}``, CTU by CTU,
                           each CTU as luma rows, Cb rows, Cr rows, left to right, four samples a
                           beat with the leftmost in ``data[9:0]``
``expect_y.hex``   3       filtered luma samples of each picture in raster order, pictures one
``expect_cb.hex``          after the other, and the same for Cb and Cr
``expect_cr.hex``
``ctu.hex``        4       one line per CTU in input order: ``{cy[5:0], cx[5:0], alf_any,
                           sao_any, 2'b0}``
``lost.hex``       4       only in cases whose bench damages beats: the CTUs whose every sample
                           the expected files take as 0, ``{picture[3:0], cy[5:0], cx[5:0]}``
================== ======= ===================================================================

The side information follows the interface document. The enable bits of the three planes stand in
plane order, Y in the lowest bit. ``alf_any`` is set when ALF is enabled for some plane in both the
picture header and the CTU record, and ``sao_any`` when some plane's SAO kind is not 0. The record of
a CTU must be sent before its first sample beat, and a picture header before the picture's first
record.

Cases
-----

All cases use random content made of smooth gradients, a low-frequency ripple, steps between 8 x 8
blocks and noise of varying strength, so that every deblocking strength, both SAO kinds and ALF all
act. Parameters are drawn afresh for every CTU, so neighbouring CTUs differ in QP, flags, SAO kind,
class and offsets, ALF enables and, through the region map, in the luma filter set.

=========== =============== ===== ======================================================================
Case        Pictures        CTUs  What it exercises
=========== =============== ===== ======================================================================
workload    2 of 256 x 128  16    full load, 10 bits, every filter on in every CTU, every CTU 64 lines
                                  tall; the sustained-throughput and power run
pace        320 x 64        5     as workload with ALF off in every second CTU (the 4K60 power run)
rows        192 x 200       12    four CTU rows, so the line buffers are reused across three CTU-row
                                  boundaries, and an 8-line bottom CTU row
edges       128 x 192       6     large flat steps exactly at the CTU-row boundaries in luma and chroma
                                  with flag 2 there, QP 66 to 79, ALF on in every CTU
corner      256 x 256       16    every CTU its own ALF region; neighbours alternate QP and SAO kind;
                                  the four CTUs around luma (128, 128) have ALF on except (2, 2);
                                  the luma sets of (1, 1), (2, 1) and (1, 2) and the Cr set have
                                  centre coefficients of 192, -192, 448 and -448, whose fifth
                                  radix-4 digits are +1, -1, +2 and -2
pictures    2 of 192 x 72   12    back-to-back pictures, height not a multiple of 64, different
                                  coefficients, region maps and deblocking offsets
bit8        3               6     8-bit video: a 128 x 72 picture, then single-CTU pictures of
                                  64 x 64 and 64 x 48 with SAO on in every plane, so two passes in a
                                  row have the same CTU position
stale       2               38    played after ``rows`` in the same run: a 1024 x 72 picture, whose rows
                                  reach the second luma and chroma banks, then a 128 x 136 8-bit
                                  picture whose stored rows differ from the first one's, so a row read
                                  before it is written shows (R8)
random      192 x 128       6     extremes: QP 0, 79 and 127, alpha offset 15 and beta offset -16, SAO
                                  offsets of -128 and 127 and the standard's largest, overlapping band
                                  pairs, coefficients of -64, 63, -2048 and 2047, samples at 0 and 1023
dbk_off     16 x 72,        5     deblocking off in the picture header; the patched bench sends the
            24 x 144              samples at about one beat in ten cycles
tag_start   5               11    two 16 x 16 and three 64 x 136 pictures for the patched bench, which
                                  damages beats at the first position of CTUs; the expected files take
                                  every sample of the CTUs that ``lost.hex`` names as 0
=========== =============== ===== ======================================================================

At about 3,100 cycles a CTU with two lanes the 117 CTUs take about 363,000 cycles.

Crepe-ILF interface
===================

``crepe_ilf`` has two input streams, one output stream and a register ring. Reconstructed samples and
side information enter on the west edge from the reconstruction partition, filtered samples leave on
the east edge for the frame-store writer, and the register ring, the clocks, the resets and the scan
pins sit on the south edge. This document gives what can be seen at those pins, in enough detail for a
testbench to check it. How the block computes its output is given in the Crepe-ILF specification.
The block described here is release 1.4, whose RTL is ``rtl/`` with the patches in ``eco/`` applied.

Ports
-----

=================== ==== ======= ========== ===== ===================================================
Port                Dir  Width   Clock      Edge  Meaning
=================== ==== ======= ========== ===== ===================================================
``clk``             in   1                  south core clock, 943 ps in ``func``, 10 ns in ``shift``
``rst_n``           in   1       none       south core reset, active low, synchronized inside
``ring_clk``        in   1                  south ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``      in   1       none       south ring reset, active low, synchronized inside
``rec_valid``       in   1       clk        west  a sample beat is offered
``rec_ready``       out  1       clk        west  the block can take a sample beat
``rec_data``        in   40      clk        west  four samples
``rec_plane``       in   2       clk        west  0 Y, 1 Cb, 2 Cr
``rec_x``           in   12      clk        west  plane column of the leftmost sample
``rec_y``           in   12      clk        west  plane row of the beat
``side_valid``      in   1       clk        west  a side-information word is offered
``side_ready``      out  1       clk        west  the block can take a word
``side_data``       in   64      clk        west  side-information word
``flt_valid``       out  1       clk        east  a filtered beat is offered
``flt_ready``       in   1       clk        east  the writer can take a beat
``flt_data``        out  40      clk        east  four filtered samples
``flt_plane``       out  2       clk        east  0 Y, 1 Cb, 2 Cr
``flt_x``           out  12      clk        east  plane column of the leftmost sample, a multiple of 4
``flt_y``           out  12      clk        east  plane row of the beat
``ring_in_valid``   in   1       ring_clk   south a ring byte is present
``ring_in_data``    in   8       ring_clk   south ring byte from the previous node
``ring_out_valid``  out  1       ring_clk   south a ring byte is present
``ring_out_data``   out  8       ring_clk   south ring byte to the next node
``scan_en``         in   1       both       south 1 in ``shift``, 0 in ``func``
``scan_in``         in   32      see below  south scan chain inputs
``scan_out``        out  32      see below  south scan chain outputs, tied to 0 in the RTL
=================== ==== ======= ========== ===== ===================================================

Chains 0 to 30 of ``scan_in`` and ``scan_out`` belong to ``clk`` and chain 31 to ``ring_clk``.

================ ======= ===================================================================
Parameter        Value   Effect
================ ======= ===================================================================
``LANES``        2       filter lanes, 2 or 4, with no effect on the ports
``RING_ID``      6'h15   node id of the block on the register ring
``SCAN_CHAINS``  32      width of ``scan_in`` and ``scan_out``
================ ======= ===================================================================

In ``func`` the neighbouring blocks take 380 ps of each cycle on the ``rec_`` and ``side_`` ports and
470 ps on the ``flt_`` ports. Inputs arrive that long after the rising edge of ``clk``, and outputs must
be stable that long before the next rising edge. The ring pins take 45% of the ring period outside the
block in each direction.

Transfers
~~~~~~~~~

The three streams use the same valid/ready rule. A beat transfers at a rising edge of ``clk`` at which
valid and ready are both high. Valid never depends on ready in the same cycle. Once valid is high, the
sender holds valid and the data unchanged until the beat transfers. Ready may rise and fall at any time.
The block follows this rule on ``flt_`` and expects it on ``rec_`` and ``side_``. The only exception is
a core reset, which withdraws a beat that ``flt_valid`` was offering.

Every input is captured in a register before any logic, and every output is driven from a register,
with one exception. ``flt_ready`` drives the load selects of the output register and of the spare
entry behind it directly, because the output register must change at the very edge at which the writer
takes its beat. That path has about 440 ps after the input delay and the clock uncertainty. The clocks,
the resets (which enter synchronizers), ``scan_en`` and ``scan_in`` are not part of this rule.

Sample input
------------

A beat carries four horizontally adjacent samples of one plane. Sample i of the beat lies at column
``rec_x`` + i and is carried in bits 10i + 9 to 10i, so the leftmost sample is in bits 9:0. The same
layout holds for ``flt_data``.

======== ===================
Bits     Sample
======== ===================
9:0      ``rec_x``
19:10    ``rec_x`` + 1
29:20    ``rec_x`` + 2
39:30    ``rec_x`` + 3
======== ===================

10-bit video uses all ten bits of a sample. 8-bit video puts each sample in the low 8 bits of its
field with the upper two bits zero. The block does not check these two bits, and the filtered output of
a beat that breaks this rule is not defined. The bit depth is set by the picture header.

Order
~~~~~

A picture of W x H luma samples (W and H multiples of 8) is cut into CTUs of 64 x 64 luma samples.
CTU (cx, cy) covers luma columns 64cx to 64cx + cw - 1 and rows 64cy to 64cy + ch - 1, with
cw = min(64, W - 64cx) and ch = min(64, H - 64cy). In each chroma plane it covers columns 32cx to
32cx + cw/2 - 1 and rows 32cy to 32cy + ch/2 - 1. For example, the bottom CTU row of a 2160-line
picture has 48 luma rows.

CTUs arrive in raster order, which is also the order of their CTU records. Within a CTU come all luma
rows from top to bottom, then all Cb rows, then all Cr rows. Each row is sent from left to right in beats
of four samples, so a CTU row of a plane takes cw/4 beats in luma and cw/8 beats in chroma.
``rec_plane``, ``rec_x`` and ``rec_y`` give the plane and the plane coordinates of the beat's leftmost
sample. The beats of one CTU follow those of the previous CTU, also across pictures, with or without
idle cycles between them.

A CTU's record must be sent before the CTU's first beat. A beat that comes early is not an error. The
block holds it until the record has arrived, and ``rec_ready`` falls once the input buffer is full.

Tag check
~~~~~~~~~

The block starts a CTU when the previous CTU is complete and the CTU's record has arrived in full. From
then on it expects the CTU's beats in the order above, and it compares ``rec_plane``, ``rec_x`` and
``rec_y`` of every beat with the expected values. A beat that differs in any of them is a tag error.
This includes a beat from another CTU, a repeated or skipped beat, a beat outside the picture and a
plane value of 3. On a tag error the block does the following.

- It sets the tag error bit of STATUS, which stays set until it is cleared through CTRL or by a core
  reset.
- It completes the CTU in error by itself. Every sample of the CTU from the expected position of the
  offending beat to the end of the CTU's Cr plane, in input order, is taken as 0. The beats of the CTU taken before the
  error keep their values.
- It discards the offending beat and every later beat until a beat arrives that is the first beat of
  some CTU, that is a luma beat whose ``rec_x`` and ``rec_y`` are both multiples of 64. Such a beat is
  never discarded. It is checked as the first beat of the next CTU once that CTU starts. If it does not
  match, that CTU is also completed with zeros from its first sample, and the beat is checked against
  the CTU after it.

Every CTU that has a record is therefore filtered and output in full. The output of a picture with a
tag error is the reference model's output for the same side information and the input with the zeros
above in place of the lost samples, and every sample of that picture is output exactly once. Once a
beat matches again, the CTUs that follow are not affected.

Note that a damaged beat that looks like the first beat of a CTU is checked against each following CTU
in turn, and each of these CTUs is filled with zeros until one matches it. A core reset ends this.

Side information
----------------

The side-information stream carries records of 64-bit words. The first word of a record holds its type
in bits 63:60.

===== ================ ======= ==============================================================
Type  Record           Words   Sent
===== ================ ======= ==============================================================
4'h1  picture header   38      before the first CTU record of its picture
4'h2  CTU record       8       once for each CTU, in raster order, before the CTU's first beat
===== ================ ======= ==============================================================

A picture has exactly ceil(W/64) x ceil(H/64) CTU records, and the next picture header follows the last
of them. The two streams are otherwise independent. The block may hold off either stream while it
waits on the other, so a sender must not make the beats of a CTU whose record it has sent wait on the
acceptance of later side words.

Bits marked zero in the tables below must be sent as zero and are ignored by the block. The ranges give
what the block accepts. Where the standard allows less, the standard's range is given as well. The
meaning of every field in the filters is given in the Crepe-ILF specification, section Filter
arithmetic.

Picture header
~~~~~~~~~~~~~~

========== ==================================================================================
Word       Contents
========== ==================================================================================
0          picture fields, see below
1          region map: bits 4r + 3 to 4r hold the luma filter set (0 to 15) of region r,
           for r = 0 to 15
2 + 2k     coefficients c0 to c7 of set k: bits 8i + 7 to 8i hold ci, signed, -64 to 63
3 + 2k     bits 15:0 hold c8 of set k, signed, -2,048 to 2,047, bits 63:16 are zero
========== ==================================================================================

The sets are k = 0 to 15 for luma, 16 for Cb and 17 for Cr, so the last word is word 37. An 8-bit
coefficient field must have bit 7 equal to bit 6, because the block uses its bits 6:0. The block uses
bits 11:0 of the c8 field. c8 is the reconstructed centre coefficient, 64 - 2(c0 + ... + c7) plus the
coded correction, not the coded correction itself. The reference encoder keeps c8 within 0 to 127. The regions are numbered as the specification's
section Filter arithmetic gives.

Word 0:

======= ===================== ============================================================
Bits    Field                 Values
======= ===================== ============================================================
11:0    ``width``             luma samples, a multiple of 8, 16 to 3,840
23:12   ``height``            luma rows, a multiple of 8, 16 to 2,160
24      ``bit_depth_10``      1 for 10-bit video, 0 for 8-bit video
25      ``dbk_en``            1 deblocking on, 0 off
30:26   ``alpha_offset``      signed, -16 to 15 (the standard uses -8 to 8)
35:31   ``beta_offset``       signed, -16 to 15 (the standard uses -8 to 8)
36      ``alf_pic_en`` Y      1 ALF allowed in luma
37      ``alf_pic_en`` Cb     1 ALF allowed in Cb
38      ``alf_pic_en`` Cr     1 ALF allowed in Cr
59:39   zero
63:60   type                  4'h1
======= ===================== ============================================================

Only word 0 carries the type. Bits 63:60 of words 1 to 37 are data.

CTU record
~~~~~~~~~~

======= ===================================================================================
Word    Contents
======= ===================================================================================
0       position, QPs and ALF enables, see below
1       SAO parameters of Y
2       SAO parameters of Cb
3       SAO parameters of Cr
4       ``edge_v`` of blocks 0 to 31, block b in bits 2b + 1 to 2b
5       ``edge_v`` of blocks 32 to 63, block b in bits 2(b - 32) + 1 to 2(b - 32)
6       ``edge_h`` of blocks 0 to 31, as word 4
7       ``edge_h`` of blocks 32 to 63, as word 5
======= ===================================================================================

Word 0:

======= ================= ====================================================================
Bits    Field             Values
======= ================= ====================================================================
5:0     ``ctu_x``         cx, 0 to ceil(W/64) - 1
11:6    ``ctu_y``         cy, 0 to ceil(H/64) - 1
18:12   ``qp_y``          0 to 127 (the standard uses 0 to 63 + 8(BD - 8), 0 to 79 at 10 bits)
25:19   ``qp_cb``         0 to 127, the chroma QP after the standard's chroma mapping
32:26   ``qp_cr``         0 to 127, as ``qp_cb``
33      ``alf_en`` Y      1 ALF on in the CTU's luma ALF unit
34      ``alf_en`` Cb     1 ALF on in the CTU's Cb ALF unit
35      ``alf_en`` Cr     1 ALF on in the CTU's Cr ALF unit
59:36   zero
63:60   type              4'h2
======= ================= ====================================================================

Words 1 to 3:

======= ================= ====================================================================
Bits    Field             Values
======= ================= ====================================================================
1:0     ``kind``          0 off, 1 band offset, 2 edge offset, 3 not allowed
3:2     ``eo_class``      0 horizontal, 1 vertical, 2 135 degrees, 3 45 degrees (edge offset)
8:4     ``band_pos``      0 to 31, first band of the first band pair (band offset)
13:9    ``band_pos2``     0 to 31, first band of the second band pair (band offset)
21:14   ``offset0``       signed, -128 to 127
29:22   ``offset1``       signed, -128 to 127
37:30   ``offset2``       signed, -128 to 127
45:38   ``offset3``       signed, -128 to 127
63:46   zero
======= ================= ====================================================================

The standard limits the edge offsets to -1 to 6, 0 to 1, -1 to 0 and -6 to 1 and the band offsets to
-7 to 7. The block applies any value of the fields, unscaled at both bit depths.

Block b = 8by + bx of a CTU is the 8 x 8 luma block at column 64cx + 8bx and row 64cy + 8by.
``edge_v`` is the flag of its left edge and ``edge_h`` the flag of its top edge.

===== ====================================
Flag  Edge segment
===== ====================================
0     not filtered
1     luma filtered, chroma not
2     luma and chroma filtered
3     not allowed
===== ====================================

The flags of blocks outside the picture, and of edges on the picture's left or top border, are ignored.

The SAO and ALF parameters of a record belong to the CTU's own SAO and ALF units, which are shifted
against the CTU. The specification's section Filter arithmetic (Units of the parameters) says which
samples they apply to.

Type errors
~~~~~~~~~~~

Only the type of a record's first word is checked. When the word at the start of a record has a type
other than 1 or 2, the block discards it and sets the side error bit of STATUS. The next word is again
taken as the start of a record, so the block discards words until one has type 1 or 2. The block makes
no other check of the side stream.

A word inside a record carries data in bits 63:60, so after a damaged first word the block can take a
later word of the same record as the start of a new record. The output from a side error on is
therefore not defined until the next core reset. A stray word between two records is discarded without
harm.

Output
------

``flt_data`` holds four samples in the layout of ``rec_data``. ``flt_x`` is a multiple of 4, and all four
samples lie inside the plane, so ``flt_x`` + 3 is less than the plane's width and ``flt_y`` less than its
height. ``flt_plane`` is 0, 1 or 2. For 8-bit video the upper two bits of each sample are zero.

The output is produced pass by pass, one pass for each CTU in the order of the CTU records. In a pass
the block outputs the ALF region of the pass as the Crepe-ILF specification gives it in section
Processing order: the luma region, then the Cb region, then the Cr region, with the rows of each from
top to bottom and each row from left to right. Every beat of a pass leaves before the first beat of the next pass,
and every beat of a picture leaves before the first beat of the next picture. The last pass of a
picture finishes the picture down to its bottom and right edges.

Every sample of every plane of a picture is output exactly once, in one beat. Each sample equals, bit
for bit, the reference model's output for the picture's side information and samples, with the zeros
of a tag error in place where Tag check gives them.

Register ring
-------------

The ring is a chain of nodes, each passing bytes on from ``ring_in_`` to ``ring_out_`` on ``ring_clk``.
A byte is present in a cycle in which its valid is high. A frame is six bytes on consecutive cycles. A
cycle with valid low ends a frame early, and the next byte with valid high starts a new frame. A byte
that follows six consecutive bytes also starts a new frame.

===== ============================================= =============================================
Byte  Request                                       Response
===== ============================================= =============================================
0     header: bit 7 write (1) or read (0),          header: bit 7 error, bit 6 = 1,
      bit 6 = 0, bits 5:0 node id                   bits 5:0 node id of the answering node
1     register address                              address of the request
2     data bits 7:0                                 data bits 7:0
3     data bits 15:8                                data bits 15:8
4     data bits 23:16                               data bits 23:16
5     data bits 31:24                               data bits 31:24
===== ============================================= =============================================

The data bytes of a read request are ignored and are sent as zero. A response carries the register's
value for a read and the written data for a write. An error response carries zero data for a read and
the written data for a write.

Passing frames
~~~~~~~~~~~~~~

A request for another node, and every response whatever its node id, passes the block unchanged. Each
byte, with its valid, leaves on ``ring_out_`` 8 ring cycles after it was sampled on ``ring_in_``, that is
from the eighth rising edge of ``ring_clk`` after the edge that sampled it. Gaps and partial frames pass
the same way. Passing bytes are never delayed, dropped or reordered by the block's own responses.

Accesses to this node
~~~~~~~~~~~~~~~~~~~~~

A request whose node id is ``RING_ID`` is taken off the ring and does not pass on. When all six bytes
have arrived, the block performs the access and sends exactly one response frame, on six consecutive
cycles. The response starts only after seven consecutive ring cycles that brought no passing byte to
``ring_in_``, so that it never overlaps a passing frame and ``ring_out_valid`` is low for at least one
cycle between a passing frame, whole or cut short, and the response. Without passing traffic the
response starts within 16 ring cycles after the last byte of the request, also for the first access
after a reset. With passing traffic it starts within 16 ring cycles after the later of the request's
last byte and the last passing byte before it.

The master must send one request to this node at a time and wait for its response. A request for this
node that arrives while an access is open is discarded without a response, and so is a request cut
short by a gap. A request whose header arrives while the response to the previous one is leaving is
either served or discarded, and it is performed only if it is answered.

The first row of the table below that applies gives the response.

============================================================ ===========================================
Access                                                       Response
============================================================ ===========================================
access to an address that is not in the register map         error, nothing is performed
write to a read-only register                                error, nothing is written
read of ID                                                   normal, also while the core is in reset
access to any other register while the core is in reset      error, nothing is performed
access to any other register                                 normal, the access is performed
============================================================ ===========================================

Registers
~~~~~~~~~

Addresses are byte addresses of 32-bit registers. ID is held by the ring slave. All other registers
are in the core clock domain, so every access to them crosses into the core, and a core reset resets
them. A ring reset leaves every register as it is.

======== ================= ====== ============== ====================================================
Address  Name              Access Reset value    Contents
======== ================= ====== ============== ====================================================
0x00     ID                RO     0x494C_4602    constant, "ILF" and version 2
0x04     CTRL              RW     0x0000_0000    bit 0 hold, bit 1 clear errors
0x08     STATUS            RO     0x0000_0000    bit 0 tag error, bit 1 side error, bit 2 busy,
                                                  bit 3 halted
0x0C     STALL_COUNT       RO     0x0000_0000    output stall cycles
0x10     CTU_COUNT         RO     0x0000_0000    CTUs output
0x14     PICTURE_COUNT     RO     0x0000_0000    pictures output, in bits 15:0
0x18     SCRATCH           RW     0x0000_0000    free for software, no effect on the block
======== ================= ====== ============== ====================================================

Unused bits read as 0 and are ignored on a write.

CTRL:

===== ================ ======== ===========================================================
Bit   Name             Access   Meaning
===== ================ ======== ===========================================================
0     ``hold``         RW       1 stops the block from starting a new CTU
1     ``clear_errors`` W1       writing 1 clears both error bits of STATUS, reads 0
===== ================ ======== ===========================================================

With ``hold`` set, the block completes the CTU it has started and starts no other, so ``rec_ready``
falls once the input buffer is full. Side words are still taken until the buffers behind
``side_ready`` are full. The passes already started run to the end of their output, and STATUS
``halted`` then reads 1. Clearing ``hold`` lets the block go on where it stopped. Every write to CTRL
sets ``hold`` to bit 0 of its data, also a write that clears the errors.

A halted block has not output every sample it has taken. A pass outputs the ALF region of its CTU,
which the Crepe-ILF specification gives in section Processing order, and that region is shifted up and
left against the CTU. The rightmost 8 columns and the lowest 4 rows of a started CTU in each plane
therefore belong to the passes of the CTUs to its right and below, and they stay in the block while it
is halted. The lowest 4 rows of the CTUs in the row above, from the CTU above-right of the last started
one on, stay as well, because the passes below them have not started.
Columns in the last CTU column and rows in the last CTU row of a picture are output in the CTU's own
pass, so nothing of a picture stays once its last CTU has been output.

STATUS:

===== ================ ===================================================================
Bit   Name             Meaning
===== ================ ===================================================================
0     ``tag_error``    a tag error has occurred since the last clear or core reset
1     ``side_error``   a side word with a bad type has occurred since then
2     ``busy``         the core holds part of a picture or an input beat or word
3     ``halted``       ``hold`` is set and every pass that the block has started has left
===== ================ ===================================================================

``busy`` is 1 from the time the first word of a picture header is taken until the last beat of that
picture has transferred on ``flt_``, and while any beat or side word waits in the input buffers. It is 0
from at most 64 cycles of ``clk`` after every picture taken has been output in full and the input
buffers are empty. After a core reset it may read 1 for up to 64 cycles of ``clk``.

``halted`` is 1 while ``hold`` is set and the last beat of every pass that the block has started has
transferred on ``flt_``, which leaves the output FIFO, the spare entry and the output register empty. A
pass starts when its CTU starts the tag check (Tag check under Sample input). Beats and side words that
wait in the input buffers, and CTUs whose records have arrived but that have not started, do not keep
``halted`` at 0. ``halted`` does not follow ``busy``. A block halted in mid-picture reads STATUS
0x0000_000C, and a block halted with nothing taken reads 0x0000_0008.

``halted`` rises at the later of two rising edges of ``clk``: the edge at which the core takes the
write that sets ``hold``, and the edge at which the last beat of the last started pass transfers. A
read that samples at that edge returns 0, and a read that samples at any later edge returns 1. If
nothing is started when ``hold`` is set, a read sent after the response to that write therefore
returns 1. ``halted`` falls at the edge at which the core takes a write that clears ``hold``, so a read
sent after the response to that write returns 0. It reads 0 after a core reset, which clears ``hold``.

STALL_COUNT counts the cycles of ``clk`` in which ``flt_valid`` is high and ``flt_ready`` is low.

CTU_COUNT and PICTURE_COUNT count inside the block, ahead of the port. CTU_COUNT steps at the edge
after the one that writes the last beat of a pass into the output FIFO. PICTURE_COUNT steps at the edge
that writes the last beat of a picture's last pass into the output FIFO, one edge before CTU_COUNT
steps for that pass. At these edges at most 10 beats of the pass, its last beat included, are still in
the block: 8 in the output FIFO, 1 in the spare entry and 1 in the output register. These figures are
for ``LANES`` = 2, the block's value. At ``LANES`` = 4 the FIFO holds 16 beats, and each bound in beats
or cycles in this paragraph grows by 8. Every pass has more than 10 beats, so a count is at most one
ahead of the passes or pictures that have left. With ``flt_ready`` high from the step on, the last beat
transfers at most 10 cycles of ``clk`` after CTU_COUNT steps and at most 11 cycles after PICTURE_COUNT
steps. While the writer stalls, the lead lasts as long as the stall. Whenever ``halted`` reads 1, both
counts equal the passes and pictures that have left on ``flt_``.

We left the counts where they are. Counting at the port would need a marker for the end of a pass and
of a picture through the output FIFO, the spare entry and the output register. Software that needs
the exact count sets ``hold`` and waits for ``halted``.

The counts wrap at 2^32 and 2^16 and are cleared only by a core reset.

A read of a core register returns its value at one rising edge of ``clk`` between the last byte of the
request and the first byte of the response. STALL_COUNT may lag the port by two cycles at that edge.
All 32 bits of a register are read at the same edge, so a read of STATUS at the edge at which
``halted`` changes returns the old value of ``halted`` together with the other bits of that edge.

Resets
------

Each domain has its own reset, ``rst_n`` for the core and ``ring_rst_n`` for the ring slave. A reset may
be asserted at any time and lasts at least 8 cycles of its domain's clock (8 cycles of ``clk`` for
``rst_n``, 8 cycles of ``ring_clk`` for ``ring_rst_n``). A reset of one domain alone leaves the other
domain running, as the specification's section Clocks, resets and modes describes.

A core reset has these effects.

- From the sixth rising edge of ``clk`` after ``rst_n`` falls until it rises, ``rec_ready``,
  ``side_ready`` and ``flt_valid`` are low. A beat offered on ``flt_`` and not yet taken is withdrawn.
- Every beat, word, CTU and picture taken before the reset is dropped, also those taken in the cycles
  before the ports closed. No beat of such a picture leaves after the reset.
- CTRL, STATUS, the counters and SCRATCH return to their reset values.
- ``rec_ready`` and ``side_ready`` rise within 8 cycles of ``clk`` after ``rst_n`` rises. The next side
  word must be the first word of a picture header, and the next beat the first beat of that picture.
- The ring goes on passing frames, and the ring slave answers accesses itself as given under
  Accesses to this node.

A ring reset has these effects.

- From the sixth rising edge of ``ring_clk`` after ``ring_rst_n`` falls until it rises,
  ``ring_out_valid`` is low and bytes on ``ring_in_`` are ignored. Frames that pass the block in that
  time are lost, and an open access gets no response. A byte sampled before the sixth edge passes
  unchanged in its own slot or is lost.
- The core goes on filtering with the configuration it had, and its registers keep their values.

An access that starts in the first cycle after either reset ends is served. For the ring this is a
frame whose first byte is sampled at the first rising edge of ``ring_clk`` at which ``ring_rst_n`` is
high. For the core it is an access to a core register whose first byte arrives after ``rst_n`` has
risen. Such an access waits while the crossing recovers from the reset, within the response time given
under Accesses to this node.

A register access crosses into the core through a handshake that each reset holds until both sides
agree again. A reset of either domain therefore never creates, repeats or loses an access that was
acknowledged, whatever the phase of the two clocks. An access answered without error was performed
once. An access answered with an error, or not answered, was performed at most once, and never after
the reset ended. A core reset that starts while an access to a core register is open (from its header
byte to its response) ends that access with the error code. A core reset that starts at least 4 ring
cycles before the first byte of the response ends the access with the error code. One that starts
later may leave the response normal, and the access was then performed before the reset. Because a
core reset resets every core register, an access that a core reset overtakes leaves no effect behind
it.

The block returns from ``shift`` to ``func`` only through a reset of both domains that ends after
``scan_en`` has fallen. Its outputs are not defined until then.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one register, buffer or memory word, or
says that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Ring write to CTRL while the block starts CTUs
     - ``hold`` is looked at each time a CTU would start, and a CTU that has started completes. Once
       the response to a write that sets ``hold`` has left the block, no further CTU starts until
       ``hold`` is cleared.
   * - Clear of the errors in the cycle of a new error
     - The new error stays set.
   * - Tag or side error while halted
     - A side word with a bad type is discarded and sets the side error as without ``hold``, because
       the side stream is parsed while halted. The tag check runs only in a started CTU, so a damaged
       beat that waits in the input buffer while halted is found once ``hold`` is cleared. Neither
       error changes ``halted``.
   * - Hold cleared and set again before the next pass starts
     - ``halted`` falls at the edge of the clearing write. A CTU whose record has arrived and whose
       previous CTU is complete starts within a few cycles of that edge, once the root clock gate
       has opened again, and long before a second write can arrive, so it completes and ``halted``
       rises again once its pass has left. The start of a CTU and ``halted`` read the same ``hold``
       register, so no CTU can start in a cycle in which ``halted`` reads 1. If no CTU can start, ``halted``
       rises again at the edge of the second write.
   * - Core reset while halted
     - The reset clears ``hold`` and ``halted``, and it drops the samples that the block held for later
       passes with everything else it had taken. The next side word must start a picture header, as
       given under Resets.
   * - Ring reset while halted
     - ``hold`` stays set and the block stays halted. The first access after the reset reads
       ``halted`` as 1.
   * - Ring read of a count while it counts
     - The value at one edge of ``clk``, as given under Registers. The order between the read and the
       count is free.
   * - Ring access to a core register while the core is in reset
     - The ring slave answers with the error code. A write is dropped, and nothing is replayed after
       the reset. If ``rst_n`` is low from at least 4 ring cycles before the request's first byte until
       at least 4 ring cycles after its last byte, the answer is the error. An access that starts
       after the reset ends is served, as given under Resets.
   * - Ring access while the ring is in reset
     - No response. The frame is lost and the master must send it again.
   * - Core reset while an access to a core register is open
     - An access is open from its header byte to its response. A core reset that starts while it is
       open ends it with the error code, even if the core had performed it before the reset, whose
       effect the reset then clears. It is never performed after the reset. A core reset that starts
       at least 4 ring cycles before the first byte of the response ends the access with the error
       code. One that starts later may leave the response normal, and the access was then performed
       before the reset.
   * - Ring reset while an access is in the core
     - No response. The access was performed at most once, before the reset ended, and the master
       sends it again.
   * - Second request for this node before the response to the first
     - The second request is discarded without a response. A request whose header arrives while the
       response to the previous one is leaving is either served or discarded, and it is performed only
       if it is answered.
   * - Response and passing bytes on ``ring_out_``
     - Passing bytes go first. The response waits for seven ring cycles free of passing bytes, so a
       cycle with ``ring_out_valid`` low separates it from the passing frame before it.
   * - Ring access to a core register while ``clk`` is stopped
     - The response waits until ``clk`` runs again, and the bound of 16 ring cycles counts from then.
       A read of ID is answered at once.
   * - Picture header while the previous picture is still being filtered
     - The coefficients fill the bank that the previous picture does not use. The banks swap when the
       previous picture's last pass has left ALF. The first word of a further header is held until
       that swap, and ``side_ready`` falls once the input buffer is full. The header's size and flags
       apply from its own first CTU on.
   * - Two pictures back to back
     - No gap is needed in either input stream, and picture sizes and all parameters may differ.
       Every beat of the first picture leaves before the first beat of the second.
   * - Sample beat before its CTU record
     - The beat is held and is not an error, as given under Sample input.
   * - Line-buffer read of a word with a write to it queued, inside the block
     - The read waits until the write is done and returns the new word. An assertion in the
       line-buffer controller checks that no read returns a word with a write pending to it.
   * - Parameter-line entry of a CTU column, inside the block
     - The record of CTU (cx, cy) replaces the entry of CTU (cx, cy - 1) only after the parameter
       store has read that entry for pass (cx, cy).

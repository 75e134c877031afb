Crepe-ILF integration notes
===========================

``crepe_ilf`` is the in-loop filter of the 4K set-top decoder, delivered to the chip as one flat hard
block in ASAP7. It takes reconstructed samples and side information on its west edge, sends filtered
samples out on its east edge and is configured over the register ring on its south edge. It runs on
``clk`` (943 ps) and on the ring's own ``ring_clk`` (10 ns, asynchronous), holds nine
``fakeram7_256x256`` SRAMs as line buffers, and has one supply pair. There is no level below it, so
its timing is the flat timing. These notes give the views of the released block, which is the
hand-off: ``make BLOCK=1 ECO=1 views`` writes them from its build into ``build/block/views``. The
base, the frozen RTL laid out by the same flow, has views of its own, which ``make ECO=1 views``
writes into ``build/eco/views``; they are kept for reference and are not the hand-off.

============================== ===================================================================
View                           Contents
============================== ===================================================================
``crepe_ilf.gds``              layout of the routed block
``crepe_ilf.lef``              abstract: outline, pins, supply straps and obstructions
``crepe_ilf_slow.lib``         timing model at SS (0.63 V, 100 C)
``crepe_ilf_fast.lib``         timing model at FF (0.77 V, 0 C)
``crepe_ilf.v``                routed netlist
``crepe_ilf.spef``             parasitics of the routed block (the kit has one set of RC rules)
``crepe_ilf.sdc``              the block's own constraints, without the driving cells
``crepe_ilf_scan_chains.txt``  order and polarity of the flops in each scan chain
============================== ===================================================================

The LEF and both Liberty views of each build are also committed in ``views/``, under names of their
own: ``crepe_ilf_eco.lef``, ``crepe_ilf_eco_slow.lib`` and ``crepe_ilf_eco_fast.lib`` for the released
block (the hand-off), and ``crepe_ilf_base.lef``, ``crepe_ilf_base_slow.lib`` and
``crepe_ilf_base_fast.lib`` for the base. Each sign-off configuration holds its own views equal to
those that its build writes. Inside the files the cell is ``crepe_ilf`` in both. ``make lef-tracks`` checks the reserved M7 tracks in the LEF,
``make footprint`` checks that its SIZE and PIN sections equal those of release 1.1
(``views/footprint_1_1.lef``), and ``make port-views`` checks the Liberty views against the routed
block, as described below.

The behaviour at the pins is given in the Crepe-ILF interface and the design in the Crepe-ILF
specification. The released block is the RTL of 224b374 with the patches in ``eco/`` applied:
STATUS bit 3 ``halted`` and version 2 of ID (section Register ring below) and the mends of release
1.4's RTL defects. It is laid out anew by the flow, with spare cells (section Spare cells below),
within the outline and pins of release 1.1 (run record of the mends of release 1.4). Everything
else below is as in release 1.2, except where a figure names release 1.4 or the released block. Release 1.2 implements the RTL of 224b374, the same as in release 1.1, again from
placement on, with a new clock tree (Crepe-ILF specification, section Clock distribution, and Clock
tree record of release 1.2) and a new layout. The ECO of release 1.1 (ECO 1.1 record) is now the
last stage of the flow and runs on the flow's routed database, so its hold buffers beside the scan
and ring inputs stand in release 1.2 as well. The outline, the signal and supply pins and the pin
order are those of release 1.1. The positions given in the sections on the outline, pins, supplies
and reserved tracks come from the release build of 1.0 (Release 1.0 record). The flow is
deterministic at its pinned thread count.

Release 1.2 is not signed off, because three of its goals are open, and release 1.1 stays the
signed-off release. In sign-off's power check of the workload at TT the clock network takes
6.451 mW against at most 5.127 mW and the standard cells take 16.967 mW against at most 15.722 mW,
and the mean arrival of ``clk`` at SS exceeds its bound of 300 ps. These and the other figures of
release 1.2 below come from its release run (6e7a4ec) and from the project's scripts on that build.

Outline and orientation
-----------------------

The outline is frozen at 254.016 x 254.070 um (64,538 um2) with its origin at the lower left corner,
and the core is 250.776 x 250.830 um with a margin of 1.62 um on every side. The pins are placed for
the block to stand unmirrored (R0) on the chip, with its west edge against the reconstruction
partition, its east edge toward the frame-store writer and its south edge toward the register ring
and the test controller.

========= ===================================================================================
Edge      What stands there
========= ===================================================================================
North     the luma SRAMs L0 to L4 (y 168.240 to 252.240 um), no pins
West      ``rec_`` and ``side_`` pins, within the central band (y 85.632 to 168.240 um)
East      ``flt_`` pins, within the same band
South     the chroma SRAMs C0, C1 (west) and C2, C3 (east), with ring, clock, reset and scan pins
          in the gap between C1 and C2 (x 82.120 to 171.828 um)
========= ===================================================================================

Pins
----

Pin positions below are centres in block coordinates, read from the DEF of the 1.0 release build. The
LEF has the same 289 signal pins at the same places. The pin script derives the positions from the outline and the SRAM positions, which are
both frozen, so they do not move between builds.

Every west and east pin is a rectangle 0.4 um deep from the die edge, 0.024 um wide on M4 and
0.032 um wide on M6. Pins alternate between M4 and M6, starting on M4, so every ``valid`` pin and bit
0 of every bus sit on M4, and every ``ready`` pin and odd bit on M6. The pins are spread evenly
between 2 um above the chroma SRAMs and 2 um below the luma SRAMs, and each is then moved to the
nearest track of its layer (M4 at 0.012 + 0.048n um, M6 at 0.016 + 0.064n um), so the gaps vary a
little around the nominal pitch.

West edge (x = 0.200 um), 134 pins from south to north at a nominal pitch of 0.591 um
(0.540 to 0.644 um in fact):

=================== ========= ======================= ===================
Pins                Bits      y of first to last (um) Layer
=================== ========= ======================= ===================
``rec_valid``                 87.612                  M4
``rec_ready``                 88.208                  M6
``rec_plane``       0, 1      88.812 to 89.424        M4, M6
``rec_x``           0 to 11   90.012 to 96.528        even M4, odd M6
``rec_y``           0 to 11   97.068 to 103.568       even M4, odd M6
``rec_data``        0 to 39   104.172 to 127.248      even M4, odd M6
``side_valid``                127.836                 M4
``side_ready``                128.400                 M6
``side_data``       0 to 63   128.988 to 166.224      even M4, odd M6
=================== ========= ======================= ===================

East edge (x = 253.816 um), 68 pins from south to north at a nominal pitch of 1.173 um
(1.132 to 1.220 um in fact):

=================== ========= ======================= ===================
Pins                Bits      y of first to last (um) Layer
=================== ========= ======================= ===================
``flt_valid``                 87.612                  M4
``flt_ready``                 88.784                  M6
``flt_plane``       0, 1      89.964 to 91.152        M4, M6
``flt_x``           0 to 11   92.316 to 105.232       even M4, odd M6
``flt_y``           0 to 11   106.428 to 119.312      even M4, odd M6
``flt_data``        0 to 39   120.492 to 166.224      even M4, odd M6
=================== ========= ======================= ===================

South edge (y = 0.200 um), 87 pins on M5 from west to east. Each is 0.024 um wide and 0.4 um deep
from the die edge, on an M5 track (0.012 + 0.048n um). The clock and reset pins stand about 2 um
apart at the middle of the gap, with the ring pins to their west and the scan pins to their east,
both at a pitch of 0.384 um.

=================== ========= ======================= ==========
Pins                Bits      x of first to last (um) Pitch (um)
=================== ========= ======================= ==========
``ring_in_valid``             115.452                 0.384
``ring_in_data``    0 to 7    115.836 to 118.524      0.384
``ring_out_valid``            118.908                 0.384
``ring_out_data``   0 to 7    119.292 to 121.980      0.384
``ring_clk``                  123.996
``ring_rst_n``                125.964
``clk``                       127.980
``rst_n``                     129.996
``scan_en``                   131.964                 0.384
``scan_in``         0 to 31   132.348 to 144.252      0.384
``scan_out``        0 to 31   144.636 to 156.540      0.384
=================== ========= ======================= ==========

If the chip uses the kit's track offsets, its tracks line up with the block's pins and reserved
tracks when the block's origin lies on a multiple of 0.192 um from the chip's track origin, the least
common multiple of the 0.048 um pitch of M4 and M5 and the 0.064 um pitch of M6 and M7.

Supply pins and the chip grid
-----------------------------

``VDD`` and ``VSS`` are the only supply pins, each twelve vertical straps on M9, 1.6 um wide and
running from y = 1.611 um to 252.459 um. They end 1.611 um inside the north and south edges.

===== ========================== ========== ==========
Net   Strap centres x (um)       Pitch (um) Straps
===== ========================== ========== ==========
VSS   3.620 + 21.6k, to 241.220  21.6       12
VDD   6.820 + 21.6k, to 244.420  21.6       12
===== ========================== ========== ==========

Below them the block has M8 straps of the same width and pitch (VSS at y = 3.620 + 21.6k um, VDD at
6.820 + 21.6k um), M6 and M5 straps and the M1 and M2 rails. The SRAMs' M4 supply pins are reached
through the M5 straps. No supply pin is on any other layer, and M7 carries no supply strap.

The chip's grid must land on every M9 strap of both nets. The block's IR drop was computed with all
twelve straps of each net as ideal sources, so a strap left unconnected makes the figure under Static
IR drop optimistic. The block's own drop adds to the drop of the chip grid up to its M9 pins.

Reserved M7 tracks
------------------

One M7 track in three is left to the chip's DRAM buses, which cross the block from north to south
(M7 is vertical). The reserved tracks are those whose index, counted from the die's west edge, is a
multiple of three.

================================ ======================================
Item                             Value
================================ ======================================
M7 track grid                    x = 0.016 + 0.064n um, 3,969 tracks
Reserved tracks                  x = 0.016 + 0.192k um, k = 0 to 1,322
First and last reserved track    0.016 um and 253.840 um
Pitch of the reserved tracks     0.192 um (3 x the M7 pitch)
Count                            1,323
================================ ======================================

In the layout each reserved track carries an obstruction one wire wide (0.032 um) over the full
height of the die, and the router keeps its usual spacing from it. In the DEF of the 1.0 release build
no signal wire and no V6 or V7 via lies on a reserved track, and all 1,130 M7 landings of the supply
grid stand on the block's own tracks.

The hand-off LEF leaves the reserved tracks free of obstructions over the full height of the block.
On M7 it obstructs only the block's own M7 metal, which lies on the two tracks between each pair of
reserved ones, so the M7 obstruction rectangles stand between the reserved tracks and never on them.
``make lef-tracks`` reads the LEF, takes the M7 track grid from the routed DEF, and checks that a
corridor of 0.048 um (half a wire width plus the spacing) on each side of every reserved track is
free of M7 obstructions and pins from the south edge to the north edge. It prints how many of the
1,323 tracks are free and fails if any is blocked. On the LEF of release 1.2 it found all 1,323
free, with 13,333 M7 obstruction rectangles. On the abstract that the writer gives with every
occupied layer bloated it found none free in release 1.0. In the LEF the reserved tracks are the
gaps between the M7 ``RECT`` lines of the ``OBS`` section, at the x positions above. A LEF that
fails the check must not be used.

The M7 cover is exact, so the LEF also leaves short gaps on the block's own tracks where it has no
metal. The chip's router must keep its M7 to the reserved tracks over the block.

Halos and routing over the block
--------------------------------

The SRAMs have a halo of 2 um for placement and for the grid inside the block. The halos are not in
the LEF, and the chip needs none. The flow sets no keep-out outside the die, and the block's own cell
rows start 1.62 um inside its edge.

The LEF obstructs M1 to M6, M8 and M9 over the whole outline, and on M7 the block's own metal. M8
and M9 over the block carry its mesh, and the chip routes over the block only on the reserved M7
tracks, also where the LEF leaves other M7 space open. Signals reach the block only at its pins on
the west, east and south edges.

Clocks and timing
-----------------

``clk`` and ``ring_clk`` each enter on their south pin and are buffered inside the block. The tree
of ``clk`` has 3,829 cells, and eight to eleven of them stand between the pin and a register, nine
for 29,005 of the 33,615 registers (``make clock-breakdown``). The chip's tree must balance the
block's insertion against its own registers at both corners. Mean insertion to the registers:

============= ========== ========== ========== ==========
Clock         Registers  SS (ps)    TT (ps)    FF (ps)
============= ========== ========== ========== ==========
``clk``       33,615     397.1      295.6      237.5
``ring_clk``  149        158.8      113.2      87.3
============= ========== ========== ========== ==========

These are the sign-off command's own arrivals at the register clock pins, with its extraction
(sign-off ``clocks``). With the same parasitics the arrivals of ``clk`` at SS run from 378.2 to
455.1 ps (``make clock-breakdown``). The flow's extraction gives ``clk`` 376.2 to 448.3 ps (mean
395.0, skew 72.0) at SS and 218.9 to 261.9 ps (mean 233.7, skew 43.1) at FF (``make cell-figures``).
The least and greatest arrivals of ``clk`` at FF and those of ``ring_clk`` were not measured with
sign-off's extraction. The SRAMs' clock pins are left out of these figures, and all of them assume
that each clock pin is driven by a ``BUFx2_ASAP7_75t_R``, as the constraints assume at every input. The
worst slew at a register clock pin is 57.0 ps at TT, against the 60 ps that sign-off allows.

Port budgets count from the mean clock arrival at the block's registers, not from the clock pin, as
the sign-off command times them. The constraints give every port delay against the register whose
arrival is nearest the mean at each corner, and the specification (section Timing budget) keeps the
registers on port paths within 30 ps of that mean. In release 1.2 the registers within six cells of
a data port (203 of the 225 timed) are within 14.8 ps of the mean at SS and 6.8 ps at FF
(``make cell-figures``). The neighbours' shares of the cycle, given in the interface (section Ports),
therefore hold on the chip when the block's mean arrival meets the arrival at the neighbouring
registers. Sign-off's clocks check counts the registers at the SRAM pins as port registers too, and
finds all of them within 44.9 ps of the mean at SS, 29.7 ps at TT and 21.3 ps at FF, against
47.15 ps allowed (the worst is ``u_lbc.g_bank[0].write_data_q[198]``).

The chip's tree must bring ``clk`` to the block's pin early by the mean insertion, 397.1 ps at SS
and 237.5 ps at FF. The same holds for ``ring_clk``, whose budgets are far looser. The outputs were
timed into 3 fF on ``rec_`` and ``side_`` and 10 fF on every other port, and a longer wire on the
chip adds to them.

The block meets setup with +70.566 ps at SS in ``func`` and hold with +6.737 ps at FF in ``func``
and ``shift`` (sign-off ``slack``, 36 of 36 items passed).

Liberty views against the routed block
--------------------------------------

The Liberty views carry the insertion in their arcs. They are timing models of the routed block
with propagated clocks and no source latency, so the chip must not add the block's latency again.
The SDC in the views is the block's own. Its port delays name registers inside the block as their
reference, so it serves flat timing of the block with the netlist and the SPEF, not the chip's
constraints.

``make port-views`` reads the setup and hold arcs at the inputs and the clock-to-output arcs at the
outputs of both views, and times the same figures on the routed block with its parasitics, one
corner a session, with every port delay at 0. It fails when an arc and the block differ by more
than 2 ps or 1%, and when an input's hold arc leaves less than 5 ps under its limit. The table
gives the worst arc of each interface in the views of release 1.2, beside the limit that the port
budget leaves the block, counted from the mean arrival M (386.1 ps on ``clk`` and 135.1 ps on
``ring_clk`` at SS, 229.6 and 77.6 ps at FF, with the ports undriven).

=============================  ========================  ==============  ==============  ================
Interface                      Figure                    SS (ps)         FF (ps)         Limit at SS (ps)
=============================  ========================  ==============  ==============  ================
Samples and side information   input setup               -162.5          -128.1          at most 146.9
in (132 inputs, ``clk``)       input hold                300.9           203.2           at most 378.1
``rec_ready``, ``side_ready``  clock to output           508.8 to 605.1  294.7 to 340.7  394.1 to 919.1
Filtered output (67 outputs)   clock to output           479.5 to 636.8  272.7 to 354.3  394.1 to 829.1
``flt_ready``                  input setup               -112.2          -90.2           at most 56.9
                               input hold                312.3           196.2           at most 378.1
Register ring (``ring_clk``)   input setup               -6.9            -15.1           at most 5,334.9
                               input hold                90.8            59.4            at most 127.1
                               clock to output           269.1 to 333.0  142.1 to 170.1  143.1 to 5,605.1
Scan chains (``shift``)        input hold, ``clk``       355.3           209.7           at most 378.1
                               input hold, ``ring_clk``  78.8            53.1            at most 127.1
                               clock to output, ``clk``  510.8 to 834.9  294.5 to 459.7  394.1 to 7,356.1
=============================  ========================  ==============  ==============  ================

The limits at FF follow from the mean arrivals at FF in the same way, so the inputs' hold limit there
is 221.6 ps on ``clk`` and 69.6 ps on ``ring_clk``. Of the 1,144 arcs compared pin by pin
at each corner, the largest difference between a view and the routed block is 0.99 ps at SS and
0.40 ps at FF, both on early clock-to-output arcs of scan outputs. Three points need care at the
chip:

- The writer derates the setup and hold checks but writes the clock-to-output arcs underated. The
  chip's own 5% derates (0.95 early, 1.05 late) must be applied to them, as the table does. Read
  raw, they are optimistic.
- The views leave out the ports' driving cells, and every input meets a zero hold budget with the
  port undriven. The least room under the limit is 10.2 ps on the ring inputs, 12.0 ps on the
  ``clk`` scan inputs and 16.5 ps on the ``ring_clk`` scan input at FF, and 36.3, 22.9 and 48.3 ps
  at SS. The chip needs no driver on these inputs. ``scan_en`` also meets a zero hold budget, and
  the resets have no hold check. The ECO stage puts the delay that some of these inputs need inside
  the block, in ``BUFx2_ASAP7_75t_R`` cells between those ports and their port buffers.
- The model times ``scan_en`` into the ring domain as a clocked setup check of 617.3 ps at SS, which
  is tighter than the block's own bound on that path (9.43 ns from the pin, ignoring clock
  latency). It is pessimistic, not wrong.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring slave, both active low. Each passes a two-flop
synchronizer of its domain and is then used synchronously, so the chip may assert either at any time
but must keep the domain's clock running while it is low. The least pulse is 8 cycles of the domain's
clock. The constraints bound the path from each reset pin to its synchronizer to one core period and
check no hold on it.

A reset of one domain alone leaves the other running, as the specification describes in its section
Clocks, resets and modes.

- During a core reset, ``rec_ready``, ``side_ready`` and ``flt_valid`` are low from the sixth rising
  edge of ``clk``. The ring goes on passing frames, and the ring slave answers accesses to core
  registers with the error code and reads of ID normally.
- During a ring reset, ``ring_out_valid`` is low from the sixth rising edge of ``ring_clk`` and
  frames that pass the block are lost. The core keeps filtering with the configuration it had.

The first access after release is served. For the ring it is a frame whose first byte is sampled at
the first rising edge of ``ring_clk`` at which ``ring_rst_n`` is high. For the core it is an access
to a core register whose first byte arrives after ``rst_n`` has risen. ``rec_ready`` and
``side_ready`` rise within 8 cycles of ``clk`` after ``rst_n`` rises, and the next side word must
then start a picture header. The interface gives the rest in its section Resets. On the routed
netlist of release 1.2, ``make reset-unknown`` found each of the 4 control outputs known from the
sixth edge of its clock after assertion.

Scan
----

The block has full scan with mux-D flops, 32 chains in all. ``scan_in[i]`` and ``scan_out[i]`` are
chain i.

========= ============ ================================================ ==================
Chains    Clock        Flops                                            End of chain
========= ============ ================================================ ==================
0 to 30   ``clk``      1,089 in the even chains 0 to 30                 inverter
0 to 30   ``clk``      1,090 in the odd chains 1 to 29                  buffer
31        ``ring_clk`` 149                                              inverter
========= ============ ================================================ ==================

The chains are stitched by location after global placement. Once the clock tree is built, each
core chain's first and last flop are taken again from the flops nearest its ends whose clock
arrives within 15 ps of the mean arrival at the tree stage, because the chain's ends time the
scan ports against that mean like every other port register.

The kit's scan flop (SDFH) has only a QN output, so the data is inverted at every stage of a chain.
A chain of odd length ends in an inverter and one of even length in a buffer, so every chain passes
data from ``scan_in`` to ``scan_out`` unchanged, delayed by its length. The chain file
(``scan_chains.txt`` beside the routed layout) lists each chain's flops in order with the polarity
that each holds. Chains never cross between the two clocks.

``scan_en`` is 1 while shifting and 0 in functional mode. It drives every scan mux and the test
enable of every clock gate through a buffer tree, so all gated clocks run while it is 1. Both clocks
shift at 10 ns. ``scan_en`` changes at most 283 ps after a rising edge of ``clk``, and no capture
edge of ``clk`` may follow within ten core periods (9.43 ns) of the change. A 10 ns shift clock meets
this when ``scan_en`` changes just after an edge. The layout constraints rest on this rule (a
multicycle of 10 for setup and 9 for hold on paths from ``scan_en``), and the scan shift simulation
asserts it at each change. The specification gives the rule in its section Clocks, resets and
modes.

Loading the longest chain takes 1,085 shift cycles, 10.85 us at 10 ns. On the routed netlist of
release 1.2, with the hold buffers of its ECO stage, ``make scan-shift`` shifted all 32 chains with
the resets held inactive, and each returned its data after exactly its own length. Its one rise and
one fall of ``scan_en`` kept the rule above.

Register ring
-------------

The block is one node on the register ring, with node id ``RING_ID`` (see the parameter table in the
interface's section Ports). Bytes enter on ``ring_in_`` from the previous node and leave on
``ring_out_`` for the next. The frames, the latency of passing bytes and the block's responses are
given in the interface, sections Register ring, Passing frames and Accesses to this node, and the
register map in section Registers. Orders between ring accesses, resets and the core are in section
Where requests meet.

Release 1.4 adds STATUS bit 3, ``halted``: with CTRL ``hold`` set, it reads 1 once every pass that
the block has started has left on ``flt_``, so software can stop the block cleanly, for example
before it gates the chip's clock to the block or reprograms the writer. ID reads 0x494C_4602
(version 2), so software can tell that the bit is there. CTU_COUNT and PICTURE_COUNT count when a
pass's last beat enters the output buffer, and may lead the port by one while the writer stalls;
they equal what has left whenever ``halted`` reads 1 (interface, section Registers).

Spare cells
-----------

The block carries 39 clusters of spare cells for the chip's own metal-only changes, 30 cells each: 4
scan flops behind a spare clock gate on a leaf net of the core clock's tree (enable on the core
reset, test enable on ``scan_en``), NAND, NOR, inverters, AOI and OAI gates, XOR and XNOR, two
``BUFx2`` and a ``BUFx4f`` for new wires across clusters, a delay cell and a tie cell of each kind (Spare cells in the specification). They stand on a grid 35.8 um apart, moved off the
macros, so that every flop has a spare gate within 32 um. Their instance names are ``spare_NN_KIND_I``
(for example ``spare_12_nand2x1_0``, ``spare_12_gate``, ``spare_12_flop_3``), and their places are in
the DEF of the routed block, which uses none of them; ``make spare-picture`` draws them. The two
clusters beside the ring slave in the south gap offer 38 logic cells and 6 buffers, which bounds a
metal-only change of the ring there (Spare cells in the specification). A spare's inputs hang on
its cluster's ``TIELOx1`` and its outputs are open; a change moves inputs off the tie and leaves
the tie cell in place.

Static IR drop
--------------

The sign-off ir check of the release run of 1.2 fed each net at its twelve M9 straps as ideal
sources and drew the power of the sign-off power check, 70.3 mW at 0.70 V. The worst drop on both
rails lies at a clock buffer near the east edge (245.9, 146.1 um).

===== ================== ============== ======================== =================================
Net   Worst drop (mV)    Of the supply  Left to the chip grid    Limit for the hierarchy
===== ================== ============== ======================== =================================
VDD   5.71               0.82%          15.3 mV (2.18%)          3% (21.0 mV)
VSS   5.77               0.82%          15.2 mV (2.18%)          3% (21.0 mV)
===== ================== ============== ======================== =================================

The specification's limit of 3% per rail holds for the block and the chip grid together, so the
chip grid may drop at most 15.3 mV on VDD and 15.2 mV on VSS between
its supply and the block's straps. The check is static, and dynamic drop and current density were
not judged. The power it drew includes 3.0 mW for each SRAM that the sign-off configuration adds to
the SRAM's Liberty power, so the drop is an estimate.

Power
-----

The project's power figures give standard-cell power and SRAM power apart, at the typical corner
(TT) with the parasitics extracted from the routed layout. Each comes from a gate-level run of a bench case on
the routed netlist. The ratios count standard cells only. The figures below are those of the
release run of 1.2 (``make power-figures``).

====================================================== ========== ========== ============== ===========
Figure                                                 Cells (mW) SRAMs (mW) Over full load Limit
====================================================== ========== ========== ============== ===========
Full load (``workload``)                               17.147     26.306
Idle (``idle``)                                        0.738      1.213      4.3%           at most 15%
4K60 stream with ALF off in half the CTUs (``pace``)   7.197      12.363     42.0%          at most 45%
====================================================== ========== ========== ============== ===========

Sign-off's own power check of the workload gives 70.289 mW in all, 53.323 mW of it in the SRAMs
(their Liberty power and 3.0 mW each), 6.451 mW in the clock network and 16.967 mW in the standard
cells. These are the figures that the release's open goals are judged on.

The SRAM figures rest on the typical-only SRAM model and are estimates.

What was not checked
--------------------

- DRC was run on part of the die only. In the release run of 1.2 the sign-off drc check drew 136 of
  the die's 676 windows and found no marker beyond the 13 rules that stock blocks break, which it
  does not judge. The other 540 windows were not checked.
- The GDS holds no layout for the nine SRAMs, because the kit's ``fakeram7_256x256`` has none. DRC
  and LVS took them as their LEF pins.
- The kit has no LVS deck, and the flow's own LVS target fails as installed because the kit's
  platform names no CDL file. In the release run of 1.2 the sign-off lvs check traced the GDS's metal
  and vias to the cells' pins and passed 7 of 7, with no device extracted.
- ``fakeram7_256x256`` has one typical Liberty view. The constraints and sign-off derate its delays by
  10% either way at SS and FF, so every path through an SRAM is an estimate. SRAM power, total power
  and the IR drop are estimates for the same reason.
- The kit has one set of RC rules, which serves both corners. It has no antenna rules, so no antenna
  check ran.
- Only the shift of the scan chains was simulated. No test pattern was generated, and equivalence is
  checked with ``scan_en`` at 0.
- The Liberty views were compared with the routed block at one point of their tables (no slew at the
  port and the clock pin, the constraints' load), not over the whole table.

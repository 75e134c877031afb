Release 1.4: spare cells and a metal-only ECO
=============================================

Release 1.4 lays the frozen RTL (224b374) out again with spare cells, and then makes the change of
function (STATUS ``halted``, ID version 2) as an ECO that changes only metal and vias on the routed
base. The base is ``make eco`` (the flow and the ECO stage of release 1.2), the ECO is
``make metal-eco``, and each has its sign-off configuration: ``signoff/crepe_ilf.toml`` for the base
and ``signoff/crepe_ilf_eco.toml`` for the ECO'd block.

Spare plan
----------

39 clusters of 30 cells stand on a grid of 7 x 7 points, 35.8 um apart, moved off the macros
(Spare cells in the specification). ``make cell-figures`` on the base built at cb19a89 (the flow of
the release commit, which adds only records and a figure script to it):

====================================================  ==================================
Figure                                                Base of release 1.4
====================================================  ==================================
Spare cells                                           1,170 in 39 clusters, 167.7 um2
Share of the logic cells' area                        0.82% (at most 2%)
Farthest flop from a spare gate                       27.9 um (at most 32 um)
Spare flops in the scan chains                        156, 32 chains, longest 1,090 flops
Cells with spares, without                            110,921 and 109,751
SLVT share with spares, without                       4.6% and 4.6%
Utilization outside the macros with spares, without   54.5% and 54.1%
Flops behind clock gates with spares, without         99.0% (33,566 of 33,920), 99.0%
====================================================  ==================================

A cluster holds 4 ``SDFHx1``, an ``ICGx5``, 3 each of ``NAND2x1``, ``NOR2x1`` and ``INVx1``, one each
of ``NAND3x1``, ``NOR3x1``, ``AOI22x1``, ``XNOR2x1``, ``BUFx4f``, ``HB1xp67``, ``TIEHIx1`` and
``TIELOx1``, and 2 each of ``AOI21x1``, ``OAI21x1``, ``XOR2x1`` and ``BUFx2``. The ECO'd block
counts 1,166 spares: the 4 flops that became registers of the change carry their new names.

The picture (``make ECO=metal spare-picture``, ``runs/release_1_4_spares.png``) shows the clusters
in red and the 69 spares that the change uses, with its new nets, in yellow.

.. image:: release_1_4_spares.png
   :width: 400

The base against release 1.2
----------------------------

The spares are placed after global placement, so the placement, the tree and the routes that
follow differ from release 1.2's. A first base with tie-low spare gates read a mean ``clk`` arrival
of 398.7 ps at SS, and the second, with the gates on the reset and 28 cells a cluster, 403.8 ps,
over the 403.5 ps that the chip budgets and 6.7 ps over release 1.2. The flow now swaps the two
buffers that stand ahead of every sink of ``clk`` to SLVT after the tree is built, which gave
391.5 ps with the port registers 23.8 ps from the mean (``make cell-figures``, commit 9b7c77b).

That base (9b7c77b) took 7.018 mW in its clock network against release 1.2's 6.451 mW. A count of
its tree by gating level showed the cause of most of it: the 39 spare gates, sinks of the core
clock spread over the core on the grid, drew 128 buffers of the ungated tree to places that
nothing else needs, 0.58 mW of the rise. From cb19a89 on, ``flow/pre_cts.tcl`` takes the spare
gates off the core clock while the tree is built, and ``flow/post_cts.tcl`` hangs each on the
nearest net of the tree behind the root gate that already clocks a gate or a register (10.0 um
from a sink on average). The tree then had 1,675 buffers, and sign-off read 6.785 mW (--record
run of the base built at cb19a89).

That is still 0.334 mW over release 1.2, against 0.22 mW that the bound allows. ``make
clock-depth`` on the clock tree stage of the base built at cb19a89 and of release 1.2 rebuilt
from 6e7a4ec (which reproduced its tree: 270 buffers behind the root gate, 29,005 registers nine
cells from the port) shows where it lies: with the same 33,615 sinks and 1,654 gates that drive
their banks alone against 1,655, the tree that the builder made behind the root gate is one level
deeper.

==============================================  ====================  ====================
Tree at the clock tree stage                    Release 1.2           Base 1.4 (cb19a89)
==============================================  ====================  ====================
Buffers, whole tree                             1,764                 1,675
Path depth (the tree builder's report)          8 to 11               9 to 12
Buffers behind the root gate                    270                   378
... of them ``BUFx4`` / ``BUFx8`` / ``BUFx12``  129 / 92 / 49         185 / 144 / 49
Gates on the core clock, buffers before them    2 to 5                3 to 8
Ungated registers, buffers before them          6 (382), 7 (15)       7 (350), 8 (47)
Registers 9 / 10 / 11 / 12 cells from the port  29,005 / 3,801 /      3,480 / 28,485 /
                                                769 / 0               1,153 / 613
Latency at the tree stage                       388.0 to 421.5 ps     382.7 to 421.6 ps
==============================================  ====================  ====================

The buffers behind the root gate sit on the core clock, which toggles in nearly every cycle, so
108 more of them cost more than the 89 fewer buffers below the gates save. The feed to the free
clock is padded to match. The latency is the same, so the extra level is not forced by a longer
branch, and the builder's reason for it was not found: the sink set is the same and the
placements differ only where detailed placement made room for the clusters. Sign-off's power
check on the base built at cb19a89 read 6.785 mW of clock network and 17.338 mW of standard
cells, against bounds of 6.671 and 17.187 mW; both rows stand in ``signoff/pending``.

One probe of the tree builder was made on the same placement (a scratch clock tree stage at four
threads, which gave the base's tree exactly without the bound): a bound of 35 ps on all skew,
release 1.2's spread, in place of none. The builder then made 3,093 buffers with a latency of
457.3 to 492.9 ps, and 356 behind the root gate, so the bound was not kept. No setting of the tree
was changed for release 1.4.

The change
----------

The patched RTL (``eco/``) adds four registers (``ctu_start_q`` and ``open_passes[2:0]``), one clock
gate and the ``halted`` term, and changes the next state of three registers of the ring slave
(``u_ring.core_read_data[3]``, the STATUS bit of the read multiplexer, and ``u_ring.frame_data[0]``
and ``[1]``, the ID constant). The cone finder (``scripts/eco/cone.py``) simulated both netlists
with the same random values on every register and port, proved each candidate net of the base
equal to the patched net by an SMT solver (44 proofs), and found 24 new nets fed by 33 nets of the
base. Two registers, ``u_ring.send_index[1]`` and ``[2]``, read differently in the two netlists
only on codes that the ring's state machine never takes; they were left to sign-off's ``equiv``,
which proved the ECO'd block equal to the patched netlist. Synthesis mapped the new logic onto the
spare kinds (39 cells). The cone is the same on the base built at cb19a89 (24 new nets, 33 inputs
from the base, 8 outputs, 44 proofs).

The ECO stage places the change by timing. It splits the cone into groups, one for each new flop
group and one for the changed registers of the base, and puts each group's point at the cluster
that gives the least latest arrival: each input's arrival at SS on the base, plus 60 ps for each
new cell between it and the group's end, plus 0.8 ps for each um from the input's driver, plus the
distance to the registers that it changes. The flop groups with the most registers choose first.
The logic cells then go on spares in topological order, each where its distance to the group's
point and to the drivers already placed (new flops among them) is least. A new or changed net
whose pins stand more than 40 um from their driver gets a spare buffer beside the driver for those
pins, and a net whose slew, estimated from its wire, exceeds 220 ps gets a buffer beside its driver
or a repeater halfway, for up to three rounds. Hold of the new paths is then checked at FF before
routing. ``make metal-eco`` on the base built at cb19a89 (``build/metal/reports``):

=====================================  =============================================================
Part                                   Spares (clusters)
=====================================  =============================================================
``ctu_start_q``                        ``spare_14_flop_0``, gate ``spare_14_gate`` held open by
                                       ``spare_14_tiehix1_0``
``open_passes[2:0]`` and their gate    ``spare_15_flop_0`` to ``_2``, ``spare_15_gate``
Count, enable and ``halted`` logic     39 logic cells in clusters 01, 02, 03, 08, 14, 15, 16 and 22
                                       (14 of them in cluster 15)
Long nets                              17 spare buffers (``BUFx2`` and ``BUFx4f``) beside the
                                       drivers; one net of 49.9 um had no buffer near enough
Slow nets                              6 buffers and repeaters; two nets of 229 and 220 ps
                                       estimated had none near enough and were left
=====================================  =============================================================

The groups' points are (198.9, 91.7) um for the cones of the new registers (19 cells), (129.1, 19.0)
um for the cone of the STATUS bit, ``u_ring.core_read_data[3]`` (15 cells), and (92.7, 19.6) um for
the two ID bits, ``u_ring.frame_data[0]`` and ``[1]`` (5 cells); the change uses 69 spares in all. The
new paths met setup by 101.3 ps or more and hold by 72.5 ps or more, estimated before routing, so
no hold cell was needed. The stage touched 114 nets: the new ones and those of the base whose pins
changed, among them the tie nets of the clusters that gave up inputs. It routed them with every
other wire held, 4,173 um of new wire on M2 (422 um), M3 (433), M4 (1,335), M5 (937) and M6
(1,044), and left 244,794 cells with none added, removed, moved or resized. The project's own
timing of the ECO'd block (``make ECO=metal final-timing``) read +43.9 ps of setup at SS, on a port
path of the base, and +8.1 ps of hold at FF, with no slew over the limit.

Sign-off of the base and of the ECO'd block
-------------------------------------------

Release run of 7c0c339: ``make signoff`` in a clean clone with an empty build folder, the sign-off
command with ``--release``, the base first and then the ECO'd block. The base::

   PASS  frozen       7 of 7 items passed, 444 s
   PASS  lvs          7 of 7 items passed, 709 s
   PASS  electrical   13 of 13 items passed, 836 s
   PASS  slack        36 of 36 items passed, 851 s
   PASS  ir           2 of 2 items passed, 2709 s
   PASS  gatesim      24 of 24 items passed, 3140 s
   PASS  drc          3 of 3 items passed, 3660 s
   PASS  mutants      2 of 2 items passed, 3770 s
   FAIL  goals        6 of 8 items passed, 0 s
           fail clock_power_bound_mw: 6.7848 (at most 6.671)
           fail std_cell_power_bound_mw: 17.338 (at most 17.187)
   SIGNOFF FAIL crepe_ilf (not signed off): 31 passed; failed: goals; not applicable: antenna, levels

The ECO'd block::

   PASS  frozen       5 of 5 items passed, 334 s
   PASS  equiv        6 of 6 items passed, 420 s
   PASS  electrical   13 of 13 items passed, 682 s
   PASS  slack        36 of 36 items passed, 689 s
   PASS  bench        16 of 16 items passed, 822 s
   PASS  gatesim      24 of 24 items passed, 2819 s
   PASS  drc          3 of 3 items passed, 3336 s
   FAIL  goals        6 of 8 items passed, 0 s
           fail clock_power_bound_mw: 6.791 (at most 6.671)
           fail std_cell_power_bound_mw: 17.378 (at most 17.187)
   SIGNOFF FAIL crepe_ilf_eco (not signed off): 31 passed; failed: goals; not applicable: antenna, levels

``make signoff`` also listed ``clock-breakdown`` as failed on the base: its what-if of SLVT gates
tried to resize the spare gates, which keep the don't-touch mark. The script now leaves them as
built; run after the release on an identical build with that run's parasitics, it gave a mean of
384.7 ps at SS, 320.5 ps with every tree cell but the 39 spare gates in SLVT.

==============================================  ============  ============  ============
Figure (sign-off, release run)                  Release 1.2   Base 1.4      ECO'd 1.4
==============================================  ============  ============  ============
Setup, ``func`` at SS                           +70.6 ps      +52.1 ps      +52.8 ps
Hold at FF, ``func`` and ``shift``              +6.7 ps       +6.7 ps       +6.7 ps
Mean ``clk`` arrival at SS                      397.1 ps      384.8 ps      384.8 ps
Worst clock-pin slew at TT                      57.0 ps       55.6 ps       55.6 ps
Port skew                                       44.9 ps       26.4 ps       26.3 ps
Clock network power, workload at TT             6.451 mW      6.785 mW      6.791 mW
Standard-cell power                             16.967 mW     17.338 mW     17.378 mW
Power in all                                    70.289 mW     70.66 mW      70.70 mW
Static IR drop                                  0.82%         0.85%         0.85%
Least hold room at an undriven input            10.2 ps       10.0 ps       10.0 ps
Cells of synthesis                              87,340        87,340        88,984
==============================================  ============  ============  ============

The ECO'd block's synthesis count is that of the patched RTL, which synthesis builds anew, not the
number of cells in the layout, which the ECO leaves as it is.

What failed on the way
----------------------

- The ECO stage of release 1.2 expected a buffer on each scan input; on the new placement repair
  had put an inverter on ``scan_in[3]`` and the stage stopped. It now takes a buffer or an inverter.
- With the spare gates' enables tied low, sign-off's ``equiv`` left 39 spare flops undecided (one a
  cluster), on the base and the ECO'd block alike, because a register that never loads keeps its
  power-up value. The gates now open while the core is in reset, and ``equiv`` passes on both.
- The first ECO took the start of a CTU straight from the unpacker's late decode (about 760 ps at
  SS) into a count about 100 um away. The base's INVx1 that drove it then had a 23 fF load and
  360 ps of slew, and the count missed setup by 138 ps after extraction. The patched RTL registers
  the start first, and the stage now puts each group of the change on the clusters nearest to the
  base signals that arrive latest. The new paths then met setup with 98 ps or more before routing
  and 150 ps or more after extraction.
- A plain detailed route of the touched nets also moved 136 nets that the change did not touch. The
  stage now holds every other wire as a special net in a scratch route, with global routes first,
  and the final DEF differs from the base only in the touched nets (3.3 mm of new wire on M2 to
  M6).
- A run with a hold floor of 120 ps, far above what the paths need, put four spare delay cells in
  front of changed registers and showed that the hold repair works. It also showed that the
  stage's own check of unchanged cells took a renamed flop for an added cell; that check was
  mended before this base.
- At 71335ff sign-off's ``electrical`` check of the ECO'd block failed on slew: 24 pins over the
  320 ps limit at SS. The worst, 497 ps, was the input of ``spare_07_bufx2_0``, a buffer that
  synthesis put between the start of a CTU (a net of the base, driven by an ``INVx1``) and
  ``ctu_start_q``: the stage had put ``ctu_start_q`` and that buffer about 180 um from the driver,
  beside the count, so the base's inverter drove a long new branch, and setup fell to +11.9 ps.
  Two changes were tried then and not kept: putting ``ctu_start_q`` beside its source, and hanging
  every pin more than 40, 60 or 80 um from its driver on a spare buffer, or on a chain of them.
  With one ``BUFx2`` a cluster the chains ran out of buffers near the count, whose logic was spread
  over five clusters, and its setup fell to -148 ps while slews reached 580 ps.
- The fix, from cb19a89 on, changed the base and the stage together: each cluster got a ``BUFx4f``
  and a second ``BUFx2`` (30 cells a cluster), and the stage places the groups by the timing cost
  above, puts a spare buffer beside the driver of every long net and repeats slow ones. A first
  version of that placement put the groups on clusters 16 to 19 and missed setup by 35.9 ps
  (scratch build, not kept); the cost then took in the distance to the changed registers and let
  the flop groups with the most registers choose first. On the base built at cb19a89 the ECO'd
  block's ``electrical`` check passed 13 of 13 items and setup read +52.8 ps at SS (--record run of
  the ECO'd block built at cb19a89).
- A ``--record`` run of the base beside the ECO'd block's and a writing of the views ran out of
  memory and was killed (exit 137). Sign-off runs have since gone one or two at a time, with
  nothing heavy beside them.

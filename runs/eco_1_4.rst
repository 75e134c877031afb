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
clock is padded to match. The latency is the same and the sink set is the same, and the
placements differ only where detailed placement made room for the clusters; the builder's reason
for the level was not found until after the release run of 7c0c339 (section The extra level and
the leaves' slew aim, below). Sign-off's power check on the base built at cb19a89 read 6.785 mW of
clock network and 17.338 mW of standard cells, against bounds of 6.671 and 17.187 mW.

One probe of the tree builder was made on the same placement (a scratch clock tree stage at four
threads, which gave the base's tree exactly without the bound): a bound of 35 ps on all skew,
release 1.2's spread, in place of none. The builder then made 3,093 buffers with a latency of
457.3 to 492.9 ps, and 356 behind the root gate, so the bound was not kept.

The extra level and the leaves' slew aim
----------------------------------------

The cause of the extra level was found after the release run of 7c0c339, on the placement of that
build (identical to cb19a89's). Each probe below reran the clock tree stage alone on that
placement, in a scratch folder at four threads, with the flow's tree arguments and one change;
with none it gave the base's tree exactly. Its figures come from ``flow/clock_depth.tcl`` and
``flow/clock_branches.tcl`` (``make clock-branches``) on the probe's database, and from a scratch
copy of ``flow/clock_estimate.tcl`` with the workload activity of the base's own tree stage
(``make clock-estimate``). The copy also gives each clock gate's enable the base's activity by
the gate's name, because timing repair after the tree renames a few enable nets, among them the
root gate's, which would otherwise read no activity. The probes' scripts and folders are not kept
in the repository.

- **The spare cells themselves.** With every spare cell taken out of the placement before the tree,
  the builder made the same tree: 1,675 buffers, 378 behind the root gate, the same latency. The
  spares do not steer it; the placement of the other cells, which they moved, does.
- **The branches that set the pace.** The builder balances every branch to the latest. The gates
  whose trees below take longest (``u_alf.u_pipe_gate``, the ALF row-buffer gates, the SAO slot
  gates, line-buffer bank 4 and the parameter pass gate) therefore decide how early the core
  clock's tree must reach them. ``make clock-branches``: in release 1.2 rebuilt from 6e7a4ec the
  eight slowest trees below a gate took 199.1 ps and their gates were reached after two buffers, at
  224.9 ps on average; on the placement with spares they took 184.8 ps and were reached after three
  buffers, at 238.6 ps. The builder spent the 14 ps that these trees left on one more level, and the
  rest of the core clock's tree, which is balanced against them, took that level too.
- **The leaves' slew aim.** The trees below the gates end in leaf buffers whose slew aim at the
  registers the builder takes from the libraries' pace, 37.5 ps. A slower aim gives larger leaf
  clusters and slower trees below the gates:

==========================================  ========  ==========  =================  ===========  ===========
Tree argument, placement of release 1.4     Buffers   Behind      Slowest 8 trees    Clock        Standard
                                                      root gate   below a gate       network      cells
                                                                                     (estimate)   (estimate)
==========================================  ========  ==========  =================  ===========  ===========
Aim 32 ps                                   2,339     392         183.7 ps, 3        7.36 mW      18.15 mW
Libraries' aim, 37.5 ps (release run)       1,675     378         184.8 ps, 3        7.06 mW      17.86 mW
Aim 42 ps                                   1,521     234         199.5 ps, 2        6.53 mW      17.31 mW
**Aim 45 ps (kept)**                        1,725     253         203.0 ps, 2        6.62 mW      17.39 mW
Clusters of up to 64 sinks                  1,674     257         193.6 ps, 3        6.71 mW      17.46 mW
Tree buffers ``BUFx12`` only                1,613     188         201.8 ps, 2 or 3   6.68 mW      17.50 mW
==========================================  ========  ==========  =================  ===========  ===========

The column of the slowest trees gives their mean time and the buffers before their gates; the
standard cells are the estimate's registers, logic and clock network together. The estimate
reads about 0.27 mW of clock and 0.52 mW of standard cells above sign-off on the base of the
release run of 7c0c339 (7.06 against 6.785 mW, 17.86 against 17.338 mW). ``BUFx12`` alone
stretched the latency to 438.1 ps. On release 1.2's placement the libraries' aim gave 270 buffers
behind the root gate, 42 ps gave 294 and 45 ps gave 159.

The flow keeps 45 ps (``tools/clock_tree.tcl``, from 8f6bb69): it is the aim that brings the
slowest trees below the gates back to release 1.2's time (203.0 against 199.1 ps) and their gates
to two buffers below the root gate, and it lowered the core clock's tree on both placements, where
42 ps raised it on release 1.2's. The tree then has 1,725 buffers, 253 behind the root gate against
release 1.2's 270, most registers nine cells from the port (28,645) as in release 1.2, and a
latency of 388.0 to 425.8 ps at the tree stage. The sign-off figures of that build follow below.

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

Release run of 700bac1, leaves' slew aim of 45 ps
-------------------------------------------------

``make signoff`` with ``--release`` in a clean clone of 700bac1 (the flow of 8f6bb69 and the views
it builds) with an empty build folder. The base::

   PASS  frozen       7 of 7 items passed, 728 s
   PASS  lvs          7 of 7 items passed, 1106 s
   PASS  electrical   13 of 13 items passed, 1553 s
   PASS  slack        36 of 36 items passed, 1574 s
   PASS  power        4 of 4 items passed, 3754 s
   PASS  ir           2 of 2 items passed, 4328 s
   PASS  gatesim      24 of 24 items passed, 5004 s
   PASS  drc          3 of 3 items passed, 6120 s
   PASS  mutants      2 of 2 items passed, 6177 s
   FAIL  goals        8 of 10 items passed, 0 s
           fail pending/clock_power_bound_mw: nothing fails under the pending row crepe_ilf:goals:clock_power_bound_mw: remove the row
           fail pending/std_cell_power_bound_mw: nothing fails under the pending row crepe_ilf:goals:std_cell_power_bound_mw: remove the row
   FAIL  record       17 of 19 items passed, 0 s
           fail clock_power_bound_mw: 6.3496, recorded as 6.7848 (within 0.136)
           fail std_cell_power_bound_mw: 16.882, recorded as 17.338 (within 0.347)
   SIGNOFF FAIL crepe_ilf (not signed off): 30 passed; failed: goals, record; not applicable: antenna, levels

Both power bounds are met: 6.350 mW of clock network against at most 6.671 mW, and 16.882 mW of
standard cells against at most 17.187 mW. What failed is bookkeeping that the commit carried: the
two rows of ``signoff/pending``, under which nothing fails any more, and the two figures recorded
in ``runs/signoff.csv`` from the base built at cb19a89, which moved by more than 2%. The pending
list is empty from b092087 on. The recorded figures are renewed by ``--record`` runs, which a
release run needs before it can pass.

The ECO'd block ended the same way: ``SIGNOFF FAIL crepe_ilf_eco (not signed off): 30 passed;
failed: goals, record``, goals 8 of 10 and record 17 of 19 on its two pending rows and its two
recorded power figures (6.354 mW recorded as 6.791, 16.919 mW recorded as 17.378); frozen, equiv,
bench, gatesim, drc, ir and mutants passed. Setup +50.1 ps at SS, hold +6.8 ps at FF, mean arrival
392.0 ps at SS, IR drop 1.01% (7.1 mV), clock-pin slew at TT 53.8 ps, port skew 44.3 ps, mutants
90% and 95%. ``--record`` runs of sign-off's power check and goals on the builds of
8f6bb69 renewed the recorded power figures: base 6.3496 mW of clock network, 16.882 mW of
standard cells and 70.205 mW in all (as in the release run), ECO'd block 6.354, 16.919 and
70.242 mW (commits 46bfe14 and b375a9c).

==============================================  ============  ============  ============
Figure (sign-off, release runs)                 Release 1.2   Base 1.4      Base 1.4
                                                              7c0c339       700bac1
==============================================  ============  ============  ============
Setup, ``func`` at SS                           +70.6 ps      +52.1 ps      +50.1 ps
Hold at FF, ``func`` and ``shift``              +6.7 ps       +6.7 ps       +6.8 ps
Mean ``clk`` arrival at SS                      397.1 ps      384.8 ps      391.8 ps
Worst clock-pin slew at TT                      57.0 ps       55.6 ps       53.8 ps
Port skew                                       44.9 ps       26.4 ps       44.3 ps
Clock network power, workload at TT             6.451 mW      6.785 mW      6.350 mW
Standard-cell power                             16.967 mW     17.338 mW     16.882 mW
Power in all                                    70.289 mW     70.66 mW      70.20 mW
Static IR drop, worst net                       0.82%         0.85%         1.01% (7.1 mV)
Mutants killed, all and control                 n/a           90% / 95%     90% / 95%
==============================================  ============  ============  ============

The project's figures of the same build (``make cell-figures``, ``make port-views`` and ``make
ECO=metal final-timing`` on the build of 8f6bb69, which gave the same tree and timing): 110,083 cells,
SLVT 5.0% (5.1% without the spares), spares 0.82% of the logic cells' area with the farthest flop
27.9 um from a spare gate, port registers 11.7 ps at SS and 14.3 ps at FF from the mean, least hold
room at an undriven input 9.9 ps on both builds. The ECO stage on that base mapped the change onto
the same clusters as before (39 logic cells, 4 flops, 2 gates, 23 buffers, 114 nets touched), its
new paths met setup by 135.1 ps or more and hold by 53.3 ps or more before routing, and it routed
4,240 um of new wire on M2 (429 um), M3 (458), M4 (1,381), M5 (976) and M6 (994), with 244,140 cells
neither added, removed, moved nor resized; the project's timing of the ECO'd block read +43.7 ps of
setup at SS and +7.2 ps of hold at FF.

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

Release 1.4: spare cells and a metal-only ECO
=============================================

Release 1.4 lays the frozen RTL (224b374) out again with spare cells, and then makes the change of
function (STATUS ``halted``, ID version 2) as an ECO that changes only metal and vias on the routed
base. The base is ``make eco`` (the flow and the ECO stage of release 1.2), the ECO is
``make metal-eco``, and each has its sign-off configuration: ``signoff/crepe_ilf.toml`` for the base
and ``signoff/crepe_ilf_eco.toml`` for the ECO'd block.

Spare plan
----------

39 clusters of 28 cells stand on a grid of 7 x 7 points, 35.8 um apart, moved off the macros
(Spare cells in the specification). ``make cell-figures`` on the base (commit 9b7c77b):

====================================================  ==================================
Figure                                                Base of release 1.4
====================================================  ==================================
Spare cells                                           1,092 in 39 clusters, 160.4 um2
Share of the logic cells' area                        0.77% (at most 2%)
Farthest flop from a spare gate                       28.5 um (at most 32 um)
Spare flops in the scan chains                        156, longest chain 1,090 flops
Cells with spares, without                            112,115 and 111,023
SLVT share with spares, without                       4.4% and 4.5%
Utilization outside the macros with spares, without   54.9% and 54.6%
Flops behind clock gates with spares, without         99.0% (33,566 of 33,920), 99.0%
====================================================  ==================================

The picture (``make spare-picture``, ``runs/release_1_4_spares.png``) shows the clusters in red and
the spares that the change uses, with its new nets, in yellow.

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
spare kinds (39 cells), and the ECO stage put it on spares:

=====================================  =============================================================
Part                                   Spares (clusters)
=====================================  =============================================================
``ctu_start_q``                        ``spare_07_flop_0``, gate ``spare_07_gate`` held open by
                                       ``spare_07_tiehix1_0``
``open_passes[2:0]`` and their gate    ``spare_06_flop_0`` to ``_2``, ``spare_06_gate``
Count, enable and ``halted`` logic     clusters 01, 02, 06, 07, 12 and 13 (39 logic cells)
=====================================  =============================================================

No new path needed a hold cell (the least hold before routing was 85.5 ps at FF). The stage
touched 84 nets: 40 new ones and 44 of the base whose pins changed, among them the tie nets of the
clusters that gave up inputs. Every other net of the base kept its wires exactly (the final DEF
differs from the base's only in those 84 nets), and the new wiring lies on M2 to M6.

Sign-off of the base and of the ECO'd block
-------------------------------------------

Both builds were judged by ``--record`` runs of the sign-off command (``--only`` the checks that
give the recorded figures, with the equivalence, frozen, electrical and, for the ECO'd block,
gate-level checks): the base built at 9b7c77b and the ECO'd block built at 71335ff, which has the
same base. The base's run::

   PASS  frozen       7 of 7 items passed, 281 s
   PASS  equiv        6 of 6 items passed, 566 s
   PASS  electrical   13 of 13 items passed, 688 s
   PASS  slack        36 of 36 items passed, 694 s
   PASS  routing      5 of 5 items passed, 1232 s
   FAIL  goals        6 of 8 items passed, 0 s
           fail clock_power_bound_mw: 7.0183 (at most 6.671)
           fail std_cell_power_bound_mw: 17.652 (at most 17.187)

The ECO'd block's run::

   PASS  frozen       5 of 5 items passed, 283 s
   PASS  equiv        6 of 6 items passed, 333 s
   FAIL  electrical   7 of 13 items passed, 824 s
           fail slew/func/SS: 24 pins over; worst spare_07_bufx2_0/A 0.4966 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 827 s
   PASS  bench        16 of 16 items passed, 1252 s
   PASS  gatesim      24 of 24 items passed, 3352 s
   FAIL  goals        5 of 8 items passed, 0 s
           fail setup_slack_func_SS_ns: 0.011914 (at least 0.038)
           fail clock_power_bound_mw: 7.0244 (at most 6.671)
           fail std_cell_power_bound_mw: 17.687 (at most 17.187)

==============================================  ============  ============  ============
Figure (sign-off)                               Release 1.2   Base 1.4      ECO'd 1.4
==============================================  ============  ============  ============
Setup, ``func`` at SS                           +70.6 ps      +66.3 ps      +11.9 ps
Hold at FF, ``func`` and ``shift``              +6.7 ps       +8.3 ps       +8.3 ps
Mean ``clk`` arrival at SS                      397.1 ps      392.5 ps      396.6 ps
Worst clock-pin slew at TT                      57.0 ps       59.9 ps       59.9 ps
Port skew                                       44.9 ps       42.9 ps       42.7 ps
Clock network power, workload at TT             6.451 mW      7.018 mW      7.024 mW
Standard-cell power                             16.967 mW     17.652 mW     17.687 mW
Power in all                                    70.289 mW     70.975 mW     71.010 mW
Cells of synthesis                              87,340        87,340        88,984
==============================================  ============  ============  ============

The ECO'd block's synthesis count is that of the patched RTL, which synthesis builds anew, not the
number of cells in the layout, which the ECO leaves as it is. The clock network of the base takes
0.567 mW more than release 1.2's, while the spares' own gates take 0.014 mW: the tree that the
builder made on the new placement has 312 ``BUFx12``, 974 ``BUFx8`` and 500 ``BUFx4`` where release
1.2 had 595, 860 and 349, and its buffers take 0.53 mW more at the same clock wire length (64.9 mm
against 64.4 mm). The cause of that shift was not found.

A whole sign-off run of the ECO'd block (started at 980170b, before its pending rows were
written) ended::

   PASS  lvs          7 of 7 items passed, 511 s
   PASS  ir           2 of 2 items passed, 2862 s
   PASS  coverage     3 of 3 items passed, 3358 s
   PASS  rtl          7 of 7 items passed, 3550 s
   PASS  gatesim      24 of 24 items passed, 4449 s
   PASS  drc          3 of 3 items passed, 5326 s
   PASS  mutants      2 of 2 items passed, 5427 s
   PASS  faults       1 of 1 items passed, 230 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL crepe_ilf_eco (not signed off): 30 passed; failed: electrical, goals; not applicable: antenna, levels

The static drop was 0.84% (5.8 mV), the drc check drew 136 of the 676 windows, and the mutants
were caught at 90% and 95% with the four survivors of release 1.3. The base had no whole run.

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
- Sign-off's ``electrical`` check of the ECO'd block fails on slew: 24 pins over the 320 ps limit at
  SS. The worst, 497 ps, is the input of ``spare_07_bufx2_0``, a buffer that synthesis put between
  the start of a CTU (a net of the base, driven by an ``INVx1``) and ``ctu_start_q``: the stage put
  ``ctu_start_q`` and that buffer about 180 um from the driver, beside the count, so the base's
  inverter drives a long new branch. The outputs of ``ctu_start_q`` and of the count's flops, which
  are ``SDFHx1``, and ``u_pack.half_valid`` drive long new wires too (360 to 430 ps). Setup met on
  every new path. Two changes were tried and not kept: putting ``ctu_start_q`` beside its source and
  hanging every pin more than 40, 60 or 80 um from its driver on a spare buffer, or on a chain of
  them. With one ``BUFx2`` a cluster the chains ran out of buffers near the count, and the count's
  setup fell to -148 ps while slews reached 580 ps, because the count's own logic is spread over
  five clusters. The miss stands in ``signoff/pending``. A fix needs more buffers a cluster or a
  count kept within one or two clusters, which changes the base.


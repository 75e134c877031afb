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

Trial placement
===============

This is the first placement of the full design, at ``LANES`` = 2, from ``make place timing
unit-cells`` and ``.ci/run`` at commit daa974d. It placed the nine SRAMs as planned, stitched
the scan chains and met the floorplan and scan checks. Setup at the slow corner misses by
45.9 ps, inside the 5% of the period that the trial allows.

.. image:: trial_placement.png
   :width: 400

Synthesis
---------

The design is 1.7 times the plan's budget: 84,935 cells and 33,207 flops in the flat netlist,
against about 48,500 and 23,500. ``LANES`` is already at its least value, so the count can only
come down in the RTL. Cells by unit come from a second synthesis that keeps the units' borders.

==============  =======  ==========  ======
Unit            Cells    Area (um2)  Flops
==============  =======  ==========  ======
``ilf_unpack``    2,582       479.8   1,152
``ilf_param``     6,675     1,379.5   3,734
``ilf_dbk``      24,966     4,596.8   9,422
``ilf_sao``      12,183     2,188.0   4,085
``ilf_alf``      25,989     4,520.2   9,100
``ilf_lbc``      10,363     1,842.8   4,665
``ilf_pack``      1,351       279.3     726
``ilf_ring``        728       111.2     225
top                 475        61.1      98
==============  =======  ==========  ======

The ``ilf_lbc`` area leaves out its nine SRAMs (24,767 um2). The flat netlist has 1,988 clock
gates, and 4.3% of its cells are SLVT (7.2% after placement's repair, against the limit of 35%).

Floorplan and placement
-----------------------

The outline follows from the cell area: 15,428 um2 of cells, 2,421 um2 more for the scan flops
and 10% for the tree and repair give 19,634 um2, which fills 53% of the core outside the SRAMs
at a core of 249.4 x 249.5 um. That is 35 um wider and taller than the plan's 218 um, so the
central band is 81.3 um tall instead of about 50, the luma channels are 27.7 um wide and the
south gap is 88.3 um.

The placed cells fill 48.3% of the core outside the SRAMs. Densities stay well under 70%:

==============  =========
Region          Density
==============  =========
band            56.8%
channel l0-l1   49.7%
channel l2-l3   52.3%
channel l3-l4   51.4%
channel c0-c1   37.7%
channel c2-c3   51.5%
south gap       53.6%
==============  =========

Scan has 31 core chains of 1,066 or 1,067 flops and a ring chain of 149, and ``scan_en``
reaches every flop and clock gate through 38 branch buffers. 1,316 of the 3,947 M7 tracks are
reserved, and no supply shape comes within spacing of them.

Timing
------

Worst setup paths at SS, from ``build/flow/reports/.../timing_3_place.txt``::

  Startpoint: u_sao.cw_row[2]$_DFFE_PP_
  Endpoint: u_sao.cw_rows[6]$_DFFE_PP_
     5   17.8  228.1  147.2  147.2 ^ u_sao.cw_row[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                             -45.9   slack (VIOLATED)

  Startpoint: u_alf.u_window.window_row[3].low[183]$_DFF_P_
  Endpoint: u_alf.lane[0].u_lane.pair_c4[64]$_DFF_P_
     1   13.4  213.0  178.9  319.4 ^ _092036_/Y (OA332x1_ASAP7_75t_R)
                             -24.4   slack (VIOLATED)

The SAO path runs from the row counter through a compare and a 29-level carry chain into
``cw_rows``, behind a flop that drives 18 fF with a 228 ps slew. The ALF path is the window
select ahead of the pre-add in cycle 3, where one OA332 alone takes 179 ps. Both are for the RTL
to shorten, since repair after the tree cannot be counted on for 46 ps.

Hold at the fast corner is -6.4 ps worst, over ideal clocks before any hold repair.

Before and after
----------------

The first placement, at commit 1bc045c, had 24 scan ports. Its 33,204 flops then made core
chains of up to 1,436 flops, and the floorplan check failed. The RTL now has 32 scan ports, and
the flow takes the number of chains from them.

=======  ==========  ==================  ====================
Commit   Scan ports  Longest core chain  Floorplan check
=======  ==========  ==================  ====================
1bc045c  24          1,436               failed (scan chains)
daa974d  32          1,067               passed
=======  ==========  ==================  ====================

Checks
------

``.ci/run`` passed all six steps at daa974d in 12 minutes: the bench (16 items,
``bench_ctu_cycles`` = 2,824), the placement checks in both modes, equivalence of the placed
netlist to the RTL (68 s), the early sign-off run (lock, taps, SDC, constraints and exceptions)
and the floorplan script. The floorplan script was seen to fail on a copy of the DEF with L1
turned to MY.

Not run here: the clock tree, routing, extraction and the whole sign-off run, so the overflow,
DRC, IR drop and power figures are still open.

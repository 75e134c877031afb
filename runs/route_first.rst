First route
===========

This is the first pass of the block past placement: the clock tree, timing repair at both
corners, global and detailed route, the antenna check, fill cells and the merged GDS. The RTL is
that of commit 5d2591a for the runs that found the faults below, and that of b4dc2dc for the last
run. The flow ran below ``build/pnr`` on 8 threads with ``make place``, ``make cts``, ``make
global-route``, ``make route``, ``make gds`` and ``make final-timing``, each with ``BUILD`` set to
that folder. The last run routed with no violation left. With extracted parasitics it meets
setup by 24.1 ps at SS and hold by 8.9 ps at FF, and the sign-off command's slack and electrical
groups pass on it (setup +30.3 ps, hold +8.4 ps).

.. image:: route_first.png
   :width: 400

Flow
----

Each stage saves its database in ``results/asap7/crepe_ilf/base``, so a change reruns the flow
from the first stage that it touches. Settings from the clock tree on stand in
``flow/route.mk``, apart from ``flow/config.mk``, so that changing them leaves synthesis and
placement as they are.

==================  ==================  ===========================================================
Target              Database            Steps
==================  ==================  ===========================================================
``cts``             ``4_cts.odb``       SRAM clock pins off, tree in LVT, SRAMs back on the tree,
                                        trunk rule, constraints read again, repair, clock report
``global-route``    ``5_1_grt.odb``     global route, repair at both corners, antenna repair,
                                        clock report (``clock_global_route.txt``)
``route``           ``5_route.odb``     detailed route with antenna repair, filler and decap cells
``gds``             ``6_final.gds``     final report, DEF, merged GDS, ``crepe_ilf_final.def``
``final-timing``                        extracted timing at both corners, ports against the mean
``routed-picture``                      picture of the final DEF
==================  ==================  ===========================================================

Global routing stops on overflow, so ``make global-route`` is run and its report judged before
``make route``.

Clock tree
----------

The tree is built with BUFx4, BUFx8 and BUFx12 in LVT, with clock wires estimated on M5. The
2,083 clock gates of the netlist (the root gate, the unit and lane gates and the register-group
gates) stay as they are, and the tree builder balances the gated branches against the free
ones. The nets from ``clk`` through the root gate down to the first net that drives a gate or a
register carry a rule of twice the spacing (87 nets in the last run).

The nine SRAM clock pins are taken off the root gate's net before the tree is built and hung on
the tree afterwards. Each SRAM gets a BUFx4 in LVT beside its clock pin, fed from the tree net
that clocks the gate of its own write registers (``u_lbc.g_bank[i].u_write_gate``). The SRAM is
then clocked about one gate ahead of those registers. The constraints are then read again with
the tree marked as built, so that port delays count from the mean clock arrival, and timing is
repaired at both corners.

::

  [INFO CTS-0901]  Latency 391.7 - 433.6 ps, skew 41.9 ps, largest slew at a register 47.8 ps, wire 84396 um
  [INFO FLW-0942] u_lbc.u_sram_l3.u_macro clocked from clknet_leaf_13__036067_, the clock of u_lbc.g_bank\[3\].u_write_gate.u_icg.
  [INFO FLW-0943] Trunk rule on 87 clock nets.

Registers on the data ports stay within 17.1 ps of the mean arrival after the tree, 12.7 ps at
global route and 14.1 ps with extracted parasitics, against the limit of 30 ps
(``clock_final.txt``)::

  slow  clk mean 401.7 ps, registers 333.7 to 437.4 ps; port registers 139, worst 5.1 ps off the mean
  fast  clk mean 235.5 ps, registers 196.0 to 256.0 ps; port registers 139, worst 14.1 ps off the mean

Port registers are found by a walk of at most six cells from the ``rec_``, ``side_`` and ``flt_``
ports, so their count moves a little with repair.

Causes and fixes
----------------

**SRAM hold.** The first tree hung each SRAM on the leaf net of the nearest register that shared
its clock net. Those registers stood 43 to 113 um from the luma SRAMs, and the SRAM clocks came
late. Hold at the SRAM write data failed by 177 ps at FF, and hold repair had put in 10,571
buffers by its 15th round while the worst endpoint still missed by 125 ps::

  0 |       0 |       0 |            0 |    +0.0% | -176.991 | -239497.874 | u_lbc.u_sram_l3.u_macro/wd_in[32]
 16x |       7 |   10571 |            0 |    +3.2% | -123.701 | -59037.508 | u_lbc.u_sram_l4.u_macro/wd_in[10]

We stopped that run. The write registers feed the SRAM pins through one inverter, and the SRAM
asks for 50 ps of hold, so the SRAM is now clocked from its write gate's own clock net, ahead of
its write registers. Setup into the SRAM keeps hundreds of picoseconds, and hold repair now
puts few or no buffers at SRAM pins (three in one run on b4dc2dc, none in the last).

**scan_en after the tree.** With the clocks propagated, setup failed by 303 ps on ``scan_en``
into the test enables of clock gates. The flow times ``scan_en`` at the core clock with a 283 ps
input delay, and the gates' clock pins see the clock about 140 ps before the mean arrival that
the delay counts from. ``scan_en`` is constant in both sign-off modes and changes only around
shift at 10 ns, so in the flow's mode (``SCAN_ENABLE_FREE=1``) its setup paths now have ten core
periods and its paths into the ring domain a bound of 9,430 ps. Hold stays at the launching edge,
so the shift paths keep their hold repair. The worst setup after the tree and before repair went
from -303.1 ps (``scan_en``) to -112.2 ps (a deblocking path), and repair met it with 16.3 ps to
spare.

**Supply shorts on M6.** The first detailed route left 4,312 violations, all on the power grid:
2,880 cut spacing on V5, 1,152 rect-only on M6 and 276 shorts between VDD and VSS on M6. The M6
straps stood under the M8 VDD straps (both at a 21.6 um pitch, the first M6 pair at 6.876 to
7.548 um and the first M8 VDD strap at 6.02 to 7.62 um). Each M5 to M8 via stack lands on M6
over the full width of the M8 strap, so at every VDD stack the landing crossed the VSS strap on
M6. The M6 pairs now stand midway between the M8 pairs (offset 14.2 um). The grid has had this
fault since the trial placement, and no check before detailed routing looks at it.

**L1 and L2 back to back.** The site grid left 14 nm between the two luma SRAMs that stand back
to back, and their obstructions on M1 to M4 reach their edges. That gave one metal spacing
violation on each of M1 to M4. One site apart (68 nm) cleared M1 to M3, but M4 asks for 72 nm
beside wide metal. The floorplan now leaves at least two sites (122 nm), and the floorplan check
still passes.

**scan_en tree after the macro move.** Moving L2 changed the placement, and placement's repair
then put a clock inverter (CKINVDCx16) on ``scan_en``. The scan enable tree took only INV and
BUF cells for repair cells and stopped with ``FLW-0937``. It now counts CKINV cells as inverters.

**Trunk rule.** The trunk first had a rule of twice the width and spacing. The router drew
2,286 um of it at the least width and without the extra spacing, because on ASAP7 the cuts under
a wide wire would have to be as wide as the wire::

  [WARNING DRT-9973] Wires of wide rules on M2 M3 M4 M5 M6 keep the least width and are written as taper, without the rule's spacing, ...
  [INFO DRT-9922] 2286 um of the wire of nets with a non-default rule are written as TAPER.

The rule now doubles the spacing alone, and only 7 um of the trunk is drawn as taper.

**Port buffer on scan_out.** The sign-off run on the block with the wide trunk rule failed one
electrical item::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]

Chains of odd length end in an inverter before ``scan_out``. The others ended on their last flop
and relied on the flow's port buffer, which repair took off chain 1. We first ended each such
chain in a buffer beside its last flop, kept from repair. That buffer then drove the long wire
to the south edge alone, and the next sign-off run failed on slew::

  fail slew/func/SS: 6 pins over; worst scan_out_buffer_28/Y 0.4094 ns (at most 0.32), scan_out_buffer_25/Y 0.3665 ns (at most 0.32)

The buffer now stands at the pin, so the long wire lies on the flop's side, where repair can
still buffer it.

Global route
------------

Every run routed globally without overflow. The router counts an edge over its derated capacity
as overflow only where no track is left, and it reported edges over the derated capacity in each
run, most of them on M6 (552 of 681 tracks in the last run, before repair). The last run::

  M6             1131432        466331           41.22%             2 /  0 / 552
  [INFO GRT-9011] Tightest area (127.7, 93.5) (130.0, 95.8) um: 105% of what detailed routing can fill; 0.1% of the die is above 100%.
  [INFO GRT-9010] 568 gcell edges exceed the adjusted capacity by 647 tracks; all have free tracks.
  [INFO GRT-0012] Found 0 antenna violations.

Repair at global route met setup by 7.8 ps at SS and hold by 10.1 ps at FF, and detailed
routing then closed with no violation and no antenna fault::

  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 1204591 um.
  [INFO ANT-0002] Found 0 net violations.

Results
-------

Setup is at SS and hold at FF, with 5% derates and the SRAMs derated by 10%. Timing rests on
the SRAM's typical view, so it is an estimate. Placement is timed with ideal clocks, later stages
with the propagated tree, and rows marked extracted with parasitics from the routed layout. The
runs that found the faults above used the RTL of 5d2591a. The last run repeats the flow with all
the fixes on the RTL of b4dc2dc, which landed in the meantime.

==================================  =========  =========  =========  ========  ======================
Run and stage                       WNS (ps)   TNS (ps)   Hold (ps)  Overflow  Router DRC
==================================  =========  =========  =========  ========  ======================
5d2591a, placement                  -80.9      -643.7     -6.2       not run   not run
first tree, after repair            -3.7       -7.3       -123.7     not run   not run
first route, global route           +32.7      0          +11.0      0         4,312 (supply grid)
M6 straps moved                     +13.4      0          +10.2      0         4 (L1 and L2)
L1 and L2 one site apart            +17.0      0          +10.2      0         1 (M4)
two sites, global route             +9.3       0          +10.0      0         0
two sites, extracted                +23.3      0          +5.7                 0
two sites, sign-off slack           +28.2                 +6.2
trunk spacing rule, extracted       +30.1      0          +8.2                 0
b4dc2dc, buffer at flop, extracted  +51.3      0          +5.9                 0
b4dc2dc, buffer at flop, sign-off   +63.2                 +6.2
b4dc2dc, buffer at pin, global      +7.8       0          +10.1      0
b4dc2dc, buffer at pin, extracted   +24.1      0          +8.9                 0
b4dc2dc, buffer at pin, sign-off    +30.3                 +8.4
==================================  =========  =========  =========  ========  ======================

Setup after extraction came out 7 to 16 ps better than at global route in every routed run.
Placement alone moved the extracted setup of b4dc2dc by 27 ps between its last two runs, so
differences of that size between runs say little. The worst setup path at SS in the last run
runs from ``u_dbk.u_output.r_support[100]`` through the carry chain of the deblocking filter
into ``g_lane[0].u_filter.s1_medium_q[17]``. Global route on b4dc2dc leaves more than twice as
many edges over the derated capacity as on 5d2591a (568 against 239), all with free tracks.

==========================  ======================  ======================
Figure                      5d2591a, spacing rule   b4dc2dc, last run
==========================  ======================  ======================
Die                         254.29 x 254.34 um      254.02 x 254.07 um
Cells (no fill, taps)       112,692                 113,984
Cell area                   20,573 um2              20,650 um2
Core outside SRAMs filled   54.3%                   54.7%
SLVT, LVT share of cells    4.7%, 14.1%             5.6%, 12.5%
Hold buffers                11,482                  13,911
Clock latency, skew at SS   396 to 427 ps, 31 ps    392 to 434 ps, 42 ps
Wire                        1,147,341 um            1,204,591 um
==========================  ======================  ======================

Most hold buffers end at scan inputs (9,275 of 13,911 in the last run) and most of the rest at
data inputs.

Sign-off slack and electrical
-----------------------------

``signoff run signoff/crepe_ilf.toml -D build=FOLDER --only slack,electrical --out
build/pnr/signoff_slack`` ran on three of the routed blocks. ``build`` is a new variable of the
configuration, so that it can judge a layout outside ``build/flow``.

==================================  =============  ============  ========================================
Block                               Setup (ps)     Hold (ps)     Electrical
==================================  =============  ============  ========================================
5d2591a, two sites, wide trunk      +28.2          +6.2          failed: ``scan_out[1]`` unbuffered
b4dc2dc, scan buffer at the flop    +63.2          +6.2          failed: slew at 6 scan_out buffers
b4dc2dc, scan buffer at the pin     +30.3          +8.4          passed, 13 of 13 items
==================================  =============  ============  ========================================

Slack passed all 36 items each time, with the note that paths through the SRAMs are estimates.
The last run ends ``SIGNOFF PARTIAL``, since only these two groups ran::

  PASS  electrical   13 of 13 items passed, 860 s
  PASS  slack        36 of 36 items passed, 869 s
  figures: period_ns=0.943 setup_slack_ns=0.030301 hold_slack_ns=0.008407

Not run or unchecked
--------------------

- The whole sign-off run, with its DRC deck, LVS, antennas, IR drop, clocks and power. Only the
  slack and electrical groups ran. The routing figures above are the router's own checks.
- The flow's own drop analysis in the final report read 7.2% on VDD and 8.0% on VSS on
  5d2591a, and 10.3% and 9.2% in the last run, against the target of 3%. It feeds the grid from all
  its M9 pins with the flow's default activity, so it is no sign-off figure, but it needs a look.
- Metal density fill: the kit's flow has no fill rules for ASAP7, so fill here means filler and
  decap cells.
- Equivalence of the routed netlist to the RTL, and the scan shift simulation.
- The CI flow in ``build/flow`` was not run again with the moved M6 straps and L2.

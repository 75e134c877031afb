Clock tree of release 1.2
=========================

Release 1.1 (a5b6c90) is signed off, but its clock tree was built by the tree builder's defaults:
a tree for every gated net, stacked on the tree of its parent. Between the ``clk`` pin and most
registers stood ten cells (5,706 tree cells in all), the mean insertion was 403.3 ps at SS, and
the clock network took 6.836 mW of the 17.431 mW of standard-cell power in sign-off's power check
of the 1.1 build. Release 1.2 designs the distribution from the gates as the RTL connects them,
builds it from placement on, and keeps what release 1.1 fixed by ECO as the flow's last stage.
The RTL stays at 224b374 and every register keeps its gate. The outline, pins and pin order are
those of release 1.1.

Release 1.1 measured first
--------------------------

The 1.1 build was rebuilt at 316ad2d (the flow gave the routed 1.0 layout with its digest, and the
ECO on it) and run through sign-off with ``--only power,slack``:

=========================  ==========  ===============================================
Figure                     1.1         Note
=========================  ==========  ===============================================
``power_mw``               70.757      workload at TT, SRAMs at 3 mW each added
``macro_power_mw``         53.326      nine SRAMs
``clock_power_mw``         6.836       the clock network
Standard cells             17.431      ``power_mw - macro_power_mw``
``setup_slack_func_SS``    +50.156 ps  as in the release run of 1.1
=========================  ==========  ===============================================

The goals of release 1.2 follow from them: clock power at most 5.127 mW (75%), standard-cell power
at most 15.722 mW (17.431 less a quarter of 6.836). The same run's instance table split the clock
power by the gate above each cell:

==========================================  =====  ========
Part of the 1.1 tree                        Cells  Power
==========================================  =====  ========
Buffers below the root gate, above gates    183    2.469 mW
Buffers below the gates of the RTL          1,836  2.080 mW
Buffers below inferred gates                1,544  0.874 mW
Gates on the core clock (their own power)   940    0.507 mW
Buffers of the free clock                   96     0.413 mW
Gates below gates of the RTL                1,114  0.341 mW
==========================================  =====  ========

The activity of that run explains the split. The core clock toggles in 98% of the workload's
cycles. A gate of the RTL passes it in about 1% of them (median), an inferred gate on the core
clock in 4%, and an inferred gate below a gate of the RTL in 3% of its parent's cycles, so that a
register behind a gate is clocked in 7% of the cycles on average, most of them in a few busy banks
(the ALF pipeline and lanes, SAO's output store, the ALF windows). The part that never stops is the
core clock: its wire, its buffers and the clock pins of the 940 gates on it, 2.1 fF each whatever
the gate's size, 2.0 pF together.

Timing agreement
----------------

In 1.1, ``make worst-paths`` read +42.9 ps at the worst end where sign-off read +50.156 ps. The
same session script run in the router and in OpenROAD, on sign-off's own database, Liberty copies
and SPEF, gave +42.896 and +50.156 ps. Every cell of the path agreed within 0.12 ps except
``_133701_`` (``AO221x1``, 33.619 against 36.999 ps) and ``_133727_`` (``AO32x1``, 43.315 against
47.103 ps), and ``report_dcalc`` gave both tools the same table values for those arcs. The router's
timer takes the inputs of a gate that are joined to one net as switching together, and both cells
have two inputs on one net. With that setting off the router read +50.182 ps. The setting is now
off at every stage of the flow and in the project's timing scripts (``tools/``), so repair and
the project's reports aim at the sign-off figure. On the 1.2 layout ``make worst-paths`` with
sign-off's parasitics read +70.5 ps of setup at SS and +6.7 ps of hold at FF, where sign-off read
+70.566 and +6.737 ps.

Structures tried
----------------

Each structure was built at clock tree synthesis from the same netlist and judged there by an
estimate of our own: the router's power report at TT on the tree-stage database with wires
estimated from placement, with the data pins annotated from the activity of the 1.1 workload run
and the clock pins left to propagate through the gates. On the 1.1 tree it read 7.12 mW, against
sign-off's 6.836 mW on the routed block. The mean arrival is the tree stage's own at SS.

=====================================================  ==========  =========  ===============================
Structure at clock tree synthesis                      Clock (mW)  Mean (ps)  Outcome
=====================================================  ==========  =========  ===============================
1.1 tree (stock tree builder, ICGx1 gates)             7.12        about 404  reference
Registers drawn together by clock in placement         7.02        404.5      kept (wire 81.7 mm from 87.1)
Inferred gates as leaves, sized ICGx1 to x5 by load    6.90        402.7      dropped: 324 ps slew at a register
Gates drawn into 40 groups (k-means)                   7.27        406.0      dropped: the builder padded the
                                                                              short branches, 309 core buffers
Stock tree with BUFx16f and x24, BUFx24 at the root    8.62        392.9      dropped
Smaller sink clusters (32 sinks, 30 um)                7.32        423.9      dropped
Every gate ICGx5, no leaves                            6.79        408.0      superseded
Every gate ICGx5, leaves up to 19.5 fF                 6.57        382.5      dropped: 115.6 ps slew at SS
... with leaves up to 28 fF                            6.57        393.8      dropped: 145.8 ps slew at SS
... with RVT tree buffers                              6.75        476.2      dropped
... with SLVT tree buffers                             7.24        357.3      dropped: +0.67 mW
... without balancing behind gates                     6.22        584.2      dropped: 516 ps skew, hold -4.5 ps
Every gate ICGx5, leaves up to 16 fF (released)        6.72        397.0      released
... SLVT on feed and core tree (341 cells)             7.07        345.6      dropped: +0.36 mW, undoes the
                                                                              clock saving
... SLVT on the 39 trunk buffers alone                 6.77        374.7      dropped: input registers 36 ps
                                                                              off the mean at SS
... slew aim 55 ps or 75 ps                            6.78, 6.46  391.6,     not taken: within the
                                                                   411.6      estimate's noise
=====================================================  ==========  =========  ===============================

The rows down to the SLVT tree buffers were built before the timer setting above and the first
three at six threads, so their placement differs a little from the others'; the released row and
those below it share one placement. The estimate's spread between runs of one structure with other
placements was about 0.1 mW.

Two findings decided the released structure. Removing the buffers below a gate saves their own
power but moves the bank's wire onto the gate, so it gains least where the gates are busiest; it
still gained 0.4 mW, because every inferred gate and most small gates of the RTL lost a two-level
tree. And whatever made one branch deeper made the tree builder pad every other branch, mostly with
buffers on the core clock, which toggles in nearly every cycle: gates drawn into groups, leaves
with slow edges and a shallower tree below some gates all cost power there.

The released tree
-----------------

Every gate below the root gate is an ``ICGx5``. A gate whose bank loads it with at most 16 fF, pins
and estimated wire, drives it alone: 1,655 gates, every inferred gate among them. The other 414
gates of the RTL drive a tree of one or two levels. The feed, the root gate (``ICGx1``) and the
core clock's tree are the tree builder's, in LVT, with the trunk rule of release 1.0, and the
SRAMs are clocked from the net of their write registers' gate as before. ``make clock-breakdown``
on the release build, with sign-off's parasitics at SS:

==============================  =====  ===========================  =============================
Level                           Cells  Cells used                   Mean share of the insertion
==============================  =====  ===========================  =============================
Feed, port to the root gate     2      BUFx12 (LVT)                 98.8 ps
Root gate                       1      ICGx1                        24.8 ps
Core clock tree                 270    BUFx4, x8, x12 (LVT)         155.2 ps
Gates on the core clock         940    ICGx5                        40.5 ps
Trees below 414 gates           1,438  BUFx4, x8, x12 (LVT)         62.3 ps
Inferred gates below them       1,104  ICGx5                        7.3 ps
Free clock                      74     BUFx4, x8, x12, ICGx5        6.9 ps
Wire to the register pin                                            1.3 ps
==============================  =====  ===========================  =============================

Most registers now sit nine cells from the port (29,005), the rest at eight (40), ten (3,801) and
eleven (769).
The 1.1 tree had ten cells in series to most registers (25,635) and 5,706 tree cells (Sign-off of
the frozen RTL, section Clock tree). The what-if rows of the same report give the price of a
shorter tree: every tree buffer in SLVT would take the mean to 347.4 ps, and every gate as well to
320.2 ps, with setup within a picosecond of the built tree.

``runs/release_1_2_clock.png`` (``make clock-picture``) shows the routed clock nets beside the
layout picture: the free-running feed and core clock in red, the gated nets in yellow. The core
clock reaches every part of the band, the channels and the south gap, because the gates stand
beside their banks.

.. image:: release_1_2_clock.png
   :width: 400

Release 1.1 against release 1.2
-------------------------------

Figures of 1.1 come from its release run (a5b6c90) and its power run above, those of 1.2 from the
release run of 6e7a4ec and the project's scripts on that build. Insertion at SS is
``make clock-breakdown`` with sign-off's parasitics, at FF ``make cell-figures`` with the flow's.

===============================================  ========================  ========================
Figure                                           Release 1.1               Release 1.2
===============================================  ========================  ========================
Tree cells (buffers and gates)                   5,706                     3,829
Buffers below the gates                          3,380                     1,473
Cells in series, port to most registers          10 (25,635 registers)     9 (29,005 registers)
Insertion at SS, min / mean / max                378.6 / 403.3 / 439.4 ps  378.2 / 397.1 / 455.1 ps
Skew at SS                                       60.8 ps                   76.9 ps
Insertion at FF, min / mean / max                216.9 / 237.0 / 259.4 ps  218.9 / 233.7 / 261.9 ps
Skew at FF                                       42.5 ps                   43.1 ps
Sign-off mean arrival, SS / FF                   403.5 / 238.9 ps          397.1 / 237.5 ps
Worst clock-pin slew at TT                       not recorded              57.0 ps (limit 60)
Clock network power, sign-off workload at TT     6.836 mW                  6.451 mW (-5.6%)
Standard-cell power, sign-off workload at TT     17.431 mW                 16.967 mW (-2.7%)
Standard cells, full load / idle / paced (TT)    17.64 / 0.871 / 7.469 mW  17.147 / 0.738 / 7.197 mW
Idle and paced over full load                    4.9% / 42.3%              4.3% / 42.0%
Setup, ``func`` at SS                            +50.156 ps                +70.566 ps
Hold at FF, ``func`` and ``shift``               +6.098 ps                 +6.737 ps
Least hold room at an undriven input, FF         10.6 ps                   10.2 ps
SLVT share of cells                              5.0% of 112,287           4.7% of 109,489
Cells swapped faster by the ECO stage            738                       1,205
Signal wire length                               1.16129e6 um              1.16905e6 um
Clock wire at clock tree synthesis (estimate)    87.1 mm                   83.6 mm
Static IR drop, VDD / VSS                        0.98% / 0.995%            0.82% / 0.82%
===============================================  ========================  ========================

The saving in standard-cell power (0.46 mW at sign-off, 0.49 mW in the project's full-load run) is
the clock's 0.39 mW and the smaller cell count. The ECO stage swapped more cells than in 1.1,
because the routed layout left 172 ends under the stage's 60 ps, against 88 in 1.1. Of the
swaps, 1,111 came in the first round. The layout has 5,195 SLVT cells, against 5,614 in 1.1.

Goals that stay open
--------------------

Three goals of the release are missed, and stand in ``signoff/pending``:

- Clock network power, 6.451 mW against at most 5.127 mW. The core clock alone takes 2.6 mW, for the
  940 gates on it (2.0 pF of clock pins, the same for every gate size), 397 registers, 270 buffers
  and their wire, and it toggles in 98% of the workload's cycles. The structures tried moved its
  share by a few tenths at most. Removing gates from it would change which clock feeds their
  registers, which this release does not do, and at full load most units are busy, so a gate above
  them (an RTL change) would stay open too. Measured later (clock gating record of release 1.3): a
  gate per unit would be open in 66 to 97% of the workload's cycles (17% for the line-buffer
  controller's 18 gates), but parents over rarely loaded banks are open in under 16%, and such a
  hierarchy took 1.41 mW off the clock estimate at the tree stage, which reaches the goal only
  within the estimate's spread. The gated part that remains is mostly the busy banks (ALF pipeline
  and lanes, SAO's output store and the ALF windows, 1.3 mW).
- Standard-cell power, 16.967 mW against at most 15.722 mW, for the same reason: the clock saved
  0.39 mW of the 1.71 mW that the goal needs, and 1.245 mW are still missing. Where the rest goes,
  from the instance table of sign-off's power check in the release run of 6e7a4ec, with the cells
  sorted by their names and kinds (the tree builder's buffers and the gates as the clock tree, which
  gives 6.317 mW there against sign-off's ``clock_power_mw`` of 6.451 mW):

  ====================================================  ======  ========
  Cells                                                 Count   Power
  ====================================================  ======  ========
  Scan flops                                            33,764  6.535 mW
  Clock tree: gates and tree buffers                    3,874   6.317 mW
  Logic at its smallest size                            26,819  1.712 mW
  Buffers and inverters above BUFx2 and INVx1           7,628   1.027 mW
  Buffers and inverters at BUFx2 and INVx1              28,125  0.804 mW
  Logic above its smallest size                         9,279   0.573 mW
  ====================================================  ======  ========

  The flops are already ``SDFHx1`` in RVT but for 1,504, and their power follows how often the RTL
  clocks them. Outside the flops and the clock, only the size of a cell is left to trade: the
  cells above their smallest size carry 1.600 mW, so the missing 1.245 mW would take 78% of all
  their power. ``make power-recovery`` asked the router's ``repair_timing -recover_power 100`` to
  give the spare setup slack of the routed block to power, with sign-off's parasitics of that run,
  keeping 45 ps and, in a second run, 10 ps of setup: it read 16.973 mW at TT before, and resized no
  cell in either run (2026-12-21, on the build of the release run of 6e7a4ec). The same make
  target then sizes by a loop of our own: every cell of logic, buffer or inverter off the clock
  nets that has a smaller size of its kind and flavour (8,675 cells) takes the next smaller size,
  and keeps it where the setup margin and 5 ps of hold stay at its pins. 8,280 kept it, and the
  standard cells read 16.924 mW against 16.973 mW, a saving of 0.049 mW, while the worst setup
  slack fell to +32.1 ps at SS (the pin checks did not hold the margin over the whole pass) and
  hold to +5.0 ps at FF. Without a new placement and route this bounds what a size step gives from
  above, and it is under a twentieth of the 1.245 mW missing, so it was not taken into the flow.
  Pointed at a folder without sign-off's parasitics, the trial stops with an error and gives no
  figure.
- Mean ``clk`` arrival at SS, 397.1 ps against at most 300 ps. The tree builder balances every
  branch against the deepest one (feed, root gate, core tree, a gate and up to two levels below
  it), and the feed alone takes 99 ps to the middle of the die. SLVT on the feed and the core tree
  took 51 ps off at clock tree synthesis for 0.36 mW of clock power, and every tree cell and gate in
  SLVT would reach about 320 ps; both would give back the clock saving, which is the release's aim.

Failures on the way
-------------------

- The first ``git`` commit of the tool hooks also took the staged removal of the 1.1 files, against
  the rule that tool changes stand in commits of their own. It was undone and made again before
  anything else was committed on it.
- SLVT on the 39 trunk buffers alone, after the tree was built, left the input registers of the
  free clock 36 ps off the mean at SS, because the tree builder had balanced them against the
  slower trunk. Building the feed again with the tree builder and its own evening-out round did not
  restore the balance, and the change was dropped.
- The root gate as an ``ICGx5`` gave a layout whose ECO stage stopped at +45.9 ps of setup before
  extraction, against +60.1 ps with the ``ICGx1``, and it was dropped.
- The leaf load of 19.5 fF gave 115.6 ps of slew at a register at SS at clock tree synthesis;
  16 fF gives 57.0 ps at TT on the routed block, against the 60 ps that sign-off allows.

Release run
-----------

Two release runs were made, each in a clean clone beside the lock folder with an empty build
folder, with ``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=6``:

- 78751b2, 2026-12-21 from 17:34 to 18:20 UTC (46 min). In that commit the tree builder's
  leaf-gate option stood in ``flow/pre_cts.tcl``; a8fe0a9 and 9c8af45 moved it into a hook in
  ``tools/``, where the router's own options belong, and 6e7a4ec changed only the README.
- 6e7a4ec, the release commit, 2026-12-21 (UTC) from 19:17 to 20:42 (85 min; the mutant and
  gate-level groups took 74 and 63 min of it).

Both gave the same routed DEF (its SHA-256 without the writer's comment line begins
ae109fb7bb5fae7e), the same views, and the same figures as the build that the record run read.
Each sign-off command ended::

    SIGNOFF FAIL crepe_ilf (not signed off): 31 passed; failed: goals; not applicable: antenna, levels

and ``make signoff: failed: sign-off``, with every project step passed. Under ``--release`` the open
goals count as failed, so the verdict is FAIL where a run without it gives OPEN. The table gives
the run of 6e7a4ec; that of 78751b2 differed only in the groups' times.

============  ==========================================================================================
Check         Result
============  ==========================================================================================
lock          3 of 3, the locked files and pending rows equal the lock
design        14 of 14
bench         16 of 16, 3,249 cycles per CTU
coverage      lines 98.88%, branches 98.33%
mutants       27 of 30 (90%), control 19 of 20 (95%); survivors 9, 17, 19 and 98 as in 1.0 and 1.1
gatesim       24 of 24, synthesized and final netlists from three random starts and all ones
size          2 of 2, 87,340 cells synthesized
equiv         6 of 6, 33,765 registers and 2,403 macro inputs proved
rtl           7 of 7
structure     6 of 6
crossings     8 of 8
frozen        7 of 7, no change to ports, pins, pin order, outline, clock tree, placement or logic
placement     4 of 4, 20,371 um2 of cells
macros        7 of 7
grid          7 of 7
routing       5 of 5, 0 violations, wire 1,169,049 um
power         4 of 4, 70.289 mW (clock 6.451, SRAMs 53.323)
ir            2 of 2, 0.82% on VDD (5.71 mV) and VSS (5.77 mV)
drc           3 of 3, 136 of 676 windows, no marker beyond the 13 rules that stock blocks break
lvs           7 of 7, no device extracted (the kit has no LVS deck)
corners       11 of 11
parasitics    3 of 3
slack         36 of 36, setup +70.566 ps at SS, hold +6.737 ps at FF
clocks        16 of 16, mean arrival 397.1 ps at SS, clock-pin slew 57.0 ps at TT, port skew 44.9 ps
electrical    13 of 13
sdc           21 of 21
constrained   19 of 19
exceptions    3 of 3
rebuilt       3 of 3, the committed LEF and Liberty views equal the built ones
goals         5 of 8; clock power, standard-cell power and arrival open
faults        1 of 1
record        17 of 17, every figure equal to ``runs/signoff.csv``
antenna       N/A, the kit has no antenna rules
levels        N/A, no hardened block below
============  ==========================================================================================

==========================  ==================================================================================
Project script              Result
==========================  ==================================================================================
``make eco``                ECO stage: 21 hold cells, 1,205 cells swapped faster, worst setup 60.1 ps before
                            extraction
``make views``              GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, scan order
``make lef-tracks``         1,323 of 1,323 reserved M7 tracks free
``make footprint``          SIZE and 291 pins equal to those of release 1.1
``make port-views``         0 problems, every arc within 1.0 ps, least undriven hold room 10.2 ps at FF
``make scan-shift``         32 of 32 chains
``make reset-unknown``      0 of 4 control outputs unknown, known from the sixth edge
``make cell-figures``       SLVT 4.7% of 109,489 cells, 99.0% of flops behind gates, port registers 14.8 ps
``make power-figures``      17.147 / 0.738 / 7.197 mW, idle 4.3%, paced stream 42.0%
``make worst-paths``        setup +70.5 ps at SS, hold +6.7 ps at FF, with sign-off's parasitics
``make clock-breakdown``    insertion 378.2 to 455.1 ps at SS, mean 397.1 ps, 3,829 tree cells
==========================  ==================================================================================

CI
--

``bash .ci/run`` in a clean clone of 18291d1, the commit that names the release run of 6e7a4ec, with
an empty home folder and 8 threads ended ``7 passed, 0 failed`` after 5 min 29 s on 2026-12-21:
place (49 s), checks (4 s), equivalence (40 s), early (231 s), floorplan, config and the sign-off
groups lock, design, bench, coverage and mutants (276 s). The same command in a clean clone of
7784741 had taken 3 min 21 s, and in one of 9b2acd3, after the power recovery trial and its
records, it ended ``7 passed, 0 failed`` after 5 min 30 s.

ECO 1.1
=======

Release 1.0 (f3c57f7) was signed off with two weaknesses in its hand-off. Its Liberty views time
the inputs with an ideal edge at the pin, and there hold at FF missed a zero hold budget by 4.8 ps on
the ``clk`` scan inputs, 6.8 ps on the ``ring_clk`` scan input and 1.3 ps on ``ring_in_*``, so the
chip had to drive them through a ``BUFx2``-like cell. And its worst setup slack was +27.8 ps at SS,
on the stage-1 sums of the deblocking filters in RVT and LVT, with SLVT at 4.6% of the cells.

Both are fixed by one ECO on the routed 1.0 database. The RTL, the constraints and the 1.0 flow
scripts are unchanged, so ``make`` still rebuilds the 1.0 database, and ``make eco`` checks that it
does before the ECO reads a copy of it.

The ECO stage
-------------

``make eco`` first rebuilds release 1.0 (``make gds`` in ``build/flow``) and compares the SHA-256 of
its routed DEF, without the writer's comment line, with ``eco/base_layout.sha256``. That digest was
taken from a build of a clean checkout of the tag v1.0, and a rebuild at 0e52f65 gave the same
digest (0d6ccde5...). The LEF and both Liberty views written from that rebuild are byte for byte
the committed 1.0 views. If the digests differ, ``make eco`` stops (``base-digest: FAIL``, seen once
with an altered digest file).

``flow/eco.tcl`` then runs in ``build/eco`` on a copy of the 1.0 database, with the flow's SPEF and
both corners loaded:

- The constraints are those of ``func`` with ``scan_en`` free, so that shift paths are timed too,
  and without the driving cells, so that every input is timed with an ideal edge at its pin.
- For each input the hold room at FF is computed as ``make port-views`` reports it: the mean
  ``clk`` or ``ring_clk`` arrival at FF, less the 8 ps hold uncertainty, the capture clock's latency
  and the hold time, plus the path's early delay. Every input under 10 ps gets ``BUFx2_ASAP7_75t_R``
  cells between the port and the port buffer that the flow put on it, one at a time until the room is
  10 ps. The cells take the sites of the nearest run of fill cells beside the port buffer. Every
  placed cell is locked while they are added, and no placed cell moves.
- The router routes only the nets that the ECO split, beside the ports. The long net from each
  port buffer into the block keeps its wires.
- Every cell on the worst path to each end under 60 ps at SS in ``func`` moves one threshold flavour
  faster, RVT to LVT or LVT to SLVT, registers included and clock network cells excluded. Footprint,
  pins and wires stay, so no net is routed again. Two rounds reached every end. A check of hold at
  FF (paths from registers under 10 ps) found no swapped cell to restore.
- The gaps are refilled with fill cells of new names, the supplies connected and the placement
  checked. The flow's report and GDS steps then write the final database, the SPEF and the GDS.

The script's report (``build/eco/reports/asap7/crepe_ilf/base/eco.txt``) begins::

    start: worst setup 24.2 ps at the slow corner, worst hold from registers 6.6 ps at the fast corner
    hold: ring_in_data[0], 2 cells before input69/A, room 21.1 ps
    hold: scan_in[2], 2 cells before hold15951/A, room 18.9 ps
    hold: scan_in[31], 2 cells before hold29454/A, room 16.9 ps
    hold: 21 cells added, 38 nets to route, 23 fill cells removed
    setup round 1: 88 ends under 60 ps, 709 cells swapped, worst setup 36.5 ps
    setup round 2: 5 ends under 60 ps, 29 cells swapped, worst setup 36.5 ps
    hold round 1: 26 ends under 10 ps at the fast corner, 0 cells restored
    setup: 738 cells faster (12 registers), worst setup 36.5 ps, worst hold from registers 6.6 ps, SLVT 5.04% of cells

Hold cells went on all nine ring inputs, on seven ``clk`` scan inputs (``scan_in[2]``, 3, 6, 8,
10, 20 and 23) and on the ring domain's scan input ``scan_in[31]``. The 738 swaps were 267 RVT to
LVT and 471 LVT to SLVT.

Before and after
----------------

Figures of release 1.0 come from its release run, those of the ECO from the ``--record`` run of the
ECO's build at eb9a557 (``make signoff SIGNOFF_FLAGS=--record``), sign-off figures from the sign-off
command and the rest from the project's scripts in the same run. The release run of a5b6c90 gave
every ECO figure of the table again. Hold room is what the Liberty views leave under a zero hold
budget with the port undriven (``make port-views``), for the worst input of each group.

=============================================  ======================  ======================
Figure                                         Release 1.0             ECO
=============================================  ======================  ======================
Worst setup, ``func`` at SS (sign-off)         +27.8 ps                +50.2 ps
Worst setup, flow's extraction                 +24.2 ps                +36.5 ps
Worst hold at FF, ``func`` and ``shift``       +6.1 ps, +6.1 ps        +6.1 ps, +6.1 ps
Hold room, ``clk`` scan inputs, FF and SS      -4.8 ps, 5.0 ps         10.9 ps, 26.8 ps
Hold room, ``ring_clk`` scan input             -6.8 ps, 0.4 ps         17.0 ps, 51.9 ps
Hold room, ``ring_in_*``                       -1.3 ps, 11.9 ps        10.6 ps, 37.5 ps
Hold room, ``rec_``, ``side_``, ``flt_ready``  18.0 ps at FF           18.0 ps at FF
Cells added                                    none                    21 ``BUFx2_ASAP7_75t_R``
Cells swapped to a faster flavour              none                    738 (267 to LVT, 471 to SLVT,
                                                                       12 of them registers)
Nets routed again (sign-off ``frozen``)        none                    38 (17 split, 21 new)
SLVT share of logic cells                      4.6%                    5.0%
Total power, ``workload`` at TT (sign-off)     70.74 mW                70.76 mW
Standard cells at full load, idle, paced       17.62, 0.864, 7.460 mW  17.64, 0.871, 7.469 mW
Idle and paced stream over full load           4.9%, 42.3%             4.9%, 42.3%
Static IR drop, VDD and VSS                    0.98%, 0.995%           0.98%, 0.995%
=============================================  ======================  ======================

The worst setup end is now the enable of the row loader's chunk gate
(``u_dbk.u_rowload.u_gate_chunk.u_icg``, +50.2 ps), whose cone is SLVT from its launching register
on; the ICG's own 68 ps setup time at SS and its early clock make it the limit. The ECO keeps the
gate's flavour, because it is a cell of the clock tree. Next come the enables of the gates that
``flt_ready`` reaches (+58.2 ps and more) and of an inferred gate on the row loader's cone
(+58.4 ps). The flow's own timing puts the first ALF lane stage and the deblocking stage-1 sums,
the ends of release 1.0, at +60 ps and more.

What failed on the way
----------------------

- The first version opened an incremental global route around the edits and put the hold cells
  beside the first flop. The router then rewired 3,486 nets, and the legalizer inside the buffer
  insertion moved 1,500 placed cells and 112 clock buffers by one or two sites. Sign-off's frozen
  check failed on ``clock_tree`` (112 changes) and ``placement`` (1,500). We traced the moves to the
  insertion, which legalizes around a new cell, and locked every placed cell while cells are added.
- With the hold cells at the first flop, each split net was the long one from the port buffer across
  the block, and routing it again rewired some 3,300 nets that it crossed, most of them 80 um or
  more from any edit. With the cells between the port and its port buffer only the short nets
  beside the port change. In that version the buffer insertion still moved 49 fill cells by a few
  sites, and the router moved 18 nets beside them (the ``clk`` trunk and ``scan_en`` among them).
  With every placed cell locked, no cell moved and the router changed only the 17 nets that the ECO
  split, besides the 21 new ones.
- ``filler_placement`` named its new fill cells after the removed ones, so 49 names of the start
  stood for cells in other places. New fill cells now take the prefix ``ECO_FILLER_``.
- We first listed the 23 removed fill cells under ``[frozen] except``, but the placement check does
  not count fill cells, and ``except`` names that match no change fail the check. The list is gone.
- ``make final-timing`` passed with a crashed session, because its report went through ``tee``. The
  Makefile now runs every recipe with ``pipefail``.
- A check of the ECO configuration in CI with ``--only lock`` judged nothing in a checkout without
  the lock folder beside it, and failed. CI reads the configuration with ``signoff validate``.

The ``--record`` run
--------------------

We ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=6`` in the working checkout at
eb9a557, with the 1.0 build kept. ``make eco`` found the 1.0 digest, rebuilt the ECO, and every
project script passed. The sign-off command ended::

    SIGNOFF FAIL crepe_ilf_eco (not signed off): 27 passed; failed: gatesim, size, equiv, rebuilt; not applicable: antenna, levels, record

Its ``frozen`` check passed 7 of 7 items (21 cells added, 738 resized, none moved or removed, 38
nets routed again), ``slack`` 36 of 36 and ``goals`` 5 of 5. gatesim, size and equiv failed
because the configuration named the synthesized netlist in the ECO's build, where there is none;
it now names the netlist of release 1.0, which the ECO does not change. rebuilt failed because
the ECO's views were not committed yet; they were copied from this build during the run. A second
run with ``--only size,rebuilt --record`` then passed both and recorded ``synth_cells``. gatesim
and equiv were not run again before the release run, which ran both and passed them.

Release run
-----------

Release 1.1 is commit a5b6c90. We cloned it into an empty folder beside the lock folder of the
specification, linked an empty build folder and ran
``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=6``. The run rebuilt release 1.0 from
the RTL to the GDS, found its routed DEF equal to ``eco/base_layout.sha256``, ran the ECO on a copy,
drew the layout picture and the density map, wrote the ECO's views and checked them, ran the scan
shift, reset, cell, clock and power scripts and the whole sign-off command on
``signoff/crepe_ilf_eco.toml`` with its release bars, then timed the worst paths and the clock tree
with the sign-off run's parasitics. It started at 15:06 UTC on 21 December 2026 and ended at 15:48, after 42 min.

The last line of the sign-off command was::

    SIGNOFF PASS crepe_ilf_eco: 32 passed; not applicable: antenna, levels

and ``make signoff`` ended with ``make signoff: every step passed``. ``signoff/pending`` is empty.

An earlier release run of the same commit, from a clone in a folder with no lock folder beside it,
ran from 13:51 to 14:52 UTC and ended ``SIGNOFF PASS crepe_ilf_eco: 31 passed; not applicable: lock,
antenna, levels``: its lock check had nothing to compare. Every other check passed there too,
and every figure but the simulator's run time equalled those of the run above. We kept the
second run as the release run because its lock check compared the project's copy of the locked
limits.

Sign-off table
~~~~~~~~~~~~~~

===========  ======  ============================================================================
Check        Result  Items and figures
===========  ======  ============================================================================
lock         PASS    1 of 1, the project's locked limits equal the specification's lock
design       PASS    14 of 14
bench        PASS    16 of 16, 3,249 cycles per CTU
coverage     PASS    98.9% of lines, 98.3% of branches
mutants      PASS    27 of 30 caught (90%, at least 85), 19 of 20 in control logic (95%);
                     survivors 9, 17, 19 and, in the control draw, 98, each argued in the
                     testbench notes (Mutant draw)
gatesim      PASS    24 of 24, the 12 tests on the synthesized and on the ECO's routed netlist
size         PASS    2 of 2, 87,340 cells after synthesis
equiv        PASS    6 of 6, the ECO's netlist against the synthesized one, with ``scan_en`` at 0
rtl          PASS    7 of 7
structure    PASS    6 of 6
crossings    PASS    8 of 8, 215 crossings
frozen       PASS    7 of 7: ports, pins, pin order, outline, clock tree, placement and logic of
                     release 1.0; 21 cells added, 738 resized, none moved or removed, 38 nets
                     routed again
placement    PASS    4 of 4, die 64,537.8 um2, cells 20,527 um2
macros       PASS    7 of 7
grid         PASS    7 of 7
routing      PASS    5 of 5, 1.161 m of wire, no router violation
power        PASS    4 of 4, 70.76 mW on the ``workload`` run at TT
ir           PASS    0.98% on VDD (6.89 mV), 0.995% on VSS (6.96 mV), at most 3%
drc          PASS    3 of 3; 136 of 676 windows drawn, 77,192 markers in 13 rules that stock
                     blocks break too, none in any other rule
lvs          PASS    7 of 7, traced from the GDS's metal and vias (the kit has no LVS deck)
corners      PASS    11 of 11
parasitics   PASS    3 of 3
slack        PASS    36 of 36; setup +50.2 ps (``func``, SS), hold +6.1 ps (FF, both modes)
clocks       PASS    16 of 16
electrical   PASS    13 of 13
sdc          PASS    21 of 21
constrained  PASS    19 of 19, 143,434 endpoints timed
exceptions   PASS    3 of 3, 14 exceptions on 432 endpoints
rebuilt      PASS    3 of 3, the committed ECO LEF and both Liberty views equal the rebuilt ones
goals        PASS    5 of 5: 3,249 cycles per CTU (at most 3,300), die 64,538 um2 (at most
                     64,538), setup +50.156 ps (at least +38), hold +6.098 ps in ``func`` and
                     in ``shift`` (at least +6.098)
faults       PASS    1 of 1, the planted stale-row fault fails the bench
record       PASS    16 of 16, every figure within its tolerance of ``runs/signoff.csv``
antenna      N/A     the kit has no antenna rules
levels       N/A     no macro is a hardened block with a GDS and no netlist
===========  ======  ============================================================================

Project scripts
~~~~~~~~~~~~~~~

==========================================  ===================================================
Script                                      Result
==========================================  ===================================================
``make base-digest``                        the rebuilt 1.0 DEF has the digest of release 1.0
``make eco``                                21 cells added, 738 swapped, flow's setup +36.5 ps
``make final-timing`` (flow extraction)     setup +36.5 ps at SS, hold +6.1 ps at FF
``make lef-tracks``                         1,323 of 1,323 reserved M7 tracks free end to end
``make port-views``                         0 problems; setup and hold arcs within 0.05 ps,
                                            clock to output within 1.4 ps; least hold room
                                            undriven 10.6 ps at FF (``ring_in_*``), 26.8 ps
                                            at SS (``clk`` scan inputs)
``make scan-shift``                         32 of 32 chains, the ``scan_en`` rule held
``make reset-unknown``                      0 of 4 control outputs unknown from edge 6
``make cell-figures``                       SLVT 5.0% of 112,287 cells, gated flops 99.0%,
                                            port registers 20.9 ps (SS) and 10.6 ps (FF) from
                                            the mean, 22 clock gates named beside them
``make power-figures``                      full load 17.64 mW of cells and 26.31 mW of SRAMs;
                                            idle 4.9%, paced stream 42.3% of full load
``make worst-paths``                        setup +42.9 ps at SS, hold +6.1 ps at FF; see below
``make clock-breakdown``                    insertion 378.8 to 439.5 ps at SS, mean 403.5 ps
==========================================  ===================================================

The rebuilt check found the committed LEF and both Liberty views of the ECO equal to the ones that
this run wrote, the frozen check held the start database of release 1.0, and the record check
found the run's figures within 2% of the ``crepe_ilf_eco`` rows of ``runs/signoff.csv``. The layout
equals that of the ``--record`` run at eb9a557, because the flow and the ECO give the same result at
their pinned thread count. The layout picture of this build is byte for byte the one of release 1.0
(``runs/release_layout.png``), since the picture draws registers and macros and the ECO moved
none; its density map is ``runs/release_1_1_density.png``.

``make worst-paths`` reads the worst setup end, the enable of
``u_dbk.u_rowload.u_gate_chunk.u_icg``, at +42.9 ps where sign-off reads +50.2 ps from the same
parasitics, and the enable of ``clockgate$_417``, on the same cone, at +51.1 ps against +58.4 ps.
On the first, the launch and capture clocks, the setup time, the uncertainty and the pessimism
credit agree; the data path is 7.3 ps longer in the project's session, and the difference lies in
two cells, ``_133701_`` (``AO221x1_ASAP7_75t_SL``, 37.0 ps against 33.7 ps) and ``_133727_``
(``AO32x1_ASAP7_75t_SL``, 47.1 ps against 43.5 ps), at the same load and output slew in both
reports. We did not find the cause. The enables that ``flt_ready`` reaches read 1.5 ps better in the
project's session (+59.7 ps against +58.2 ps). Both readings of the worst end are above the goal of
+38 ps; the goal judges the sign-off figure. In release 1.0 the two readings of the worst end were
equal (+27.8 ps), on a register-to-register path of RVT and LVT cells.

CI
--

``bash .ci/run`` in a clean clone of e405343, the commit that declares release 1.1, with an
empty home folder and 8 threads, ended ``7 passed, 0 failed`` after 3 min 14 s (16:03 to 16:06
UTC), with no sign-off run beside it. A first try from an emptied environment failed 5 steps:
without the machine's ``FLOW_HOME`` the kit's libraries were not found. CI keeps the machine's
environment and needs only the home folder to be empty.

Port registers
--------------

The clock report finds 225 sequential cells within six cells of a data port and times 203 of them
against the mean arrival. ``make cell-figures`` now names the other 22 and fails if any is not a
clock gate. They are the inferred clock gates ``clockgate$_75`` to ``clockgate$_96``
(``ICGx1_ASAP7_75t_R``), whose enables ``flt_ready`` reaches within two or five cells. They are not
registers, launch and capture no port data, and need no check against the mean arrival. Their
enables are timed as gating checks, the worst of them +58.2 ps at SS (``clockgate$_81``).

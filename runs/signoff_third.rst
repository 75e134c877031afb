Sign-off of the frozen RTL
==========================

The frozen RTL (224b374) had passed every check of its first whole sign-off run that ended, but
that run was stopped before mutants and its own drc finished, so it had no verdict. Three runs
followed, all on the same layout, because the flow gives the same result at its pinned thread
count.

=========================================  ========  =============================================
Run                                        Commit    Outcome
=========================================  ========  =============================================
``make signoff SIGNOFF_FLAGS=--record``,   2286ac0   flow, views and every project script passed;
clean checkout, empty build                          the sign-off run passed its first 17 checks
                                                     and was then killed by the kernel for want
                                                     of memory, with the release run beside it
``signoff run --only`` of the eight        on the    8 passed; wrote ``runs/signoff.csv``
groups that give the recorded figures,     same
``--record``                               build
``make signoff SIGNOFF_FLAGS=--release``,  f3c57f7   SIGNOFF PASS, 31 passed (Release 1.0 record)
clean checkout, empty build
=========================================  ========  =============================================

2286ac0 adds the frozen outline to the specification's limits as a goal (``die_area_um2`` at most
64,538 um2). f3c57f7 adds the stage stamps, the views' checks, the pictures, the path and clock
scripts and the recorded figures, and changes no RTL, constraint value or layout script that the
layout depends on. The verdict of the frozen RTL is therefore the release run's, and its sign-off
table stands in the Release 1.0 record.

Project scripts
---------------

From the ``--record`` run on 2286ac0; the release run gave the same figures.

==============================================  ===============================  ===============
Figure                                          Measured                         Limit
==============================================  ===============================  ===============
Setup, flow extraction, SS (``final-timing``)   +24.2 ps                         met
Hold, flow extraction, FF                       +6.6 ps                          met
Scan chains passing the shift simulation        32 of 32
Control outputs unknown after reset             0 of 4
SLVT share of 112,266 logic cells               4.6%                             at most 35%
Flops behind clock gates                        99.0% (33,410 of 33,764)         at least 90%
Utilization of the core outside the macros      54.4%                            53% planned
Insertion of ``clk``, SS                        378.8 to 436.6 ps, mean 403.4
Port registers from the mean, SS and FF         20.9 ps and 10.6 ps              at most 30 ps
Full load, standard cells (workload)            17.62 mW
Idle over full load                             4.9% (0.864 mW)                  at most 15%
Paced stream over full load                     42.3% (7.460 mW)                 at most 45%
==============================================  ===============================  ===============

The margins are those of the frozen build (clean checkout of 0af6eea): the layout is the same,
because the flow gives the same result at its pinned thread count, and none was traded for area or
power.

Worst paths
-----------

``make worst-paths`` times the routed block one corner and one mode a session, in the order that
the sign-off command uses, here with the release run's own parasitics. It gives the sign-off slacks
exactly, with the same endpoints in the same order. ``make final-timing``, which reads the flow's
own extraction, gives +24.2 ps and +6.6 ps on the same layout. The sign-off extraction has 7.5%
less net capacitance, which makes the worst setup path 4.7 ps faster.

Setup at SS in ``func``. Cells are those between the two flops, and logic counts the ones that
are not buffers or inverters.

=====  =====  =====  ============================================  ==============================================
Slack  Cells  Logic  Start and end                                 Cause
=====  =====  =====  ============================================  ==============================================
+27.8  18     15     ``u_dbk.u_output.r_support[21]`` to           stage-1 medium-filter sum of deblocking lane 0,
                     ``g_lane[0].u_filter.s1_medium_q[8]``         carry-save adders ending in a ripple of nine
                                                                   full adders
+30.1  17     15     the same start, ``s1_medium_q[9]``            the same sum, next bit
+32.0  17     14     ``u_dbk.u_vertical.group_p[0]`` to            stage-1 weak-filter sum of the vertical edge,
                     ``u_filter.s1_weak_q0[9]``                    the same ripple
+34.4  17     14     the same start, ``s1_weak_q0[8]``             the same sum, next bit
+35.3  20     16     the same start, ``s1_weak_q0[7]``             the same sum
=====  =====  =====  ============================================  ==============================================

Hold at FF gives the same five paths in ``func`` and in ``shift``. Each is a scan hop with no cell
between the flops, into a flop of another unit whose clock arrives 35 to 43 ps later through
another gate. They stay in ``func`` because the kit's scan flops check hold on SI without a
scan-enable condition.

=====  ==========================================================================
Slack  Start and end
=====  ==========================================================================
+6.1   ``u_param.g_bank[0].g_set[4].taps[52]`` to ``u_lbc.g_bank[2].write_data_q[243]/SI``
+7.7   ``u_param.par_own[3]`` to ``u_dbk.u_rowstore.write_data[78]/SI``
+7.7   ``u_param.par_own[48]`` to ``u_sao.set_sao[28]/SI``
+8.1   ``u_param.g_bank[0].g_set[1].centre[2]`` to ``u_lbc.g_bank[2].capture_q[221]/SI``
+8.1   ``u_lbc.g_bank[8].capture_q[159]`` to ``u_sao.g_slot[1].row[18][6]/SI``
=====  ==========================================================================

Lines of the worst setup path, from ``make worst-paths`` in the release run:

::

     1   16.0   21.4   29.6   35.3 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
     ...
                32.4    1.8  426.9 ^ u_dbk.u_output.r_support[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
     2    2.6   39.0   62.2  489.1 ^ u_dbk.u_output.r_support[21]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     1    1.9   73.6   47.7  567.3 ^ _120027_/CON (FAx1_ASAP7_75t_L)
     1    1.4   57.0   74.3  641.6 v _120028_/SN (FAx1_ASAP7_75t_L)
     ...
     2    2.4   87.8   53.7 1019.1 ^ _141443_/CON (FAx1_ASAP7_75t_L)
     ...
     1    0.6   17.4   14.0 1260.3 ^ _141955_/Y (INVx1_ASAP7_75t_L)
                             1260.3   data arrival time
     ...
                28.4    1.1 1323.1 ^ u_dbk.u_output.g_lane[0].u_filter.s1_medium_q[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                      -30.0 1293.1   clock uncertainty
                       26.5 1319.5   clock reconvergence pessimism
                      -31.4 1288.1   library setup time
                              27.8   slack (MET)

Of the 75 endpoints with less than 60 ps of setup slack, 56 are stage-1 registers of the three
deblocking filters and 13 are in the ALF lanes. Their paths run 14 to 17 cells of full-adder ripple
and decode in RVT and LVT, while SLVT is only 4.6% of the cells against a limit of 35%. The flow's
setup repair stopped as soon as the slack was positive.

**The change that would gain the most setup margin next** is a setup repair with a margin of about
60 ps that may use SLVT on those cones. Swapping the 659 cells of the paths to those 75 endpoints in
a scratch session (wires kept, hold not timed again) took the worst setup slack from +27.8 to
+42.9 ps. It then stops at a clock-gate enable in the deblocking row loader
(``u_dbk.u_rowload.u_gate_chunk/ENA``, +40.0 ps, already SLVT), which is checked at the gate's clock
pin 155 ps ahead of its registers, and past which only a shorter tree under the gates helps.

Clock tree
----------

``make clock-breakdown`` traces ``clk`` from its port through every buffer and gate to the
registers, at SS with the release run's sign-off parasitics. Registers see 378.6 to 439.4 ps, mean 403.3 ps
(42.8% of the period), through 5,706 tree cells.

==================================  =====  =============================  ============  ==================
Level                               Cells  Cells used                     Share of the  Registers that
                                                                          mean (ps)     pass
==================================  =====  =============================  ============  ==================
Feed, south port to the root gate   2      BUFx12 (LVT)                   89.6          33,615
Root gate                           1      ICGx1                          24.6          32,846
Root gate's tree, four levels       192    BUFx4, x8, x12 (LVT)           168.4         32,846
Unit, lane and group gates          940    ICGx1 (480 of the RTL, 460     31.3          32,449
                                           inferred)
Each gate's own tree, two levels    2,228  BUFx4, x8, x12 (LVT)           71.4          26,640
Inferred gates below them, leaves   2,203  ICGx1, BUFx4                   9.9           5,702
Free clock (input registers,        140    BUFx4, x8, ICGx1               7.2           769
synchronizers), padding included
Wire to the register pin                                                  1.0           33,615
==================================  =====  =============================  ============  ==================

Most registers sit ten cells from the port (25,635), the rest at 9, 11 and 12. Of the 403 ps, 52 ps
is wire; the rest is cells in series. The clear cause of the length is that the tree builder gives
every gated net a tree of its own and stacks them: four buffer levels under the root gate, which
drives 940 gates and about 400 registers across the die, then a root buffer and a leaf under each
gate. Every gate of the RTL hangs directly off the root gate's tree, so the RTL's three levels of
gating are two in the netlist, and synthesis adds a third under a few of them.

A shorter tree is within reach on this floorplan, but it gains little setup. Launch and capture
share the feed and the first levels, and the derate charges only the rest (210 to 230 ps a side on
the worst path), so a tree 100 ps shorter gains about 10 ps. Timing the clock paths with no derate
at all, which no tree can beat, gives +43.1 ps. Swapping the tree's buffers and gates to SLVT in a
scratch session cut the mean insertion to 326.5 ps and gained 7.2 ps. Moving the clock pin to the
centre or the root gate elsewhere gains nothing, because the feed is common to every path and port
budgets count from the mean arrival. The change was therefore not tried in this milestone: the
setup repair above gains more for less risk. The port registers stay within 30 ps of the mean at
both corners either way.

Findings answered
-----------------

================================================  ==========================================================
Finding                                           Answer
================================================  ==========================================================
The README picture was mostly the M8 and M9       ``make routed-picture`` now hides the supply mesh, routing
supply mesh                                       and physical cells, labels the nine SRAMs by their role
                                                  (L0 to L4 luma, C0 to C3 chroma) and colours each unit's
                                                  registers, at 500 px. ``make density-map`` draws the
                                                  placement density (``runs/release_density.png``). The
                                                  picture showed that the placer put SAO in the south gap and
                                                  most of the parameter store in the luma channels; the
                                                  specification now says so.
A run record named one of the team's tools        The IR paragraph of the second route record now speaks of
                                                  the router's power-grid analysis.
The multicycle on ``scan_en`` had no proof or     The specification states the tester's rule (Clocks, resets
assertion                                         and modes), and the scan shift simulation asserts that no
                                                  rising edge of ``clk`` comes within ten core periods of a
                                                  change of ``scan_en``. It passes 32 of 32 chains and, with
                                                  ``--scan-en-wait-ns=2``, fails on the assertion twice.
Stages reran on file dates                        Each stage depends on a stamp of its inputs' content and
                                                  settings. A fresh clone beside a kept build ran no stage, a
                                                  changed placement hook reran placement only, and an empty
                                                  build folder rebuilds everything, as this run did.
================================================  ==========================================================

Failures met on the way
-----------------------

- The first whole run with ``--record`` on 2286ac0 was killed by the kernel's out-of-memory killer
  after 1 h 38 min of its sign-off run (``Killed``, 11.5 GB taken from the sign-off command's main
  process), because the release run had been started beside it. Each whole run of this block holds
  about 12 GB in its main process and up to 20 GB more in its workers, so two do not fit in 47 GB.
  Its flow, views and project scripts had all passed, and its sign-off run had passed 17 checks.
  The release run then ran alone and passed. Only one whole sign-off run is started at a time
  from now on.
- Nothing else failed, and ``signoff/pending`` stayed empty.


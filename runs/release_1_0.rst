Release 1.0
===========

Release 1.0 is commit f3c57f7. We cloned it into an empty folder, linked an empty build folder and
ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=6``. The run rebuilt the block
from the RTL to the GDS, drew the layout picture and the density map, wrote the hand-off views and
checked them, ran the scan shift, reset, cell, clock and power scripts and the whole sign-off
command with its release bars, then timed the worst paths and the clock tree with the sign-off
run's parasitics. It started at 05:46 and ended at 08:00, after 2 h 15 min.

The last line of the sign-off command was::

    SIGNOFF PASS crepe_ilf: 31 passed; not applicable: frozen, antenna, levels

and ``make signoff`` ended with ``make signoff: every step passed``. ``signoff/pending`` is empty, and
the release bars left nothing open.

Sign-off table
--------------

===========  ======  ============================================================================
Check        Result  Items and figures
===========  ======  ============================================================================
lock         PASS    2 of 2, the locked limits with the outline goal
design       PASS    14 of 14
bench        PASS    16 of 16, 3,249 cycles per CTU
coverage     PASS    98.9% of lines (2,648 of 2,678), 98.3% of branches (1,292 of 1,314)
mutants      PASS    27 of 30 caught (90%, at least 85), 19 of 20 in control logic (95%); survivors
                     9, 17 and 19, each argued in the testbench notes (Mutant draw)
gatesim      PASS    24 of 24
size         PASS    2 of 2, 87,340 cells after synthesis
equiv        PASS    6 of 6, with ``scan_en`` at 0
rtl          PASS    7 of 7
structure    PASS    6 of 6
crossings    PASS    8 of 8
placement    PASS    4 of 4, die 64,537.8 um2, cells 20,526 um2
macros       PASS    7 of 7
grid         PASS    7 of 7
routing      PASS    5 of 5, 1.161 m of wire
power        PASS    4 of 4, 70.74 mW on the ``workload`` run at TT
ir           PASS    0.98% on VDD (6.89 mV), 0.995% on VSS (6.96 mV), at most 3%
drc          PASS    3 of 3; 136 of 676 windows drawn, 77,193 markers in 13 rules that stock
                     blocks break too, none in any other rule
lvs          PASS    7 of 7, traced from the GDS's metal and vias (the kit has no LVS deck)
corners      PASS    11 of 11
parasitics   PASS    3 of 3
slack        PASS    36 of 36; setup +27.8 ps (``func``, SS), hold +6.1 ps (FF, both modes)
clocks       PASS    16 of 16
electrical   PASS    13 of 13
sdc          PASS    21 of 21
constrained  PASS    19 of 19, 143,434 endpoints timed
exceptions   PASS    3 of 3, 14 exceptions on 432 endpoints
rebuilt      PASS    3 of 3, the committed LEF and both Liberty views equal the rebuilt ones
goals        PASS    2 of 2, 3,249 cycles per CTU (at most 3,300), die 64,538 um2 (at most 64,538)
faults       PASS    1 of 1, the planted stale-row fault fails the bench
record       PASS    16 of 16, every figure equal to ``runs/signoff.csv``
frozen       N/A     the configuration freezes nothing
antenna      N/A     the kit has no antenna rules
levels       N/A     the block has no level above or below it
===========  ======  ============================================================================

Project scripts
---------------

==========================================  ===================================================
Script                                      Result
==========================================  ===================================================
``make final-timing`` (flow extraction)     setup +24.2 ps at SS, hold +6.6 ps at FF
``make lef-tracks``                         1,323 of 1,323 reserved M7 tracks free end to end
``make port-views``                         0 problems; setup and hold arcs within 0.05 ps,
                                            clock to output within 1.4 ps
``make scan-shift``                         32 of 32 chains, the ``scan_en`` rule held
``make reset-unknown``                      0 of 4 control outputs unknown from edge 6
``make cell-figures``                       SLVT 4.6%, gated flops 99.0%, utilization 54.4%,
                                            port registers 20.9 ps (SS) and 10.6 ps (FF) from
                                            the mean
``make power-figures``                      full load 17.62 mW of cells and 26.31 mW of SRAMs;
                                            idle 4.9%, paced stream 42.3% of full load
``make worst-paths``                        setup +27.8 ps, hold +6.1 ps, as sign-off
``make clock-breakdown``                    insertion 378.6 to 439.4 ps at SS, mean 403.3 ps
==========================================  ===================================================

The rebuilt check found the committed LEF and both Liberty views equal to the ones that this run
wrote, and the record check found the run's figures within 2% of ``runs/signoff.csv``. The layout,
and so every figure, equals that of the run with ``--record`` on 2286ac0 (Sign-off of the frozen
RTL), because the flow gives the same result at its pinned thread count.

Failures met on the way
-----------------------

Nothing failed in this run. Before it, the whole run with ``--record`` on 2286ac0 was killed for
want of memory while this run was starting beside it (Sign-off of the frozen RTL). This run then
ran alone, with at most 29 GB of the 47 GB in use at the one-minute samples taken.

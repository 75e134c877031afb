Second whole sign-off run
=========================

The whole sign-off command ran on the routed block ``r4`` of the second route
(``runs/route_second.rst``): RTL of b4dc2dc, flow and bench of d96fe8b, in both modes at SS, TT and
FF with parasitics extracted from the final layout. It ended in SIGNOFF PASS, the first for this
block, in 8,901 s on 4 jobs::

  signoff run signoff/crepe_ilf.toml -D build=build/pnr/r4 -j 4 --record --out build/lead/so_r4
  SIGNOFF PASS crepe_ilf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The level is flat, so these timing figures are the flat timing of the block.

===========  ======  ============================================================================
Check        Result  Items and figures
===========  ======  ============================================================================
lock         PASS    2 of 2
design       PASS    14 of 14
bench        PASS    16 of 16, ``bench_ctu_cycles`` 3,249 (at most 3,300)
coverage     PASS    98.9% of lines, 98.3% of branches
mutants      PASS    28 of 30 caught (93.3%), 19 of 20 in control logic (95%)
gatesim      PASS    24 of 24, synthesized and final netlists from three random starts and all ones
size         PASS    86,851 cells after synthesis against 150,000
equiv        PASS    6 of 6
rtl          PASS    7 of 7; 484 of 104,309 compare points rest on 20,000 random cycles
structure    PASS    6 of 6
crossings    PASS    8 of 8
placement    PASS    4 of 4, 111,396 placed cells, 20,460 um2 of cells
macros       PASS    7 of 7
grid         PASS    7 of 7
routing      PASS    5 of 5, 1,192,098 um of signal wire, no router violation
power        PASS    71.4 mW on the workload, of which 53.3 mW in the SRAMs
ir           PASS    1.00% on VDD, 0.79% on VSS (limit 3%)
drc          PASS    136 of 676 windows, no marker beyond the rules that stock blocks break
lvs          PASS    7 of 7 (metal and vias traced to the cells' pins; the kit has no LVS deck)
corners      PASS    11 of 11
parasitics   PASS    3 of 3
slack        PASS    36 of 36, setup +15.3 ps (``func``, SS), hold +7.1 ps (FF)
clocks       PASS    16 of 16, skew 64.5 ps, port registers 42.4 ps apart, clock slew 27.5 ps
electrical   PASS    13 of 13
sdc          PASS    21 of 21
constrained  PASS    19 of 19
exceptions   PASS    3 of 3, 14 exceptions over 432 endpoints
goals        PASS    1 of 1
===========  ======  ============================================================================

The drc check counted 75,075 markers in twelve rules that stock blocks break as well, which it does
not judge (most of them V5.M6.AUX.2, V4.M5.AUX.2, M1.S.2 and LIG.S.4-5). No marker of M6.W.2 or
V7.M7.EN.1 is left after the six-row stacks. The raw window reports of the first run also held
markers of M4.W.5, M5.W.5, V1.M2.EN.2 and GCUT.AUX.1, on router patches and cell edges; none of
them is among the markers that this run counted. The windows are drawn anew for each run, and the
other 540 windows of the die were not checked.

What the pass does not cover
----------------------------

Our own figures on the same RTL missed one target. On the routed block ``r2``, which has the RTL of
b4dc2dc as ``r4`` has, standard-cell power in the stream paced to 4K60 was 53.5% of full load
against 45%. The root clock gate stayed open in 38,649 of 40,046 cycles of the pace run, while the
stages only waited for the next CTU. The RTL was changed for it at 224b374 (S6 in the design
review), and the rerun of all figures on a clean checkout of 0af6eea is below. The block that
``r4`` signed off is therefore not the frozen RTL.

Frozen RTL
----------

A clean checkout of 0af6eea, with the RTL of 224b374, was built and checked with the steps of
``make signoff``: ``make gds``, ``final-timing``, ``routed-picture``, ``scan-shift``,
``reset-unknown``, ``cell-figures`` and ``power-figures``, each of which passed. Its figures:

==============================================  ===============================  ===============
Figure                                          Measured                         Limit
==============================================  ===============================  ===============
Setup, extracted, SS (``make final-timing``)    +24.2 ps                         met
Hold, extracted, FF                             +6.6 ps                          met
Scan chains passing the shift simulation        32 of 32
Control outputs unknown after reset             0 of 4
SLVT share of 112,266 logic cells               4.6%                             at most 35%
Flops behind clock gates                        99.0% (33,410 of 33,764)         at least 90%
Utilization of the core outside the macros      54.4%                            53% planned
Insertion of ``clk``, SS                        378.8 to 436.6 ps, mean 403.4
Insertion of ``clk``, FF                        216.9 to 259.4 ps, mean 237.0
Skew over all registers, SS and FF              57.9 ps and 42.5 ps
Port registers from the mean, SS and FF         20.9 ps and 10.6 ps              at most 30 ps
Full load, standard cells (workload)            17.62 mW
Idle over full load                             4.9% (0.864 mW)                  at most 15%
Paced stream over full load                     42.3% (7.460 mW)                 at most 45%
==============================================  ===============================  ===============

Power is at the typical corner with the extracted parasitics, from gate-level runs of the
workload, idle and pace bench runs on the routed netlist. The SRAMs draw 26.3 mW at full load and
12.4 mW in the paced stream, against 26.0 mW before the change, because their clocks now stop
with the root gate. 

Sign-off on the frozen RTL
--------------------------

A whole sign-off run on the same checkout (``signoff run signoff/crepe_ilf.toml -j 4 --record``,
started at 01:08) had not ended when this record was written. Every check that had ended passed,
and a run of the drc group alone (``--only drc -j 8``, 1,532 s) passed on the same GDS. Still
running at this commit: mutants and the whole run's own drc, so there is no verdict yet.

===========  ======  ============================================================================
Check        Result  Items and figures
===========  ======  ============================================================================
lock         PASS    2 of 2
design       PASS    14 of 14
bench        PASS    16 of 16 (the stale case before ae768eb)
coverage     PASS    3 of 3
size         PASS    2 of 2, 87,340 cells after synthesis
equiv        PASS    6 of 6
rtl          PASS    7 of 7
structure    PASS    6 of 6
crossings    PASS    8 of 8
placement    PASS    4 of 4
macros       PASS    7 of 7
grid         PASS    7 of 7
routing      PASS    5 of 5
power        PASS    4 of 4
ir           PASS    0.98% on VDD, 0.99% on VSS
lvs          PASS    7 of 7
corners      PASS    11 of 11
parasitics   PASS    3 of 3
slack        PASS    36 of 36, setup +27.8 ps (``func``, SS), hold +6.1 ps (FF)
clocks       PASS    16 of 16
electrical   PASS    13 of 13
sdc          PASS    21 of 21
constrained  PASS    19 of 19
exceptions   PASS    3 of 3
drc          PASS    separate run: 136 of 676 windows, no marker beyond the 13 rules that stock
                     blocks break (77,193 markers there)
mutants      --      still running
gatesim      PASS    24 of 24
===========  ======  ============================================================================

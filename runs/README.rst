Runs
====

We keep one row for each run that decided something. Timing before the clock tree uses ideal
clocks and wires estimated from placement. Setup is at the slow corner (SS, 0.63 V, 100 C) and
hold at the fast corner, both with 5% derates and the SRAMs' typical view derated by 10%, so
every figure that rests on the SRAM is an estimate. After the clock tree the clocks are
propagated. Rows that end in detailed routing give timing at global route, with the router's own
count of violations, and rows that reach the GDS give timing with extracted parasitics.
Overflow counts gcell edges with no track left.

==============================================  =======  ===================================  =========  =========  =========  ========  =======  =========================================
Run                                             Commit   Stage                                WNS (ps)   TNS (ps)   Hold (ps)  Overflow  DRC      Area
==============================================  =======  ===================================  =========  =========  =========  ========  =======  =========================================
`First placement <trial_placement.rst>`_        1bc045c  placement, scan chains too long      not timed  not timed  not timed  not run   not run  252.8 x 253.0 um die
`Trial placement <trial_placement.rst>`_        daa974d  placement                            -45.9      -178.0     -6.4       not run   not run  252.6 x 252.7 um die, 18,516 um2 of cells
`First tree <route_first.rst>`_                 5d2591a  clock tree, stopped in hold repair   -3.7       -7.3       -123.7     not run   not run  254.3 x 254.3 um die
`First route <route_first.rst>`_                5d2591a  detailed route, grid shorts on M6    +32.7      0          +11.0      0         4,312    254.3 x 254.3 um die
`M6 straps moved <route_first.rst>`_            5d2591a  detailed route, L1 and L2 too close  +13.4      0          +10.2      0         4        254.3 x 254.3 um die
`L1 and L2 one site apart <route_first.rst>`_   5d2591a  detailed route, M4 spacing           +17.0      0          +10.2      0         1        254.3 x 254.3 um die
`L1 and L2 two sites apart <route_first.rst>`_  5d2591a  GDS, scan_out[1] unbuffered          +23.3      0          +5.7       0         0        254.3 x 254.3 um die, 20,598 um2 of cells
`Trunk spacing rule <route_first.rst>`_         5d2591a  GDS                                  +30.1      0          +8.2       0         0        254.3 x 254.3 um die, 20,573 um2 of cells
`Scan buffer at the flop <route_first.rst>`_    b4dc2dc  GDS, slew on scan_out                +51.3      0          +5.9       0         0        254.0 x 254.1 um die, 20,727 um2 of cells
`Routed block <route_first.rst>`_               b4dc2dc  GDS                                  +24.1      0          +8.9       0         0        254.0 x 254.1 um die, 20,650 um2 of cells
`CI placement <ci_placement.rst>`_              dd5f469  placement                            -7.5       -21.3      -6.4       not run   not run  254.0 x 254.1 um die
`Whole sign-off <signoff_first.rst>`_           b4dc2dc  sign-off, stopped unfinished         +30.3      0          +8.4       0         not run  254.0 x 254.1 um die, structure and equiv fail
`Scan test enables <route_second.rst>`_         28e0c9b  GDS (``r2``)                         +27.4      0          +7.8       0         0        254.0 x 254.1 um die
`Six-row grid stacks <route_second.rst>`_       28e0c9b  GDS (``r3``), grid trial, 3.34%      +16.2      0          +10.0      0         0        254.0 x 254.1 um die
`M5 pairs at 5.376 um <route_second.rst>`_      4d45da3  GDS (``r4``), drop 1.74%             +11.6      0          +5.5       0         0        254.0 x 254.1 um die, 20,460 um2 of cells
`Whole sign-off, r4 <signoff_second.rst>`_      d96fe8b  sign-off, SIGNOFF PASS               +15.3      0          +7.1       0         0        254.0 x 254.1 um die, paced stream 53.5%
`Frozen RTL <signoff_second.rst>`_              0af6eea  GDS and figures, clean checkout      +24.2      0          +6.6       0         0        254.0 x 254.1 um die, paced stream 42.3%
`Whole sign-off, frozen <signoff_second.rst>`_  0af6eea  sign-off, unfinished at landing      +27.8      0          +6.1       0         0        254.0 x 254.1 um die, all ended checks pass
`Frozen RTL, --record <signoff_third.rst>`_     2286ac0  sign-off, killed for memory          +27.8      0          +6.1       0         not run  64,537.8 um2 die, 17 checks passed
`Recorded figures <signoff_third.rst>`_         2286ac0  sign-off, 8 groups, --record         +27.8      0          +6.1       0         not run  64,537.8 um2 die, 70.74 mW
`Release 1.0 <release_1_0.rst>`_                f3c57f7  sign-off --release, SIGNOFF PASS     +27.8      0          +6.1       0         0        64,537.8 um2 die, paced stream 42.3%
`ECO, first version <eco_1_1.rst>`_             scratch  ECO, frozen placement and tree fail  +50.2      0          +6.1       not run   not run  64,537.8 um2 die, 1,500 cells moved
`ECO 1.1, --record <eco_1_1.rst>`_              eb9a557  sign-off --record, 27 passed         +50.2      0          +6.1       not run   0        64,537.8 um2 die, 21 added, 738 swapped
`Release 1.1 <eco_1_1.rst>`_                    a5b6c90  sign-off --release, SIGNOFF PASS     +50.2      0          +6.1       not run   0        64,537.8 um2 die, undriven hold 10.6 ps
`Release 1.1 measured <clock_tree_1_2.rst>`_    316ad2d  sign-off, power and slack            +50.2      0          +6.1       not run   not run  clock 6.836 mW of 17.431 mW in cells
`Clock tree trials <clock_tree_1_2.rst>`_       scratch  clock tree, 16 structures            various    0          various    not run   not run  clock 6.22 to 8.62 mW (estimate)
`Release 1.2 candidate <clock_tree_1_2.rst>`_   6c2ef02  sign-off, 4 groups                   +70.6      0          +6.7       not run   not run  clock 6.451 mW, arrival 397.1 ps
`Release 1.2, --record <clock_tree_1_2.rst>`_   78751b2  sign-off --record, goals open        +70.6      0          +6.7       not run   not run  64,537.8 um2 die, 70.289 mW
`Release 1.2, first run <clock_tree_1_2.rst>`_  78751b2  sign-off --release, goals open       +70.6      0          +6.7       not run   0        64,537.8 um2 die, clock 6.451 mW, 397.1 ps
`Release 1.2 <clock_tree_1_2.rst>`_             6e7a4ec  sign-off --release, goals open       +70.6      0          +6.7       not run   0        64,537.8 um2 die, clock 6.451 mW, 397.1 ps
`Power recovery trial <clock_tree_1_2.rst>`_    311d3a1  routed block, no cell resized        +70.5      0          +6.7       not run   not run  cells 16.973 mW at TT, unchanged
`Sizing estimate <clock_tree_1_2.rst>`_         1bdb75b  routed block, 8,280 cells smaller    +32.1      0          +5.0       not run   not run  cells 16.924 mW at TT, not routed
`Gate enables <clock_gating_1_3.rst>`_          6810eee  synthesized 1.2 netlist, 3 runs      n/a        n/a        n/a        not run   not run  940 gates on the core clock, RTL median 0.49%
`Hierarchy, round 1 <clock_gating_1_3.rst>`_    scratch  clock tree, 24 parents in the RTL    +16.3      0          +10.0      not run   not run  clock 5.31 mW (estimate), 413.8 ps
`Hierarchy, round 2 <clock_gating_1_3.rst>`_    scratch  clock tree, 27 parents in the RTL    +17.7      0          +10.0      not run   not run  clock 5.45 mW (estimate), 418.8 ps
`Spare base, 22 a cluster <eco_1_4.rst>`_       scratch  GDS, sign-off timing                 +49.1      0          +7.6       not run   not run  spares 0.72%, arrival 398.7 ps
`Spare base, 28 a cluster <eco_1_4.rst>`_       scratch  sign-off equiv, 39 undecided         not run    not run    not run    not run   not run  spare gates tied low
`Spare gates on reset <eco_1_4.rst>`_           44faeba  GDS, equiv passed                    not run    not run    not run    not run   not run  arrival 403.8 ps, over 403.5
`Base 1.4, --record <eco_1_4.rst>`_             9b7c77b  sign-off --record, power bounds      +66.3      0          +8.3       not run   not run  clock 7.018 mW, 392.5 ps
`First metal ECO <eco_1_4.rst>`_                scratch  ECO, the count misses setup          -137.6     not run    +8.1       not run   not run  start of a CTU unregistered
`Registered start <eco_1_4.rst>`_               scratch  ECO, new paths +154 ps or more       not run    not run    not run    not run   0        136 untouched nets rerouted
`Wires held <eco_1_4.rst>`_                     9b7c77b  ECO, only 84 nets routed             not run    not run    not run    not run   0        3.3 mm of new wire, M2 to M6
`ECO 1.4, --record <eco_1_4.rst>`_              71335ff  sign-off --record, slew and goals    +11.9      0          +8.3       not run   not run  frozen 5 of 5, gate-level 24 of 24
`ECO 1.4, whole sign-off <eco_1_4.rst>`_        980170b  sign-off, 30 passed                  +11.9      0          +8.3       not run   0        IR 0.84%, slew and goals fail
`Repeater chains <eco_1_4.rst>`_                scratch  ECO, not kept                        -148.5     not run    +9.1       not run   not run  slew to 580 ps, buffers ran out
`First timing placement <eco_1_4.rst>`_         scratch  ECO, not kept                        -35.9      not run    not run    not run   not run  groups on clusters 16 to 19
`Spare gates off the tree <eco_1_4.rst>`_       cb19a89  sign-off --record, power bounds      +52.1      0          +6.7       not run   not run  clock 6.785 mW, 384.8 ps
`ECO placed by timing <eco_1_4.rst>`_           cb19a89  sign-off --record, power bounds      +52.8      0          +6.7       not run   not run  electrical passed, 69 spares used
`Tree depth against 1.2 <eco_1_4.rst>`_         6e1a90b  clock tree, both builds              n/a        n/a        n/a        not run   not run  378 buffers behind the root gate, 1.2 270
`Skew bound on the tree <eco_1_4.rst>`_         scratch  clock tree, not kept                 n/a        n/a        n/a        not run   not run  3,093 buffers, latency 457 to 493 ps
`Release 1.4 <eco_1_4.rst>`_                    7c0c339  sign-off --release, power bounds     +52.8      0          +6.7       not run   0        clock 6.791 mW, IR 0.85%, 31 passed
`Spares out before the tree <eco_1_4.rst>`_     scratch  clock tree, cause probe              n/a        n/a        n/a        not run   not run  same tree, 378 behind the root gate
`Leaves' slew aim <eco_1_4.rst>`_               8f6bb69  clock tree, aims 32 to 45 ps         n/a        n/a        n/a        not run   not run  45 ps: 253 behind the gate, est. 6.62 mW
`Release run of 700bac1 <eco_1_4.rst>`_         700bac1  sign-off --release, base             +50.1      0          +6.8       not run   0        clock 6.350 mW, std 16.882, stale rows
`Metal ECO of the mends <mends_1_4.rst>`_       scratch  metal ECO, 95-net cone               -372.9     n/a        n/a        not run   not run  189 spares, 448 pins over slew or cap
`Metal ECO, ring kept <mends_1_4.rst>`_         scratch  metal ECO, 43-net cone               -44.8      n/a        n/a        not run   not run  81 spares, 8 nets over slew
`Block laid out anew <mends_1_4.rst>`_          scratch  sign-off --only, aims 45 and 50 ps   +61.1      0          +8.0       0         not run  std 17.293 and 17.232 mW
`Released block, --record <mends_1_4.rst>`_     9134d70  sign-off --record, port skew         +61.1      0          +8.0       0         0        29 passed, clocks failed, std 17.232
`Chain ends near the mean <mends_1_4.rst>`_     scratch  sign-off --only, clocks passed       +40.3      0          +7.2       not run   not run  port skew 29.5 ps, std 17.264 mW
`Spaced clock wires <mends_1_4.rst>`_           scratch  sign-off --only, before ECO stage    +49.1      0          +2.0       not run   0        clock 6.400 mW, std 17.139 mW
`Released block, PASS <mends_1_4.rst>`_         d2d9a2b  sign-off --record, SIGNOFF PASS      +51.3      0          +8.2       0         0        31 passed, port skew 26.0, std 17.149
`Released block, --release <mends_1_4.rst>`_    1e58a92  sign-off --release, SIGNOFF PASS     +51.3      0          +8.2       0         0        32 passed, clean clone, block config only
`Resets around a take <pass_resets.rst>`_       df980e0  sign-off --record, SIGNOFF PASS      +51.3      0          +8.2       0         0        31 passed, faults 2 of 2, same figures
==============================================  =======  ===================================  =========  =========  =========  ========  =======  =========================================

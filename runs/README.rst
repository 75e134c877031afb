Runs
====

We keep one row for each run that decided something. Timing before the clock tree uses ideal
clocks and wires estimated from placement. Setup is at the slow corner (SS, 0.63 V, 100 C) and
hold at the fast corner, both with 5% derates and the SRAMs' typical view derated by 10%, so
every figure that rests on the SRAM is an estimate.

========================================  =======  ===============================  =========  =========  =========  ========  =======  =========================================
Run                                       Commit   Stage                            WNS (ps)   TNS (ps)   Hold (ps)  Overflow  DRC      Area
========================================  =======  ===============================  =========  =========  =========  ========  =======  =========================================
`First placement <trial_placement.rst>`_  1bc045c  placement, scan chains too long  not timed  not timed  not timed  not run   not run  252.8 x 253.0 um die
`Trial placement <trial_placement.rst>`_  daa974d  placement                        -45.9      -178.0     -6.4       not run   not run  252.6 x 252.7 um die, 18,516 um2 of cells
========================================  =======  ===============================  =========  =========  =========  ========  =======  =========================================

Second route
============

This pass takes the routed block of the first route through the faults that the first whole
sign-off run and its DRC windows showed, and ends in the layout on which the second whole
sign-off run was made (``runs/signoff_second.rst``). The RTL is that of b4dc2dc throughout. Each
build ran the whole flow from synthesis to the merged GDS with ``make gds`` on 8 threads (4 for
the two grid trials) in about six minutes, below ``build/pnr``.

.. image:: route_second.png
   :width: 400

==========  =========  =========================================================================
Build       Commit     Change
==========  =========  =========================================================================
``r2``      28e0c9b    every clock gate's test enable on ``scan_en``, scan_out tie net renamed
``r3``      r2 + grid  six rows of cuts in the M5 to M8 stacks, outline frozen
``v_b``     r3 + grid  M5 pairs every 5.376 um in place of 10.752 um
``v_c``     r3 + grid  M8 and M9 straps every 10.8 um in place of 21.6 um
``r4``      4d45da3    as ``v_b``, from committed files
==========  =========  =========================================================================

Causes and fixes
----------------

**Scan through inferred clock gates.** Synthesis infers 1,577 of the 2,069 clock gates of the routed
block, and it ties their test enable low. During shift those gates pass a clock only where their
functional enable happens to be high, so the chains stopped at the first register behind such a
gate. The sign-off command does not trace chains, and the fault showed only in our own scan shift
simulation, which passed 3 of 32 chains on the first routed block. Scan replacement now puts the
test enable of every clock gate on ``scan_en``::

  [INFO FLW-0938] Put the test enable of 1577 clock gates on scan_en.

**Two drivers on scan_out[0], five SAO registers changed.** Both failures of the first whole run
had one cause. The RTL ties the scan outputs low, and synthesis shared that tie with the test
enable of one inferred gate (``clockgate$_1040``, which clocks ``u_sao.u_output.storage[9][5]``
to ``[9][9]``) under the name of the port. Stitching took the port off that net but left the
name, so the written netlist read as a second driver on ``scan_out[0]`` and as a gate enable
that follows the chain. The stitching now renames such a net, and the test enable no longer sits
on it anyway. Sign-off structure and equiv pass on ``r2``.

**Grid rules in the DRC windows.** The windows of the first whole run held two classes of the
kit's rules that stock blocks don't break, both in the M5 to M8 stacks of the grid::

  M6.W.2 : Max. vertical width of M6 : 640nm                                   29 markers
  V7.M7.EN.1 : Min. enclosure of V7 by M7 on at least two opposite sides  8 markers

Each stack took the full 1.6 um of the M8 strap, so its M6 landing was 1.536 um across, and the
V7 array had one row more than the M7 landing below it. With ``-max_rows 6`` the landing is
0.444 um across and the end cut of V7 has 11 nm of M7 beyond it. The other classes found outside
the stock list (M4.W.5, M5.W.5 and V1.M2.EN.2, on router patches and cell pins, and GCUT.AUX.1
on cell edges cut by a window) are judged by the second whole run.

**Static drop.** Fewer cuts in the stacks raised the flow's estimate of the drop at the typical
corner with 10% activity on every net from 2.91% to 3.34% on VDD. The voltage map put the drop
between the rails and the M5 straps across the whole core, with the worst spots in the luma
channels, rather than in the mesh above. Halving the M5 pitch took it to 1.74%, and halving the
M8 and M9 pitch instead only to 2.89%, so the grid keeps the M8 and M9 pitch and takes the denser
M5 straps. The sign-off command read 1.29% on VDD and 1.28% on VSS for the grid of the first
route at the workload's power of 71.0 mW (``--only power,ir``).

Results
-------

Setup is at SS and hold at FF, with 5% derates and the SRAMs' typical view derated by 10%.
Extracted figures come from ``make final-timing``. The drop is the flow's estimate described
above (the router's power-grid analysis at TT, every pin shape on M9 a source).

==========  ==============  ==============  =============  ============  ===========  ========
Build       Setup after     Hold after      Setup,         Hold,         Drop VDD /   Router
            tree (ps)       tree (ps)       extracted      extracted     VSS          DRC
==========  ==============  ==============  =============  ============  ===========  ========
head        +16.3           +10.1           +24.1          +8.9          2.91 / 2.78  0
``r2``      +17.3           +10.0           +27.4          +7.8          not run      0
``r3``      +16.2           +10.0           not run        not run       3.34 / 3.38  0
``v_b``     +8.9            +9.9            not run        not run       1.74 / 1.63  0
``v_c``     +20.0           +9.8            not run        not run       2.89 / 2.66  0
``r4``      +8.9            +9.9            +11.6          +5.5          1.74 / 1.63  0
==========  ==============  ==============  =============  ============  ===========  ========

The worst extracted setup path of ``r4`` at SS runs from ``u_alf.position_c3[152]`` into
``u_alf.lane[1].u_lane.pair_c4[75]`` (+11.6 ps), and the next from the deblocking vertical
filter's group register into ``s1_strong_q``. Port registers stay within 16.8 ps of the mean
clock arrival at SS and 5.8 ps at FF. Placement alone, with ideal clocks, reads -16.3 ps at SS
(``make timing`` on ``r4``), within the 47 ps that the first pass allowed.

==========================  ======================  ======================
Figure                      first route (b4dc2dc)   ``r4``
==========================  ======================  ======================
Die                         254.02 x 254.07 um      254.02 x 254.07 um
Cell area                   20,650 um2              20,645 um2
Clock gates on ``scan_en``  492 of 2,069            2,069 of 2,069
M5 strap pairs              every 10.752 um         every 5.376 um
Cuts in an M5 to M8 stack   20 a layer              6 a layer
==========================  ======================  ======================

Not checked here: the flow's own drop report at the slow corner (5.98% on VDD and 6.82% on VSS
for ``r4``) spreads the power over a few assumed bumps and is not the sign-off figure. Timing
differences of 10 ps between builds lie within what placement alone moves.

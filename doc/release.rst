Crepe-ILF releases
==================

A clean clone of the repository holds no tags, so each release is named by its commit. The
locked testbench at each of these commits equals the lock, and the lock check passes there, so each
release still builds from its own commit with ``make signoff``.

==========  ==========  ========================================================================
Release     Commit      State
==========  ==========  ========================================================================
1.4         7c0c339     not signed off: two power bounds open, met on the base from 8f6bb69; six
                        RTL defects, mended on main from fbd7436 (below)
1.2         6e7a4ec     not signed off: three goals of the release missed, and withdrawn
1.1         a5b6c90     signed off, the release in force
1.0         f3c57f7     signed off, the base of 1.1
==========  ==========  ========================================================================

After release 1.4: the mends of its RTL defects
-----------------------------------------------

Release 1.4's RTL breaks the interface document in six cases: a picture with deblocking off at a
paced input stops the block, a tag error at a CTU's first position by a beat that starts no CTU
leaves the CTU waiting, the response can follow a partial passing frame without a gap, a ring byte
sampled at the last edge of a ring reset heads the next frame, a core reset late in an access
answers it normally and gives the next access the error code, and the assertions fire in
``shift``. From fbd7436 on the patches in ``eco/`` mend each cause, and the patched testbench has a
test for each (run record of the mends of release 1.4). The block with the mends does not fit the
spares beside the ring as a metal-only ECO, so from 9134d70 on the released block
is the patched copy laid out anew by the flow (``make block``), and ``make signoff`` signs off the
base and that block. ``make metal-eco``, the ECO of release 1.4, stays in the tree and runs at
50fca59. The released block of d2d9a2b, whose flow takes the scan chains' ends near the mean clock
arrival, spaces every core clock wire as the trunk and gives every register path 10 ps of hold in
the ECO stage, passed a whole sign-off run with ``--record`` (``SIGNOFF PASS crepe_ilf_eco: 31
passed``; run record of the mends of release 1.4). From df980e0 on, the patched testbench also
resets the core in each cycle around the takes of a picture's first pass, and the released block's
configuration plants a lost reset of ALF's setup flag that this catches; the whole run was repeated
with that bench and passed with the same figures (run record of the core resets around a pass's
takes). No release run of it has been made, so no release is declared for it yet.

Release 1.4
-----------

Release 1.4 lays the frozen RTL (224b374) out again with 39 clusters of spare cells (Spare cells in
the specification), and then makes a change of function on that routed base as a metal-only ECO:
STATUS bit 3 ``halted`` and version 2 of ID (Status and halt in the specification, and the
interface document). The change's RTL, testbench and their documents stand in ``eco/`` as patches
that ``make patched`` applies to a copy, so ``rtl/`` and ``tb/`` still build the base. The ECO stage
(``make metal-eco``) synthesizes the patched RTL, finds the logic that it adds to the base by proof
against the base's nets, maps that logic onto the spare cells' kinds, puts it on spares near the
nets it joins and routes only the touched nets, with every other wire held. It adds, removes,
moves and resizes no cell. The base and the ECO'd block each have a sign-off configuration
(``signoff/crepe_ilf.toml`` and ``signoff/crepe_ilf_eco.toml``) and views of their own; the ECO'd
block's views are the hand-off. The run record of release 1.4 gives the spare plan, the cone, the
spares used and the figures before and after.

The clock tree of the base swaps the two buffers ahead of every sink of ``clk`` to SLVT, because
the spares put the mean arrival at SS over the 403.5 ps that the chip budgets.

Release 1.4 is commit 7c0c339. Its release run, ``make signoff`` in a clean clone with an empty
build folder and the sign-off command run with ``--release`` on both configurations one after the
other, ended ``SIGNOFF FAIL crepe_ilf (not signed off): 31 passed; failed: goals`` and
``SIGNOFF FAIL crepe_ilf_eco (not signed off): 31 passed; failed: goals``. Two goals are open on
each build (``signoff/pending``): the clock network's power, 6.785 and 6.791 mW against at most
6.671 mW (and 6.77 mW in any case), and the standard-cell power, 17.338 and 17.378 mW against at
most 17.187 mW. The tree that the builder made on the placement with spares is one level deeper
behind the root gate than release 1.2's, and its cause was not found (run record of release 1.4).
Every other target of the release was met in that run: setup +52.1 and +52.8 ps at SS, hold
+6.7 ps at FF, mean arrival 384.8 ps at SS, the frozen check with ``base_layers`` kept, the
patched bench and gate-level runs, DRC, LVS and IR drop. The project's ``make clock-breakdown``
stopped on the base in that run, because its what-if tried to resize the spare gates; the script
was mended after the release commit. Release 1.4 is not signed off, and release 1.1 stays in
force.

The cause of the two misses was found after that run: on the placement with spares the trees below
the gates whose trees take longest came out 14 ps faster than in release 1.2, and the tree builder
spent that time on one more level of buffers on the core clock. From 8f6bb69 on the tree's leaves
aim at 45 ps at the registers in place of the libraries' 37.5 ps, which restores those trees'
time and leaves 253 buffers behind the root gate (run record of release 1.4, section The extra
level and the leaves' slew aim). The release run of 700bac1 read 6.350 mW of clock network and
16.882 mW of standard cells on the base, within both bounds, with setup +50.1 ps, hold +6.8 ps and a
mean arrival of 391.8 ps; it failed only ``goals`` and ``record``, on the two pending rows under
which nothing failed any more and on the two power figures recorded from the build at cb19a89.
On the ECO'd block of the same build sign-off's power check read 6.354 mW and 16.919 mW (a
``--record`` run, committed at b375a9c with the base's at 46bfe14); the pending list is empty from
b092087 on. Release 1.4 stays not signed off until a release run of a commit that carries those
records passes on both configurations.

Release 1.2's own goals for the clock network's power (at most 5.127 mW), the standard-cell power
(at most 15.722 mW) and the mean arrival at SS (at most 300 ps) were missed, at 6.451 mW,
16.967 mW and 397.1 ps, after the tree structures and flavours and the sizing recovery of the
clock tree record of release 1.2 and the clock-gate hierarchy of the clock gating record of
release 1.3. Most of the clock power is spent on the core clock, which toggles in nearly every
cycle and drives the clock pins of 940 gates side by side; the arrival is bound by the stages in
series from the south pin to the deepest bank. These goals are withdrawn, not met, and their rows
have left ``signoff/pending``. Release 1.4 bounds the three figures only against a regression from
release 1.2 (``clock_power_bound_mw``, ``std_cell_power_bound_mw``, ``clock_arrival_budget_ns``),
which says nothing about the withdrawn goals.

Release 1.2
-----------

Release 1.2 re-implements the frozen RTL (224b374) from placement on with the clock distribution of
the specification (Clock distribution): every gate below the root gate an ``ICGx5``, 1,655 of the
2,069 gates driving their registers without a tree, and the registers of one clock net drawn
together by the placer. The ECO of release 1.1 runs on the routed database of this flow as its last
stage, and the sign-off configuration holds it with a ``[frozen]`` table against that database. The
outline, pins and pin order are those of release 1.1, so the chip sees the same footprint with new
timing and power views. The flow's timing now agrees with sign-off's, because the router's timer
takes the joined inputs of a gate one at a time, as sign-off does (clock tree record of release 1.2).

Release 1.2 is commit 6e7a4ec. Its release run, ``make signoff`` from a clean checkout with the
sign-off command run with ``--release``, ended
``SIGNOFF FAIL crepe_ilf (not signed off): 31 passed; failed: goals; not applicable: antenna,
levels``. Every check and project script passed,
and three goals of the release are open (``signoff/pending``): clock network power 6.451 mW
against at most 5.127, standard-cell power 16.967 mW against at most 15.722, and the mean ``clk``
arrival at SS 397.1 ps against at most 300. It is therefore not signed off, and release 1.1 stays
in force.

Contents
~~~~~~~~

Release 1.2 contains what release 1.0 does, with these changes:

==========================================  ==========================================================
Item                                        Where
==========================================  ==========================================================
Clock gate sizes and leaves of the tree     ``flow/pre_cts.tcl``, ``flow/route.mk``,
                                            ``tools/clock_tree.tcl``
Timer and placement settings of the router  ``tools/timer.tcl``, ``tools/placement.tcl``
ECO stage on the routed database            ``flow/eco.tcl``, ``make eco``
Sign-off configuration and open goals       ``signoff/crepe_ilf.toml``, ``signoff/pending``
LEF and Liberty at SS and FF                ``views/crepe_ilf*``, rebuilt and compared by every
                                            sign-off run
Footprint of release 1.1                    ``views/footprint_1_1.lef``, held by ``make footprint``
Clock nets picture                          ``make clock-picture``
Model of the larger clock gate              ``scripts/models/``, read by the gate-level runs
==========================================  ==========================================================

The 1.0 digest, the 1.0 and 1.1 configurations and the 1.1 views are no longer on the main line;
they stand in the commits of those releases.

Listed weaknesses
~~~~~~~~~~~~~~~~~

The weaknesses of release 1.1 below stand for release 1.2, except these:

- The project's own worst-path timing now agrees with sign-off: +70.5 ps of setup at SS and +6.7 ps
  of hold at FF in ``make worst-paths`` with sign-off's parasitics, against +70.566 and +6.737 ps.
- The worst setup end is no longer the enable of the row loader's chunk gate. It is a first-stage
  register of the vertical deblocking filter (``u_dbk.u_vertical.u_filter.s1_medium_q[8]``), at
  +70.6 ps at SS.

And these are new:

- The three goals above are missed. Most of the clock power is spent on the core clock, which
  toggles in 98% of the workload's cycles and carries the 2.1 fF clock pins of 940 gates; a tree
  cannot remove those pins, and the RTL keeps which clock feeds each gate. The insertion is bound
  by the stages in series to the deepest bank, and SLVT on the tree would cost more clock power
  than the release saved.
- The clock tree's port registers stand within 45 ps of the mean arrival at SS by sign-off's
  count, which includes the registers at the SRAM pins, against 47.15 ps allowed there. The
  registers at the data ports stand within 15 ps.
- The worst clock-pin slew at the typical corner is 57.0 ps, on a register behind a gate that drives
  its bank alone, against 60 ps allowed.
- The gate-level runs read a model of ``ICGx5`` that the project wrote (``scripts/models/``), beside
  the testbench's model of ``ICGx1``. Sign-off's gate-level runs use their own models from Liberty.

Release 1.1
-----------

Release 1.1 is release 1.0 with one ECO on its routed database (ECO 1.1 record in ``runs/``). The RTL,
the constraints and the 1.0 flow scripts are those of release 1.0, so ``make`` still rebuilds the 1.0
database, and ``make eco`` checks the digest of that database before it runs ``flow/eco.tcl`` on a
copy. The ECO adds 21 ``BUFx2_ASAP7_75t_R`` cells between the scan and ring inputs and their port
buffers, so that every input meets a zero hold budget with the port undriven, and moves the 738
cells of the setup-critical cones one threshold flavour faster in place. The outline, pins, clock
tree, placement of every 1.0 cell and the logic are those of release 1.0, as sign-off's frozen check
holds them.

Release 1.1 is commit a5b6c90, tagged v1.1. Its release run, ``make signoff`` from a clean
checkout with the sign-off command run with ``--release`` on the ECO's configuration, ended
``SIGNOFF PASS crepe_ilf_eco: 32 passed; not applicable: antenna, levels``, and every project script
passed. The run, its sign-off table and its project scripts are in the ECO 1.1 record in ``runs/``.

Contents
~~~~~~~~

At commit a5b6c90, release 1.1 contains everything that release 1.0 does, and in addition:

==========================================  ==========================================================
Item                                        Where
==========================================  ==========================================================
ECO script and its make target              ``flow/eco.tcl``, ``make eco``
Digest of the routed 1.0 layout             ``eco/base_layout.sha256``, checked by ``make eco``
Sign-off configuration of the ECO build     ``signoff/crepe_ilf_eco.toml``
LEF and Liberty at SS and FF of the ECO     ``views/crepe_ilf_eco*``, rebuilt and compared by every
                                            sign-off run of the ECO configuration
GDS, netlist, SPEF, SDC, scan chain order   ``make ECO=1 views``, in ``build/eco/views`` (not committed)
==========================================  ==========================================================

At that commit the 1.0 configuration, its views and its rows in ``runs/signoff.csv`` are kept,
and ``make signoff-1.0`` still signs off the 1.0 build.

Listed weaknesses
~~~~~~~~~~~~~~~~~

The weaknesses of release 1.0 below stand for release 1.1, except these:

- The views no longer need driven inputs. With an ideal edge at the pin, every input meets a zero
  hold budget with at least 10.6 ps to spare at FF and 26.8 ps at SS (Crepe-ILF
  integration notes, section Liberty views against the routed block).
- The worst setup slack is +50.2 ps at SS, on the enable of a clock gate of the deblocking row
  loader, whose cone is SLVT already. The next ends, from +58.2 ps on, are the enables of
  other gates and the first stages of the ALF lanes.

And these are new:

- The hold cells sit beside the south pins, in the gap between C1 and C2, where 23 fill and decap
  cells stood. New fill cells take what the hold cells leave of those sites.
- SLVT rose from 4.6% to 5.0% of the cells, and leakage with it. The power figures in the README
  are measured on the ECO's build.
- The project's own timing of the worst setup end (``make worst-paths``, with sign-off's
  parasitics) reads +42.9 ps where sign-off reads +50.2 ps, because two SLVT cells on the row
  loader's cone get 3.3 and 3.6 ps more delay in the project's session. The cause is not found, so
  a chip team's own timing may see the lower figure; it is still above the goal of +38 ps.

Release 1.0
-----------

Release 1.0 is the routed ``crepe_ilf`` block at commit f3c57f7, with the RTL frozen at 224b374 and
the outline of 254.016 x 254.070 um. A clean checkout of that commit, built from an empty build
folder by ``make signoff`` with the sign-off command run with ``--release``, gave SIGNOFF PASS, and
every one of the project's own scripts passed (Release 1.0 record in ``runs/``).

Contents
~~~~~~~~

==========================================  ==========================================================
Item                                        Where
==========================================  ==========================================================
RTL, one module per file                    ``rtl/``
Testbench, reference model and test cases   ``tb/``, ``model/``, ``tests/``
Constraints of ``func`` and ``shift``       ``constraints/``
Flow scripts and settings                   ``flow/``, ``tools/``, ``Makefile``
Sign-off configuration and locked limits    ``signoff/``
LEF and Liberty at SS and FF                ``views/``, rebuilt and compared by every sign-off run
GDS, netlist, SPEF, SDC, scan chain order   ``make views``, in ``build/flow/views`` (not committed)
Specification, interface, integration       ``doc/``
Records of the runs                         ``runs/``
==========================================  ==========================================================

Listed weaknesses
~~~~~~~~~~~~~~~~~

None of these fails a target or a check. Each is written down so that the chip team can judge it.

- The SRAM has only a typical Liberty view. Timing through the SRAMs is derated by 10% at SS and FF,
  and SRAM power, total power and the IR drop rest on that view and on the 3 mW for each SRAM that
  the specification gives, so they are estimates.
- The sign-off drc check drew 136 of the die's 676 windows. The other windows were not checked. The
  kit has no LVS deck, so the lvs check traced the GDS's metal and vias to the cells' pins and
  extracted no device, and it has no antenna rules, so no antenna check ran.
- Only the shift of the scan chains is simulated. No test patterns were generated, and equivalence
  is proven with ``scan_en`` at 0.
- The Liberty views leave out the ports' driving cells. With an ideal edge at the pin, hold at FF
  exceeds a zero hold budget by up to 6.8 ps on the scan inputs and 1.3 ps on the ring inputs, which
  sign-off passes with the ``BUFx2_ASAP7_75t_R`` driver that the constraints assume. The chip must
  drive those inputs through such a cell or keep 7 ps of hold margin (Crepe-ILF integration notes,
  section Liberty views against the routed block).
- The views' clock-to-output arcs are written without the 5% derates, which the chip must apply.
- ``clk`` reaches the registers after 379 to 439 ps at SS, 43% of the period. The chip's tree must
  balance it. A shorter tree was judged worth about 10 ps of setup and not tried (Sign-off of the
  frozen RTL, section Clock tree).
- The worst setup slack is +27.8 ps at SS, in the first stage of the deblocking filters. The worst
  hold slack is +6.1 ps at FF, on scan hops between flops of different units.
- Three mutants of the release run's draw survive: the first-of-pass mark stuck at 1 (argued
  equivalent), the pass-set take of SAO after a reset (timing only in two-state runs, caught by the
  four-state runs) and the reload of the STATUS ``busy`` count (allowed by the interface). Each is
  argued in the Crepe-ILF testbench, section Mutant draw. The draw caught 27 of 30 (90%, at least
  85%).
- The placer put SAO in the south gap and most of the parameter store in the luma channels, where
  the plan had SAO in the band and the stores in the gap. The densities and timing of the routed
  block are as recorded; the plan's placement was not enforced.

Crepe-ILF releases
==================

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

Release 1.1 contains everything that release 1.0 does, and in addition:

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

The 1.0 configuration, its views and its rows in ``runs/signoff.csv`` are kept, and
``make signoff-1.0`` still signs off the 1.0 build.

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

Mends of the release 1.4 RTL defects
====================================

Six defects of release 1.4's RTL (``rtl/`` with the patches in ``eco/``) broke the interface
document at two and four lanes. We mended each cause in the patches, added a test for each to the
patched testbench, and laid the block out once more. The metal-only ECO that release 1.4 used did
not fit the change, so the released block is now the patched RTL laid out anew by the flow.

Causes and mends
----------------

================================== ========================================================================
Defect                             Cause and mend
================================== ========================================================================
Deblocking off stops the block     In ``ilf_dbk_output`` the chroma step at window slot 6 freed slot 5
                                   but held it only when it filtered an edge. With deblocking off it
                                   issued before the row loader had claimed slot 5, the claim count went
                                   below zero and the loader could not claim the slot again. Every step
                                   now waits for each slot that it frees (``need`` takes ``free``).
Tag error at a CTU's first beat    In ``ilf_unpack`` a mismatch at the first position by a beat that
                                   starts no CTU dropped the beat but started no fill, so the CTU took a
                                   later CTU's first beat as its own. Every mismatch now fills the rest
                                   of the CTU, and the ``first_beat`` register goes.
Response right behind a partial    ``ilf_ring`` looked only at the parser and the delay line. A response
passing frame                      now waits in a state of its own (``RESPOND_WAIT``) while the output
                                   register would carry a passing byte, so a gap always precedes it.
Byte at the last edge of a ring    The byte sampled at the last low edge reached the parser as the
reset                              synchronized reset rose. ``in_valid_q`` now takes
                                   ``ring_rst_n_local``, which carries the level of ``ring_rst_n`` at the
                                   byte's sampling edge two edges later.
Core reset late in an access       The response was fixed when the core answered, and a reset seen
                                   afterwards only marked the next access. A reset seen as the core
                                   answers, or while the response waits, now takes the access back to
                                   ``WAIT_ACK``, which answers it with the error code, and the mark is
                                   cleared once no access is open.
Assertions in shift                Every assertion was off only in reset. They are now off from the rise
                                   of ``scan_en`` until a core reset after it has reached the unit.
================================== ========================================================================

The ring's mends keep the next state of the output registers and of ``resp_error`` as they were:
the response's timing changes only through the state machine, and the error answer reuses the
existing path of ``WAIT_ACK`` that loads zero data. We chose that form for the metal-only ECO
below. It delays a response by a cycle after a passing byte and by two after a late core reset.

Tests
-----

Each test sits at the end of one of the twelve runs (testbench notes, Runs). All fail on the RTL
before the mends and pass after them, in Verilator at two lanes with the merged testbench
(15.8 s for the twelve runs):

================ ================================================================================
Run              Before the mends
================ ================================================================================
``edges``        ``Assertion failed in crepe_ilf_tb.dut.u_dbk.u_window.g_check[5].a_release_held``
                 (case dbk_off, one beat in ten cycles); seeds 2 to 11 fail as well, three of them
                 on the bench's stall watchdog
``pictures``     ``BENCH FAIL: mismatch picture 0 Y x=0 y=0: got 282, expected 000 (200 errors)``;
                 run alone, the 64 x 136 cases fail on the watchdog (3,264 beats sent, nothing
                 checked) and on ``mismatch picture 0 Y x=8 y=62``
``idle``         60 errors, e.g. ``1-byte frame 2b0000000000 ... came back as 2b5518010011 (6
                 bytes)``, in all 30 combinations of gap and partial length
``ring_reset``   24 errors in all 12 resets, e.g. ``frame 4dcc55f767 ... came back as
                 444dcc55f767 (6 bytes)``
``core_reset``   ``beats_in_order`` of ``ilf_alf`` fires in shift; the first fixed case reads
                 ``answer 5518527af52f carries no error code``; 27 of 96 sweep cases give the access
                 after the reset the error code
================ ================================================================================

The late-reset sweep counts 45 of its 96 resets as starting at least 40 ns before the edge that
drives the answer's header; all 48 answers with the error code and the 96 accesses after the resets
are right on the mended RTL. At four lanes (a copy with ``LANES`` = 4) ``edges`` and ``pictures``
fail on the RTL before the mends and all twelve runs pass after them. The ring tests do not depend
on the lanes.

The locked case generator cannot change, so the two new cases come from
``tests/gen_release_cases.py`` with its helpers and fixed seeds, and ``lost.hex`` tells the model's
folder check which CTUs the bench damages.

Metal-only ECO, tried first
---------------------------

The ECO stage of release 1.4 found the change's cone by proof against the base and mapped it onto
spares. Two runs on the base of the current flow (scratch builds, not kept), timed on the routed
result at SS:

- The RTL as first written, with a masked send byte and a changed output-free term: a cone of 95 new
  nets on 189 spare logic cells and 54 spare buffers. Setup -372.9 ps, and 448 pins over the slew
  or capacitance limit.
- The ring's output registers left alone (the form above), and the cone's groups placed in the
  order of their ends' setup slack in the base: 43 new nets on 81 logic cells and 25 buffers.
  Setup -44.8 ps to ``core_read_data[3]`` (release 1.4's ``halted`` bit, on the core clock), and 63
  pins on 8 base nets over the 320 ps slew limit, the worst at 524 ps.

The second run put 49 cells on the four clusters around the ring (01, 02, 06 and 00) and used every
buffer of the six clusters nearest to it; 19 long nets then found no buffer near their drivers,
and the base's ``INVx1`` and flop outputs there drove wires of 60 to 83 um. Release 1.4's own
change already takes most of clusters 01 and 02, and its path to ``halted`` hopped between them
once the ring's new logic had taken the kinds that it needs. The spares beside the ring (38 logic
cells and 6 buffers) are too few for both changes, so we did not try a third placement. Scripts and patches of that ECO stay in the
tree (``make metal-eco``), outside ``make signoff`` and CI. They run at 50fca59, where ``eco/`` holds
release 1.4's change alone.

New layout
----------

``make block`` lays the patched copy out with the base's flow (``build/block_flow``) and runs the
flow's ECO stage on it (``build/block``), within the outline and pins of release 1.1. The
sign-off configuration of the released block, ``signoff/crepe_ilf_eco.toml``, now holds the same
``[frozen]`` rule as the base's (the ECO stage changes no function). Synthesis of the patched copy
gives 88,399 cells against the base's 87,340 (cell area 15,837 against 15,758 um2), with more LVT
and SLVT cells. The figures below are sign-off's checks of scratch builds (``--only``), at SS for
setup and at FF for hold:

================================== ============ ============ ===================== ====================
Build                              Root tree    Clock        Standard cells        Setup / hold
================================== ============ ============ ===================== ====================
Base (8f6bb69 flow)                253 buffers  6.350 mW     16.882 mW             +50.1 / +6.8 ps
Block, leaves' aim 45 ps           289          6.553 mW     17.293 mW             +40.9 / +7.3 ps
Block, aim 50 ps, before ECO stage 243          6.469 mW     17.223 mW             not run
Block, aim 50 ps                   243          6.469 mW     17.232 mW             +61.1 / +8.0 ps
================================== ============ ============ ===================== ====================

With the base's aim the block's eight slowest trees below a gate took 191.8 ps against 203.0 ps on
the base (``make clock-branches``), the same mechanism that the run record of release 1.4 found,
and the builder put 36 more buffers behind the root gate. At 50 ps the root tree has 243 buffers.
The tree stage alone read 284 buffers at 48 ps and 281 at 55 ps, so the aim is no smooth knob, and
a later placement can move the tree again. The block takes 50 ps (``CTS_LEAF_SLEW``), the base keeps
45 ps, and its build is unchanged (the same final DEF and views).

The standard cells still read 17.232 mW against the bound of 17.187 mW: the block's logic draws
0.23 mW more than the base's outside the clock network, which follows its synthesis, and the
clock network 0.12 mW more. The ECO stage adds only 0.009 mW. That bound of release 1.4 stands in
``signoff/pending`` with these figures. Clock power (6.469 against at most 6.671 mW) and every
other goal are met.

Sign-off of the released block
------------------------------

The whole run with ``--record`` (``make signoff-eco``) on the build of 9134d70 ended ``SIGNOFF FAIL
crepe_ilf_eco (not signed off): 29 passed; failed: clocks; open: goals``::

    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk: 0.054908 ns (at most 0.04715), spare_36_flop_0/CLK at
            0.4391, mean 0.3842; 1 of 265 port registers over
    OPEN  goals        7 of 8 items passed
            fail std_cell_power_bound_mw: 17.232 (at most 17.187) [open: ...]
    figures: bench_ctu_cycles=3249 synth_cells=88399 die_area_um2=64538 power_mw=70.558
    setup_slack_ns=0.061086 hold_slack_ns=0.008004 clock_power_bound_mw=6.4691
    std_cell_power_bound_mw=17.232 clock_arrival_budget_ns=0.38416

Every other check passed: bench 16 of 16, gatesim 24 of 24, coverage, mutants (survivors in
``ilf_sao``, ``ilf_dbk_output``, ``crepe_ilf`` and ``ilf_param``, within the bars), equiv 6 of 6,
rtl, frozen 7 of 7, DRC, LVS 7 of 7, IR, routing, crossings and the planted fault. The project's
steps passed too: scan shift on 32 chains, the reset simulation, cell figures (114,434 cells, SLVT
5.7%, spares 0.80% with the farthest flop 28.0 um from a spare gate, 99.0% of flops gated), the
views and the power ratios. The run wrote the released block's figures into ``runs/signoff.csv``.

Chain 30 began on a spare flop, which the stitcher had placed first by location, and a spare
flop's gate hangs on a leaf of the tree. From 4598091 on no chain begins or ends on a spare flop;
the base's build is unchanged, and the released block's changed only in its chain order and the
wires that follow. Sign-off's clocks, slack, electrical, frozen and rebuilt checks on that build::

    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk: 0.052988 ns (at most 0.04715),
            u_lbc.g_bank[2].write_data_q[163]$_DFF_P_/CLK at 0.4374, mean 0.3844; 4 of 265 port
            registers over
    figures: setup_slack_ns=0.061319 hold_slack_ns=0.007546

So the spare flop was one case of a wider cause: sign-off counts the chains' end registers as port
registers, and in the released block's tree some of them sit on leaves about 53 ps after the mean,
which the base's did not.

Chain ends, clock wires and register hold
-----------------------------------------

Three changes of d2d9a2b close the port skew and the standard-cell bound. Each applies to the
released block alone (``BLOCK=1``), and the base's final DEF is the same as before (compared by
MD5 after a rebuild).

**Chain ends.** ``flow/scan.tcl`` traces each chain from its ``scan_in`` once the tree stands and
takes as the core chain's head and tail the flops nearest its ends whose clock arrives within
``SCAN_END_SKEW`` (15 ps) of the mean at the tree stage, spare flops and synchronizer stages
aside. It then stitches the chain in that order and writes the chain file anew from the database.
A first form that looked only among the 24 flops at each end left the farthest end 53.5 ps from
the mean (54.7 ps before), because in the banks of ``u_lbc`` whole stretches of a chain hang on
late leaves. The form kept moved 84 scan pins, with ends up to 162 flops from the old ones and
the farthest 14.8 ps from the mean at the tree stage. On the routed block the chain ends lay within
19.6 ps of the mean at SS (the flow's own extraction), the scan shift passed on 32 chains, and
sign-off's ``clocks`` check passed with 29.5 ps of port skew. That layout's setup, though, came
out +40.3 ps and its standard cells 17.264 mW, because the repair after the tree took another
course.

**Clock wires.** Sign-off's power per cell of the block and the base (the base's power check run
alone on its build) showed where the block's 0.35 mW went: the tree's buffers +0.132 mW, the
flat logic +0.119 mW, the repair buffers +0.095 mW and the hold buffers +0.026 mW, while the
units' registers drew the same. The tree draws more with fewer buffers (1,706 tree buffers against
1,762, the same sinks), from which we take it that its wires carry more charge. With ``CLOCK_RULE_ALL`` every net of the core clock below
the trunk takes the trunk's rule of double spacing (3,467 nets). On a trial build the clock
network read 6.400 mW against 6.454 mW and the standard cells 17.139 mW before the ECO stage, with
the router's count of violations still 0 and 1 % more wire. The same build showed the cost: 92
shift paths from a flop's QN straight to the next flop's SI came out of routing under 10 ps of
hold at FF, the worst at 2.4 ps, because the tree was timed without the rule's spacing.
``repair_timing -recover_power``, tried at the tree stage with 60 ps kept, resized no cell, as it
had on release 1.2's routed block, and was dropped.

**Register hold.** With ``ECO_REGISTER_HOLD`` the ECO stage gives every end of a path from a
register under ``ECO_HOLD_ROOM`` (10 ps) at FF a hold cell before its pin, on fill sites, as it
already did at the inputs. It added one cell at each of the 92 ends (141 cells with the inputs'),
and the router's count of violations stayed 0.

Sign-off's clocks, slack, electrical, frozen, power, routing and goals checks on the build of
d2d9a2b (the two goals whose figures come from checks left out could not be judged)::

    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/clk 0.026006 ns (at most 0.04715),
            u_pack.flt_ready_q$_DFF_P_/CLK at 0.4088, mean 0.3828; 0 of 265 port registers over
    PASS  power        4 of 4 items passed
    pass std_cell_power_bound_mw 17.149 (at most 17.187)
    figures: setup_slack_ns=0.051266 hold_slack_ns=0.008178 clock_power_bound_mw=6.4002
    std_cell_power_bound_mw=17.149 clock_arrival_budget_ns=0.38279

The standard cells are within the bound by 0.038 mW, less than the 0.10 mW that placements of one
structure spread over, so a later layout can cross it again.

The whole run with ``--record`` (``make signoff-eco``) on the build of d2d9a2b ended
``SIGNOFF PASS crepe_ilf_eco: 31 passed; not applicable: antenna, levels, record``::

    PASS  clocks       16 of 16 items passed
    PASS  goals        8 of 8 items passed
    figures: bench_ctu_cycles=3249 synth_cells=88399 die_area_um2=64538 power_mw=70.476
    setup_slack_ns=0.051266 hold_slack_ns=0.008178 clock_power_bound_mw=6.4002
    std_cell_power_bound_mw=17.149 clock_arrival_budget_ns=0.38279

Bench 16 of 16, gatesim 24 of 24, coverage, mutants (the same four survivors in ``ilf_sao``,
``ilf_dbk_output``, ``crepe_ilf`` and ``ilf_param``, within the bars), equiv 6 of 6, rtl, frozen
7 of 7, DRC, LVS 7 of 7, IR (0.87% on VSS), routing, crossings and the planted fault passed. The
project's steps passed too: scan shift on 32 chains, the reset simulation, cell figures (115,296
cells, SLVT 4.5%, spares 0.80% with the farthest flop 27.9 um from a spare gate, 99.0% of flops
gated, port registers on port nets 27.7 ps from the mean at SS against 30 ps), the views
(least hold room at an input 10.1 ps) and the power ratios (idle 4.4%, stream 42.0% of full load).
The run wrote the released block's figures into ``runs/signoff.csv``. The pending list is empty
from d2d9a2b on.

What was not run
----------------

- The gate-level runs of the new tests ran only inside sign-off's ``gatesim`` (24 of 24).
- In a clean clone of 1e58a92 with an empty build folder, ``make signoff-eco`` with ``--release``
  ended ``SIGNOFF PASS crepe_ilf_eco: 32 passed; not applicable: antenna, levels``; the record
  check found the figures equal to those of the run above. The release run of both
  configurations (``make signoff --release``, the base too) was not made.

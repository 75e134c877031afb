Core resets around a pass's takes
=================================

A one-line fault in ``rtl/ilf_alf.sv`` removes the reset of ALF's ``setup`` flag, which is high
in the cycle after ALF takes a pass. It passed every check in CI at 81935be. We applied it to a
clean clone of 81935be and ran the bench check of each configuration: the locked bench on
``rtl/`` and the patched bench on the released block's copy both passed 16 of 16. No reset of
either bench fell in the cycle after a take, so the flag never crossed a reset. With the fault, a
reset in that cycle leaves the flag high until the reset ends, and ALF then starts the cut pass
from its latched pass set while SAO sends the rows of the next picture.

The test (df980e0)
------------------

``core_reset`` of the patched bench now cuts picture 0 (128 x 72) of the bit8 case with a least
core reset in each of the 12 cycles from the take of its first CTU record, and after each reset
runs the single-CTU picture 2 (64 x 48) whole, checked sample by sample. A probe of the RTL in a
scratch copy (not committed) printed the takes: ALF takes the picture's first pass 7 cycles after
the record is taken, and deblocking and SAO report theirs a cycle later. The resets act on the
units 3 to 14 cycles after the record, so a reset falls in each cycle around these takes. The
locked bench cannot take this test; the released block's configuration alone runs it.

With the fault applied, ``core_reset`` failed at the sixth reset of the sweep, the one that lands
in ALF's setup cycle. On the patched RTL an assertion of ALF stops the run::

    %Error: ilf_alf.sv:817: Assertion failed in crepe_ilf_tb.dut.u_alf.beats_in_order

With assertions off (the same bench binary, ``+verilator+noassert``) the ports show it::

    BENCH FAIL: mismatch picture 1 Y x=0 y=0: got 052, expected 058 (200 errors)

The released block's configuration plants the fault (``tests/faults/alf_setup_reset.patch``) and
expects ``core_reset`` to fail. ``signoff run --only faults`` passed 2 of 2, each fault caught by
its run.

The sweep adds 12 short pictures to ``core_reset``. On an idle machine the bench check's runs took
34.1 s together (``--only bench``), against 29.9 s before and the 40 s that sign-off asks for.

Limits: the sweep places resets only around the first pass of a picture from an idle block, whose
takes the bench can time through the side records. The takes of later passes depend on the
filters' progress, and no reset is aimed at them.

Whole sign-off run
------------------

The layout is the build of d2d9a2b (the testbench is not an input of the flow, and ``make
signoff-eco`` found every stage up to date). The whole run with ``--record`` and the bench of
df980e0 ended::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       2 of 2 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: setup_slack_ns=0.051266 hold_slack_ns=0.008178 clock_power_bound_mw=6.4002
    std_cell_power_bound_mw=17.149 clock_arrival_budget_ns=0.38279
    SIGNOFF PASS crepe_ilf_eco: 31 passed; not applicable: antenna, levels, record

The recorded figures came out equal to those of d2d9a2b, so ``runs/signoff.csv`` did not change.
The mutant draw left the same four survivors (``ilf_sao``, ``ilf_dbk_output``, ``crepe_ilf``,
``ilf_param``), and every project step of ``make signoff-eco`` passed. In that run the bench's runs
took 30.6 s together.

CI in a clean clone of df980e0 with an empty HOME and ``THREADS=4``: 10 passed, 0 failed.

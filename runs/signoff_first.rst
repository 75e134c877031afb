First whole sign-off run
========================

The whole sign-off command was started on the routed block of the first route (RTL at b4dc2dc,
``build/pnr/head``), with ``signoff run signoff/crepe_ilf.toml -D build=build/pnr/head -j 8``. The
session stopped while the run was still going, so this record holds only the checks that had ended
by then. Checks not listed below (among them rtl, gatesim, mutants, routing, power, ir, drc, clocks,
sdc, constrained, exceptions and goals) were not judged in this run, and the run gave no verdict.

Results so far
--------------

===========  ======  ============================================================================
Check        Result  Items and notes
===========  ======  ============================================================================
lock         PASS    2 of 2
size         PASS    2 of 2
design       PASS    14 of 14
placement    PASS    4 of 4
structure    FAIL    5 of 6: ``scan_out[0]`` has drivers that can fight
grid         PASS    7 of 7
crossings    PASS    8 of 8 (the shift mode only shifts chains and was not searched)
bench        PASS    16 of 16
macros       PASS    7 of 7
lvs          PASS    7 of 7 (metal and vias traced to cell pins; the kit has no LVS deck)
electrical   PASS    13 of 13
parasitics   PASS    3 of 3
slack        PASS    36 of 36, setup +30.3 ps, hold +8.4 ps
corners      PASS    11 of 11
coverage     PASS    3 of 3
equiv        FAIL    5 of 6: five registers differ from the synthesized netlist
antenna      N/A     the kit has no antenna rules
===========  ======  ============================================================================

The two failures, as the command printed them::

  fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
  fail registers: 5 of 33759 registers' next states differ from the synthesised netlist:
    u_sao.u_output.storage[9][5], u_sao.u_output.storage[9][6], u_sao.u_output.storage[9][7],
    u_sao.u_output.storage[9][8], u_sao.u_output.storage[9][9]

Neither is diagnosed yet. ``scan_out[0]`` is where the first core chain ends, and the RTL ties the
scan outputs low, so the stitched chain and the tie cell may both drive the port. The five SAO FIFO
bits point at a change made by the layout flow after synthesis (repair or scan stitching), since the
bench passes on the RTL. Both stand in ``signoff/pending`` until the next run.

Design review
=============

The plan was reviewed before design work by readers who had no part in it and worked only from the
requirements and the plan. Each row gives the failing case they showed, its severity, the fix taken
(or the reason for none) and the test or run that covers it. A second set of cases (S1 to S5) came from
a later reading of the plan, and S6 from the first power figures of the routed block. C1 to C6 come from
a review of the clock distribution of release 1.2 (Clock distribution and Timing budget in the
specification), by a reader who had no part in it and worked from the requirements and the whole
specification. H1 to H9 come from a review of release 1.4's change (Status and halt and
Spare cells in the specification, and the register map of the interface document), by a reader who
had no part in it and worked from the requirements, the specification and the interface document
through the cases that the change meets: ``hold`` in mid-picture and under output stalls, with
nothing in flight, cleared and set again, errors and each reset while halted, accesses right after
a reset, a read at the edge where ``halted`` changes, the root gate closed while halted, ``shift``
mode, and the spares against the change's cone. Cases that held as written are not listed. The status column says whether that test has been run on the design and with what
result.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 26 20 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - Chroma deblocking reads p2 and rewrites p1, and ALF pads at a virtual boundary four rows above
       each CTU-row boundary, so the planned two stored chroma rows and three stored SAO rows give
       wrong output.
     - high
     - Luma keeps p3 to p0 and deblocked p4; chroma keeps p2 to p0 and deblocked p3 and p4 (the SAO
       unit of the standard moves chroma SAO of row p3 into the lower CTU's pass); ALF keeps no rows.
     - bench run ``edges``: strong horizontal edges at CTU-row boundaries in luma and chroma, ALF on
       both sides, bit-exact against the model
     - passed, bench at 674574d
   * - R2
     - One pass finishes samples of four CTUs with different parameters, but the plan kept one or two
       records; ALF off in one CTU of a four-region corner left its neighbours' samples unfiltered.
     - high
     - Four records a pass (own, left, above, above-left), owner chosen per sample, isolation at the
       lane inputs while windows keep loading.
     - bench runs ``corner`` and ``random``
     - passed, bench at 674574d
   * - R3
     - In-place rewrites of boundary rows destroyed data that the next CTU still read, and a read could
       overtake a queued write.
     - high
     - Segments in each producer's column coordinates never share a word, so a pass reads its old
       segment before writing the new one; a read that matches a queued write waits, checked by an
       assertion.
     - bench run ``rows`` (three CTU rows, three CTUs wide); line-buffer assertion in every run
     - passed, bench at 674574d, with the line-buffer assertion active
   * - R4
     - A bottom CTU row shorter than 64 lines broke the tag order, the flush and the coefficient swap.
     - high
     - Picture size in the header, CTU height min(64, H - 64cy), last CTU row finished to the picture
       edge in its own pass, bank swap after the last pass, resynchronization after a tag error.
     - bench run ``pictures`` (height 72, two pictures with different coefficients, tag error)
     - passed, bench at 674574d
   * - R5
     - Synchronous reset did not reach flops behind closed clock gates, so outputs stayed unknown
       after reset.
     - high
     - Every gate enable forced on while the local reset is asserted; least reset pulse of 8 cycles.
     - four-state reset simulation; bench run ``core_reset``
     - passed in the four-state simulator at 674574d (the bench checks every control output for unknowns after reset); the separate reset script is open
   * - R6
     - The two halves of the ring-to-core handshake were reset apart, so a reset of one domain could
       create or repeat an access.
     - high
     - A reset of either domain returns both halves to a matching state before either acts; the ring
       slave answers core registers itself while the core is in reset.
     - bench runs ``core_reset`` and ``ring_reset``
     - passed, bench at 674574d
   * - R7
     - Back-pressure on ``flt_ready`` lost a beat or froze ALF and broke its latency.
     - high
     - Output FIFO of at least ceil((9 + 2) x ``LANES`` / 4) beats; ALF reads only with that room free.
     - bench run ``backpressure``; ALF latency assertion
     - passed, bench at 674574d
   * - R8
     - The kit's SRAM model ORs each write into the old word, which hides stale rows.
     - medium
     - The project's own macro model overwrites and returns unknown data after a cycle without a read;
       it is the macro's model for the bench, gate-level runs and sign-off.
     - every bench run on the project's model; the stale case of bench run ``rows``, a 1024 x 72
       picture whose rows reach the second luma and chroma banks, then a 128 x 136 picture
     - passed, bench on the RTL at 224b374; the sign-off faults check plants a line buffer whose
       second luma bank drops its row writes, and the bench fails on it in both simulators
   * - R9
     - The flop budget left out the windows, column buffers and capture registers.
     - medium
     - Column context in spare line-buffer words; budget recounted.
     - cell and flop count of the trial synthesis in runs/
     - recorded: 84,935 cells and 33,207 flops at daa974d, 1.7 times the budget, LANES already 2
   * - R10
     - The central band could not hold the pipeline at the planned density.
     - high
     - Band about 50 um, stores and ring slave in the south gap, region densities under 70%.
     - density report of every placement
     - recorded at the trial placement (daa974d): band 56%, channels 36% to 55%, south gap 54%
   * - R11
     - The logic budget is about 740 ps a cycle, not 830, and a six-level tree plus a wide adder does not
       fit one cycle.
     - medium
     - Three tree levels moved into the multiply cycles.
     - placed timing of the ALF lane at the slow corner
     - the ALF window path missed by 24 ps at the trial placement (daa974d) and was shortened in the RTL; not placed again yet
   * - R12
     - The output budget was said to leave too little for clock insertion.
     - none
     - No change: port budgets count from the mean clock arrival, and port registers must sit within
       30 ps of it.
     - sign-off clock check on port registers
     - not run yet (needs the clock tree)
   * - S1
     - A legal core reset can be shorter than one ring period, so the ring half of the handshake misses
       it and the last access is repeated after the reset.
     - high
     - Every core reset is latched, and the core half of the handshake stays in reset until the ring half
       has cleared and confirmed it through synchronizers.
     - bench run ``core_reset`` with the shortest pulse at several phases and both parities
     - passed, bench run core_reset at 674574d (shortest pulse, both parities, several phases); a core reset now also ends any open access with the error code
   * - S2
     - Using a registered ``flt_ready`` loses or duplicates output beats.
     - high
     - The output stage is a two-entry skid that accounts for the ready seen one cycle late.
     - bench run ``backpressure``
     - passed, bench at 674574d
   * - S3
     - The end-of-picture flush lacked the rows that ALF needs at the picture bottom.
     - high
     - The last CTU row is finished to the picture edge in its own pass, with no virtual boundary at
       the bottom.
     - bench runs ``rows`` and ``pictures`` against the model
     - passed, bench at 674574d
   * - S4
     - A seven-column shift of the ALF region gives a three-sample last beat.
     - high
     - The ALF region is shifted by eight columns in every plane.
     - every bench run checks that each beat is aligned and full
     - passed, bench at 674574d
   * - S5
     - Four parameter records are too few when passes overlap.
     - high
     - Each stage latches its own copy of the pass set; the store releases a record only when all stages
       have taken it.
     - bench runs ``corner`` and ``random`` with neighbours that differ
     - passed, bench at 674574d
   * - S6
     - In a stream paced to 4K60 the root clock gate stays open while the stages wait for the next
       CTU, so standard-cell power is 53.5% of full load against the 45% target.
     - medium
     - The root gate counts only work (transfers, takes, line-buffer requests, record sequencing) and
       reopens on any beat, word or descriptor that can move on, also when ``hold`` is cleared.
     - bench runs ``pace`` and ``rows`` (hold); power figures of the routed block
     - bench passed at 224b374; power figures in ``runs/signoff_second.rst``
   * - C1
     - A register access over the ring would get no core clock while the root gate is closed, since
       the specification kept only the input registers, the root gate's logic and the synchronizers
       on the free clock.
     - none
     - None needed: the ring slave, core half and registers included, is clocked by ``clk`` ahead of
       the root gate (``u_ring``). The specification now lists it on the free clock.
     - every bench run configures the block over the ring before the first beat, while the root gate
       is closed
     - passed, bench at 224b374
   * - C2
     - The plan's insertion figures do not add up: a register below an inferred gate behind a gate
       with a tree sees about 465 ps, and balancing pads every branch to the deepest, so the mean
       lies well above 390 ps and no branch can meet 300 ps.
     - medium
     - The figures in the Timing budget are now those of the routed block. The 300 ps budget is open;
       removing the inferred gates below gates with a tree, which the review proposes, changes which
       gate clocks those registers and is left to a later release.
     - ``make cell-figures`` and sign-off ``clocks`` on the routed block
     - open: mean 395.0 ps at SS (``signoff/pending``)
   * - C3
     - Gate enables are checked at the gate's clock pin, 130 to 190 ps ahead of the registers behind
       a gate with a tree, so an enable may have much less than a register path.
     - medium
     - The gating checks are timed by sign-off like any other end, and the ECO stage swaps the cells
       of any cone, enables included, that ends under 60 ps of setup.
     - sign-off ``slack`` on the routed block; the ECO stage's report
     - passed: every gating check met at SS in both modes
   * - C4
     - The plan sets no target that keeps port registers within 30 ps of the mean arrival.
     - medium
     - The tree builder balances every branch; the port registers' place against the mean is checked
       at both corners.
     - ``make cell-figures`` and sign-off ``clocks``
     - passed: 14.8 ps at SS and 6.8 ps at FF from the mean
   * - C5
     - 16 fF on an ICGx5 gives about 34 ps of edge at the gate, not 40 ps, so gates between 16 and
       30 fF keep a tree that the slew limit does not need.
     - low
     - Not taken: the 6 ps is left for the wire's resistance, which the load estimate does not see,
       and the worst clock-pin slew is judged on the routed block.
     - sign-off ``clocks`` (clock-pin slew at TT at most 60 ps)
     - passed
   * - C6
     - The SRAM's clock source is found by following the first input of each cell back from
       ``wd_in[0]``, which could lead to a select input and the wrong gate.
     - low
     - None needed on this netlist: the flow stops (FLW-944 to FLW-946) unless the path reaches a
       register behind a gate on the core clock, and each SRAM was clocked from the net of its own
       bank's write gate (FLW-942).
     - the clock tree stage's log
     - passed
   * - H1
     - The root gate's list of work named only output data in the pack FIFO. With the last beat in
       the spare entry and the one before in the output register, a long stall would let the core
       clock stop, so the output register would never advance, the writer would take the same beat
       again and ``halted`` would never rise.
     - high
     - Text only: the RTL already counts ``pack_busy`` (FIFO, half beat, spare entry, output
       register) as work. Clock gating and power in the specification now says so.
     - bench run ``backpressure`` (``flt_ready`` low for 5,000 cycles with beats at the port, then
       ``hold`` with 1 to 4 beats left under a stall), every beat once and bit-exact
     - passed, patched bench at 2d00785
   * - H2
     - The new wires join the unpacker, the packer and the ring slave, 100 to 200 um apart, so the
       cluster pitch bounds no path, and an x1 spare reaches the slew limit at about 23 fF.
     - medium
     - The start of a CTU is registered before it travels; the ECO stage puts each part of the change
       on the clusters nearest to the latest base signals, and checks each new path before routing.
       The specification no longer argues from the pitch.
     - the ECO stage's report; sign-off ``slack`` and ``electrical`` on the ECO'd block
     - passed: slack 36 of 36 and electrical 13 of 13 in the release run of 7c0c339
   * - H3
     - The grid was given as 40 um pitch and 35.8 um spacing, and the 32 um reach holds only when
       measured straight.
     - low
     - The specification gives the grid as cells at most 40 um apart (35.8 um here) and the reach
       as a straight distance between origins.
     - ``make cell-figures`` (farthest flop from a spare gate)
     - passed: 27.9 um (release run of 7c0c339)
   * - H4
     - "8 in the output FIFO, the spare entry and the output register" read as 8 in all, and the
       bounds hold only at ``LANES`` = 2.
     - low
     - The interface document gives 8, 1 and 1 beats and the growth at ``LANES`` = 4.
     - bench runs ``random`` and ``backpressure`` (count reads against the port)
     - passed, patched bench at 2d00785
   * - H5
     - Clearing ``hold`` after the root gate has closed does not start a waiting CTU at the next
       edge.
     - low
     - The interface document says within a few cycles, once the gate has opened.
     - bench run ``rows`` (hold cleared and set again, one more pass leaves)
     - passed, patched bench at 2d00785
   * - H6
     - The documents did not say which copy of ``hold`` the start of a CTU reads; a later copy would
       let ``halted`` read 1 for a cycle before a start.
     - low
     - Both read the same register (``cfg_hold``), as the interface document now says.
     - the RTL; bench run ``rows``
     - passed, patched bench at 2d00785
   * - H7
     - Three bits of open passes rest on the bench having seen two, with no bound from the design.
     - low
     - Not derived: the count's assertions fail any wrap in every run, RTL and gate level.
     - assertions ``open_passes_overflow`` and ``open_passes_underflow`` in every bench run
     - passed, patched bench at 2d00785
   * - H8
     - The spare flops hold their count inverted (the scan flop has only QN), which an equivalence
       proof must follow.
     - none
     - Synthesis and the ECO keep the polarity that the patched netlist gives.
     - sign-off ``equiv`` of the ECO'd block against the patched netlist
     - passed: 6 of 6 in the release run of 7c0c339
   * - H9
     - The cluster count of 39 cannot be rechecked from the documents without the halo and the order
       in which close points are dropped.
     - none
     - The specification gives both.
     - the placement stage's log (FLW-963)
     - passed: 39 clusters


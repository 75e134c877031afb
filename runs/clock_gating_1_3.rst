Clock gating of release 1.3
===========================

Release 1.2 (6e7a4ec) missed its clock power goal because the core clock, which runs in 97% of the
workload's cycles, carries the clock pins of 940 gates side by side. We tried the fix at its cause:
parent gates in the RTL, each enabled by the OR of its children's enables, so that the core clock
stops at a parent whenever all of its children are idle. We estimated the candidates first, built
the best one to clock tree synthesis twice, and stopped there. The trial reaches the clock power
goal only within the estimate's spread, and the 403.5 ps arrival only with SLVT in the feed, so the
RTL stays at 224b374 and main stays release 1.2. The trial's RTL stands beside this record as two
patches.

Enables on the core clock
-------------------------

``make gate-shares`` records the enable of every clock gate at each falling edge of ``clk`` in a
gate-level run of the synthesized netlist of 224b374 (the locked bench's ``workload``, ``idle`` and
``pace`` cases), which is what each gate's latch passes to the next rising edge. A gate passes an edge
of the core clock when its own enable and the root gate's are both set.

==========  ======  ==================  ================  =====================  =====================
Run         Cycles  Core clock running  Mean gate share   Median, RTL's gates    Median, inferred
==========  ======  ==================  ================  =====================  =====================
workload    53,747  97.41%              11.96%            0.49%                  3.81%
idle        40,736  0.21%               0.03%             0.04%                  0.00%
pace        40,046  43.41%              5.00%             0.23%                  1.60%
==========  ======  ==================  ================  =====================  =====================

The core clock also drives 397 registers and the clock buffers of the nine SRAMs without a gate. 245
of the registers are written in every cycle (no enable in the RTL), so their load condition is true
whenever the core clock runs. The other 152 have an enable that synthesis kept as a hold
multiplexer, in banks of one to four bits per enable. We did not measure those conditions one by
one: synthesis allowed to gate enables of any width (``SYNTH_GATE_MIN_BITS=1``) gated only six of
them, two bits each behind three gates open in 0.06 to 3.8% of cycles, and a gate's clock pin (2.19
fF at TT) outweighs the clock pins of four registers (0.47 fF each) whatever its share. None of
these registers was moved.

Candidates
----------

A parent is open in every cycle in which one of its children is enabled. The first measure of a
grouping counts gate clock pins toggled per cycle on and below the core clock: the gates left on
it and the parents at the core clock's share, the children at their parent's share.

=========  =======  ===================================================  ========  =====  =====
Candidate  Parents  Grouping                                             workload  idle   pace
=========  =======  ===================================================  ========  =====  =====
none       0        release 1.2, gate clock pins per cycle               915.6     1.9    408.1
units      7        one parent per unit                                  0.95      0.82   0.92
subunits   24       one per submodule (``u_dbk.u_window`` and the like)  0.65      0.46   0.62
groups     22       banks that share a term (below)                      0.33      0.43   0.32
clusters   51       greedy merging by enable trace within a submodule    0.23      0.33   0.22
=========  =======  ===================================================  ========  =====  =====

The candidates' figures are fractions of release 1.2's.

The ``groups`` candidate takes the RTL's own terms: the window rows of the deblocking unit (one
parent per row slot), the parameter store (every word, bank and pass-set gate under one accept
term), the row store and row loader, the vertical filter's context, the unpacker's descriptors,
ALF's load, window and step banks, SAO's per-picture setup, return path, queues and row counters,
and the pack FIFO's spare beat. Its parents are open in these shares of cycles:

======================================  =====  ==============  =====  ============
Parent                                  Gates  workload        idle   pace
======================================  =====  ==============  =====  ============
Parameter store                         96     0.48%           0.04%  0.26%
Deblocking window, one per row slot     34     3.4 to 15.5%    0.04%  1.4 to 5.5%
Row store                               36     4.89%           0.04%  0.04%
Row loader                              14     1.61%           0.04%  0.08%
Vertical filter context                 25     11.76%          0.04%  4.96%
Unpacker descriptors and side words     45     0.53%           0.04%  0.28%
ALF load                                46     3.92%           0.05%  1.67%
ALF window rows                         29     7.71%           0.04%  3.29%
ALF step                                11     3.90%           0.04%  1.69%
ALF context data                        12     2.86%           0.00%  1.28%
SAO per-picture setup                   38     0.39%           0.04%  0.19%
SAO return path                         25     9.86%           0.04%  4.15%
SAO queues                              15     6.14%           0.04%  2.60%
SAO row counters                        19     13.12%          0.04%  5.23%
Pack spare beat                         11     0.00%           0.00%  0.00%
======================================  =====  ==============  =====  ============

The rest are busy: the ALF lanes and pipeline, SAO's output store and read/write pointers, the
deblocking output, the vertical filter's queue and the unpacker's beat registers are enabled in 46 to
94% of cycles, and a parent over them would stay open. That confirms the sentence of the 1.2 record
for a gate per unit (open in 66 to 97% of the workload's cycles, and the line-buffer controller's,
over 18 gates, in 17%) and corrects it for parents over
rarely loaded banks, which are open in under 16%.

``make clock-model`` prices a candidate on the built 1.2 tree with the clock estimate's instance
power: a core-tree buffer whose sinks all belong to one parent toggles with that parent, a child
gate's clock-pin power (0.36 uW per gate at the core clock's rate, taken from the quietest gates)
scales the same way, and each parent costs an average gate on the core clock. As a bound the other
way, every buffer's power is shared out over its sinks. Neither bound models the buffers that the
tree builder adds to balance a new level.

=========  =========================  ====================
Candidate  Clock saving (model)       Trial at the tree
=========  =========================  ====================
units      0.05 to 0.11 mW            not built
subunits   0.44 to 0.76 mW            not built
groups     0.79 to 1.44 mW            1.41 and 1.27 mW
clusters   0.34 to 1.62 mW            not built
=========  =========================  ====================

The clusters cut across the RTL's terms and the placer's groups, so the ``groups`` candidate was
built. For the arrival, the 1.2 breakdown (feed 98.8 ps, root gate 24.8, core tree 155.2, gate 40.5,
tree below a gate 62.3) gave about 25 to 40 ps more for a parent in series, less whatever core tree
level it replaces.

Trial
-----

Round 1 (``runs/clock_gating_1_3_round1.patch``) adds 24 parents: the ``groups`` candidate, with the
unpacker's descriptors and side words under one parent and SAO's two queues under one each. No
register was renamed or given another condition, and the bench is the only check of their function. Registers whose every load the parent covers moved to the
parent's clock with their own condition, so synthesis infers their gates below it, and each parent
has an assertion that no child is enabled while it is closed. Round 2
(``runs/clock_gating_1_3_round2.patch``) adds three more from the same measure: the ALF window's row
gates, the deblocking output's sequencing and the threshold units' gates of both users (through a
second clock input of ``ilf_dbk_threshold``). In round 1 the ALF step parent also opens in the cycle
that clears a pending row, which its register needs, so it is open in 7.8% of cycles against the
3.9% of the candidate. Both rounds pass the twelve bench cases in Verilator with assertions on, at
3,249 cycles per CTU. The patches also carry a flow option, ``CLOCK_TREE_VT`` with
``CLOCK_TREE_VT_SCOPE``, that gives the feed (or the feed and the core tree) another flavour after
the tree is built.

Each round was synthesized and built to clock tree synthesis with the flow of release 1.2 and judged
by ``make clock-estimate``, which now takes the activity of a workload run of the tree stage's own
netlist (``TREE_FIGURES`` in the ``Makefile``). On the 1.2 tree this reads 6.72 mW for the clock
network, the figure that sign-off's activity gave there, and both read about 4% above sign-off's
figure of the routed block (6.451 mW). The feed's flavour was judged by a what-if in the same session
(``CLOCK_ESTIMATE_TREE_VT``) and its arrival by a build of its own.

===========================================  ===========  ===========  ===========  ============
At clock tree synthesis, workload at TT      Release 1.2  Round 1      Round 2      Needed
===========================================  ===========  ===========  ===========  ============
Gates on the core clock                      940          278          249
Core tree buffers                            261          170          296
Core tree, its own power                     2.658 mW     1.410 mW     1.675 mW
Gates on the core clock, their power         0.842 mW     0.604 mW     0.579 mW
Buffers below the first gates                2.077 mW     2.116 mW     1.990 mW
Gates below gates                            0.645 mW     0.686 mW     0.682 mW
Feed, root gate, free clock                  0.493 mW     0.493 mW     0.533 mW
Clock network                                6.72 mW      5.31 mW      5.45 mW      5.39 (-1.324)
Flops                                        6.75 mW      6.69 mW      6.44 mW
Logic                                        3.99 mW      3.95 mW      4.05 mW
Standard cells                               17.46 mW     15.95 mW     15.94 mW     16.21 (-1.245)
Mean arrival at SS, LVT tree                 397.0 ps     413.8 ps     418.8 ps     403.5 ps
... with the feed in SLVT                                 402.5 ps     408.1 ps
... with the feed and core tree in SLVT                   377.4 ps     not built
Clock network with the feed in SLVT                       5.32 mW      5.46 mW
Clock network with feed and core tree SLVT                5.54 mW      not built
===========================================  ===========  ===========  ===========  ============

The round-1 figure with the feed in SLVT adds the 0.01 mW that the what-if gave in round 2. Setup
at the tree stage stayed at the repair's aim in both rounds (+16.3 and +17.7 ps, against +17.5 ps for
1.2).

Decision
--------

The RTL was to change only if the trial saved more than 1.324 mW of clock power and 1.245 mW of
standard-cell power by more than the estimate's spread, with a mean arrival at SS of at most
403.5 ps.

- Standard cells: 1.51 and 1.52 mW saved, 0.27 mW more than needed.
- Clock network: 1.41 mW in round 1 and 1.27 mW in round 2, against 1.324 mW. The spread between
  placements of one structure was about 0.1 mW in 1.2, and the two rounds, three parents apart,
  differ by 0.14 mW because the tree builder made a core tree of 296 buffers in round 2 against 170.
  Round 1 is 0.09 mW over the bound, inside that spread.
- Arrival: each round adds 17 to 22 ps. SLVT in the feed brings round 1 to 402.5 ps for 0.01 mW,
  1 ps inside the bound, and leaves round 2 at 408.1 ps; SLVT in the feed and the core tree brings
  round 1 to 377.4 ps but costs 0.23 mW, which leaves 1.18 mW of clock saving.

No configuration clears all three bounds with margin, so the work stopped here: the RTL stays at 224b374, main stays release 1.2, and the two power goals keep their rows in
``signoff/pending`` with this trial named as a further attempt. The best figures are round 1's:
5.31 mW for the clock network (5.32 mW with the feed in SLVT) and 15.95 mW for the standard cells at
clock tree synthesis, against 6.72 and 17.46 mW for release 1.2 by the same estimate.

A hierarchy that would clear the bounds needs the tree builder not to pad the other branches for
the new level. The round-2 core tree shows that it does, and the 1.2 record's grouped gates showed it
too. What the remaining 249 gates on the core clock could still give is small: by the cluster
measure at most 106 gate clock pins per cycle of 271, and half of that only through a second level of
parents, which costs arrival again.

Failures on the way
-------------------

- A run of ``make clock-estimate`` in the trial's worktree started while round 2 was being edited. It
  synthesized the half-edited RTL and read 5.04 mW for the clock network. We discarded the figure,
  because no commit or patch holds that RTL, and built round 2 again once its edits were done.
- Net names of the tree stage are not stable between layouts: the resizer names its new nets in
  order, so the same name can be another net in another build. The first estimate of the SLVT build
  took round 1's activity by name and read 0.65 mW for the clock network, because the root gate's
  enable had taken the activity of a net that never switches. Each build now gets its activity from
  its own run, and a flavour change is judged as a what-if on the same database.
- ``get_nets -quiet`` returns ``NULL`` for an unconnected pin in the router, which the first version
  of the estimate's net lookup did not expect. It stopped with an error and gave no figure.

Not done
--------

- The measure of the 152 enabled registers on the core clock was replaced by the width argument
  above.
- No layout of the trial was routed or run through sign-off, and no gate-level, equivalence,
  coverage or mutant run was made on its RTL. The twelve bench cases in Verilator are its only
  functional check.
- The parents' assertions were seen to fail on a narrowed enable only for the two round-2 parents of
  the deblocking unit. The others passed every bench case and were not tried on a bad enable.
- Round 2's tree stage counted 210 registers on ports against the mean arrival, where round 1
  counted 226 and release 1.2 225. The cause was not looked into.
- The clock plan in the specification and its design review were not written, since the work
  stopped before the RTL change.

Reproducing
-----------

On a clean checkout of the commit that adds this record, with ``build`` empty:

- ``make gate-shares`` and then ``make clock-estimate clock-model`` give the shares, candidates and
  model above for release 1.2.
- ``git apply runs/clock_gating_1_3_round1.patch`` (or ``round2``), then ``make clock-estimate
  gate-shares THREADS=8`` builds the trial to the tree stage and estimates it (about 35 minutes, most
  of it the activity run). ``CLOCK_ESTIMATE_TREE_VT=SL CLOCK_TREE_VT_SCOPE=feed`` adds the feed
  what-if, and ``CLOCK_TREE_VT=SL CLOCK_TREE_VT_SCOPE=feed make cts BASE_BUILD=build/feed`` builds the
  feed in SLVT for its arrival (without the scope, the feed and core tree).

Checks of main
--------------

``make eco`` on main at 97dea32, which carries the estimate's scripts but the RTL and flow of
release 1.2, gave the routed DEF of release 1.2 again (its SHA-256 without the writer's comment
line begins ae109fb7bb5fae7e). ``bash .ci/run`` in a clean clone of 97dea32 with an empty home folder
and 8 threads ended ``7 passed, 0 failed`` after 6 min 55 s on 2026-12-22.

Crepe-ILF testbench
===================

``crepe_ilf_tb`` (``tb/crepe_ilf_tb.sv``) is the self-checking top-level testbench of ``crepe_ilf``. It
instantiates the block once, as ``dut``, with its default parameters. It plays the reference model's
vector cases from ``tests/cases/`` into the block and compares every filtered sample with the model,
and it acts as the register-ring master. We wrote it from the specification and the interface
document, without the RTL, and it sees the block only at its ports. It uses no DPI, writes no files
and runs in Verilator and in the four-state simulator. A run is chosen with ``+test=NAME`` and ends
with ``BENCH PASS`` or ``BENCH FAIL`` and the first error as its last line.

The bench of release 1.4 is ``tb/crepe_ilf_tb.sv`` with ``eco/tb_crepe_ilf_tb.sv.patch`` applied, and
it needs the RTL with the patches in ``eco/``. ``make patched`` builds both into ``build/patched``.
Against the RTL of ``rtl/`` alone every run fails, at the first read of ID.

Clocks and resets
-----------------

=============== ==================================================================================
Signal          Drive
=============== ==================================================================================
``clk``         period from ``+period_ns`` (0.943 ns if absent), high for the half period rounded
                down to 1 ps
``ring_clk``    10 ns, first rising edge at 3.217 ns, so its phase against ``clk`` drifts through
                every value
``rst_n``       low for 16 ``clk`` cycles at start, then for 8 cycles (the least pulse) or longer in
                the reset tests
``ring_rst_n``  low for 8 ``ring_clk`` cycles at start and in the reset tests
``scan_en``     0, with ``scan_in`` at 0, but for the shift part of ``core_reset`` in the patched
                bench
=============== ==================================================================================

The bench drives every input at the falling edge of its clock and samples every output at the rising
edge, so the zero-delay netlist runs see the same order as the RTL. All bench variables are set at
time 0, and no output is judged before the first reset has acted.

Stimulus
--------

A case folder holds the files that the model's generator writes: ``size.hex``, ``side.hex``,
``rec.hex``, ``ctu.hex`` and the expected planes ``expect_y.hex``, ``expect_cb.hex`` and
``expect_cr.hex``. The bench loads them with ``$readmemh`` and checks them before it starts. A file
that is missing, short or long, a picture header or CTU record out of place, and a beat whose tag is
not the one the input order gives all end the run with ``BENCH FAIL``.

Two driver processes send the side-information words and the sample beats on valid/ready. They are
independent, except that the first beat of a CTU waits until that CTU's record has transferred.
Pictures follow each other with no gap. A run may insert random idle cycles on either stream, and it
drives ``flt_ready`` high, low, in random runs of 1 to 8 cycles, or in long stretches (low for 300 to
1,000 cycles, then high for 100 to 400).

Checks
------

The checks below are active in every run.

- Every beat that transfers on ``flt_`` must be four samples of the current picture with ``flt_x`` a
  multiple of 4, and it must be the next beat of the output order: pass by pass in CTU order, each
  pass's ALF region in luma, Cb and Cr, rows top to bottom, beats left to right.
- Each sample must equal the model's. A per-sample map rejects a sample that arrives twice, and a
  picture is complete only when every sample has arrived. The outputs belong to the oldest picture
  sent until all of its samples have arrived.
- A beat offered on ``flt_`` must stay, unchanged, until it transfers.
- From the sixth rising edge after ``rst_n`` falls, ``rec_ready``, ``side_ready`` and ``flt_valid``
  must be low. Eight cycles after ``rst_n`` rises, both ready outputs must be high.
- Once the first reset has acted, the control outputs (``rec_ready``, ``side_ready``, ``flt_valid``,
  ``scan_out``, ``ring_out_valid``) must never be unknown, and the data of a valid beat or ring byte
  must be known. Verilator has no unknown values, so this check bites in the four-state simulator.
- Every ring request gets exactly one response, with the header, address and data that the interface
  document gives, and no frame arrives unasked.
- At the end of a run STATUS must show the block idle and the expected error bits. CTU_COUNT and
  PICTURE_COUNT must equal the passes and pictures that left, and STALL_COUNT the cycles that the
  bench saw with ``flt_valid`` high and ``flt_ready`` low.
- A watchdog fails the run after 20,000 cycles without a transfer on any port or ring, and after
  3,000,000 cycles in all.

The runs that read the counts in mid-stream or wait for ``halted`` (see Runs) add two checks.

- A read of CTU_COUNT or PICTURE_COUNT in mid-stream must lie between the passes (pictures) that
  had left when the request was sent and one more than those that had left at the answer. One more is
  accepted only while at most 10 beats of that pass (picture) are still to transfer.
- With ``hold`` set, the bench reads STATUS until ``halted`` is 1. The output must then stand between
  two passes, with every CTU that was input in full before the hold write out, and ``flt_valid`` must
  stay low for 3,000 cycles. STATUS must read 0xC and both counts must equal what left. A read that
  found ``halted`` at 0 must have ended its request no later than the last transfer on ``flt_``, because
  ``halted`` reads 1 at every edge after that transfer.

A mismatch prints the first ten errors with plane and coordinates.

Ring master
-----------

The master sends one six-byte request at a time and waits up to 200 ring cycles for its answer. It
also checks the timing of the ring. A byte for another node must come back 9 rising edges after the
edge that took it in, which is the 8-cycle pass delay plus the bench's own sampling edge. An answer
must begin within 17 edges of the request's last byte. The register map is held in one place in the
bench, together with the error flag (``RING_ERROR_FLAG``, header bit 7 of a response), the ID value
(0x494C_4602, version 2), the STATUS bits and the rule that ID alone is held by the ring slave. The
master notes the cycle at which the last byte of each request was taken, which the halted check uses.

Runs
----

================ ============ =========================================================================
Run              Case         Stimulus and checks
================ ============ =========================================================================
``workload``     workload     Full load with ``flt_ready`` high. Prints ``FIGURE ctu_cycles N``, the
                              mean cycles between CTU starts from the third CTU on, and fails above
                              3,300. Power activity for full load.
``idle``         none         About 40,000 cycles after reset with no stream. Register map, read-only
                              and unmapped addresses, frames for other nodes, responses and partial
                              frames passing, back-to-back frames, a second request while one is open
                              and a request cut short. Hold with nothing begun must read STATUS 0x8
                              at the first read, and 0 once hold is cleared. Power activity for idle.
                              The patched bench then sends 30 reads of SCRATCH, each followed after
                              a gap of 0 to 5 cycles by a frame of 1 to 5 bytes for another node. The
                              partial frame must come back alone and unchanged 9 edges after it was
                              sent, and the answer as a frame of its own with the right data.
``pace``         pace         A CTU may start only 8,660 cycles after the previous one, which is 4K60
                              at 1.06 GHz. Power activity for the 4K60 stream.
``rows``         rows, stale  STATUS and SCRATCH under traffic. CTRL hold set in mid-picture with
                              ``flt_ready`` high: STATUS is read until halted, no new CTU starts,
                              CTU_COUNT stays put and equals the passes that left, and every CTU begun
                              before the hold is output in full. Hold is then cleared and set again at
                              once, so exactly one more pass must leave before halted returns, and the
                              picture goes on bit-exact once hold is cleared. The stale case follows on
                              the line buffer that the rows case left. Its 1024 x 72 picture stores the
                              rows of CTU columns 12 to 15 in the second luma bank and those of column
                              15 in the second chroma bank, and its 128 x 136 8-bit picture has three
                              CTU rows. A stored row read before the current picture or CTU row wrote
                              it gives wrong samples.
``edges``        edges,       Random gaps on both inputs, ``flt_ready`` low 30% of the time. The
                 dbk_off      patched bench then plays dbk_off, a 16 x 72 and a 24 x 144 picture with
                              ``dbk_en`` at 0, with a sample beat offered at about one cycle in ten,
                              side words at full rate and ``flt_ready`` high. Both must leave in full
                              and match the model.
``corner``       corner       Random gaps on the side stream, ``flt_ready`` low 20% of the time.
``bit8``         bit8         Random gaps on the samples, and a stray side word of type 0 between two
                              CTU records, which must set the side error and change no output. The
                              case ends in two single-CTU pictures, so SAO sees the same CTU
                              position in two passes in a row.
``random``       random       Random gaps on both inputs, ``flt_ready`` low 40% of the time.
                              CTU_COUNT and PICTURE_COUNT are read every 1,500 cycles against the
                              port.
``backpressure`` random       After the first CTU, ``flt_ready`` in long stretches and hold set:
                              STATUS is read until halted, then hold is cleared. ``flt_ready`` is
                              then held low for 5,000 cycles in mid-picture, with a read of both
                              counts inside the stall, then low 50% of the time. With 1 to 4 beats of
                              the picture left, ``flt_ready`` is held low and hold set: STATUS must
                              read 0x4 (not halted, the beats wait at the port), and both counts one
                              more than what left. Once the picture has left, STATUS must read 0x8.
``pictures``     pictures,    The case's two pictures back to back, a copy of the first with one bad
                 tag_start    ``rec_x`` in its first CTU, then the first again. The tag error must be
                              set and clear through CTRL. Every picture must be output in full, and the
                              damaged one is compared only beyond 32 luma samples from CTU (0, 0).
                              The patched bench then plays tag_start with ``flt_ready`` high, whose
                              expected files take every sample of the damaged CTUs as 0. Two pairs of
                              16 x 16 pictures, the first of each with its first beat sent at plane 3
                              or left out. A 64 x 136 picture whose last CTU's first beat has
                              ``rec_x`` + 4, with no beat after it, so that CTU must be completed at
                              once. A 64 x 136 picture with a plane-3 copy of the last beat of CTU
                              (0, 0) sent after it, so CTU (0, 1) and, because the real first beat
                              of (0, 1) is checked against it, CTU (0, 2) come out as filtered zeros.
                              Every sample is compared. After each 64 x 136 picture the tag error
                              must be set, and a least core reset ends the stream, because beats that
                              no CTU takes may wait at the input. A whole picture must then pass.
``core_reset``   pace, rows,  Four least core resets inside a CTU with ALF off, after odd and even
                 bit8         numbers of register accesses and at ring phases 0.5, 3.0, 5.5 and 8.0 ns
                              after a rising ring edge, then a long reset in which core registers
                              answer with the error code and ID does not. Each is followed by an access
                              in the first ring cycle after the reset, and by checks that no
                              configuration write was repeated or lost, and by hold, which must
                              read STATUS 0x8 at once. The rows case then runs whole, and a reset
                              overtakes a SCRATCH write in flight. Then the 64 x 48 picture of bit8
                              runs, a least reset follows it, and the 64 x 64 and 128 x 72 pictures
                              run, so the first pass after the reset has the position of the last
                              pass before it. Last, the input of the 128 x 72 picture stops 64
                              beats into its second CTU with hold set, and STATUS must read 0x4
                              after 2,000 cycles, because a started CTU keeps ``halted`` low. The
                              input then goes on, STATUS is read until halted, a least reset comes
                              while halted, a STATUS read in the first ring cycle after it must show
                              neither ``halted`` nor an error, and the picture runs again whole.
                              The patched bench adds, before the part with hold, a least core reset
                              in each of the 12 cycles from the take of the first CTU record of the
                              128 x 72 picture. The resets act 3 to 14 cycles after the record and
                              the filters take the picture's first pass 7 to 8 cycles after it, so a
                              reset falls in each cycle around these takes. After each reset the
                              64 x 48 picture must come out whole and exact.
                              The patched bench then resets the core late in accesses to SCRATCH:
                              the two cases of the defect record and 96 reads and writes with
                              ``rst_n`` falling from 48 ns before to 161 ns after the access's last
                              byte. A reset that starts at least 40 ns before the edge that drives
                              the answer's header must give the error code (data 0 for a read), and
                              the access after the reset must be served. Last, ``scan_en`` rises in
                              mid-picture with both clocks at 10 ns, 600 cycles of random
                              ``scan_in`` follow, and after ``scan_en`` falls both resets are
                              asserted for 12 ring cycles. No assertion may fire, the ports are not
                              judged until the resets have acted, and a new stream must then match
                              the model.
``ring_reset``   rows         Four ring resets while the core filters, after odd and even numbers of
                              accesses, one inside another node's frame and one while a write waits
                              for its answer. Each is followed by an access in the first ring cycle
                              after the reset. Then hold is set, STATUS is read until halted, and a
                              ring reset comes while halted. The STATUS read in the first ring cycle
                              after it must give 0xC, with no beat output in between, and hold is
                              cleared. The pictures stay bit-exact. The patched bench then gives 12
                              ring resets of 9 cycles with a byte (44) sampled at the last edge at
                              which ``ring_rst_n`` is low and the release 1 ps to 9.99 ns after that
                              edge. The frame at the first high edge must pass alone (4D CC 55 F7 67)
                              or be served (a read or write of SCRATCH), and the byte 44 must not
                              come back.
================ ============ =========================================================================

The runs cover the design-review findings as follows: R1 ``edges``, R2 ``corner`` and ``random``, R3
``rows``, R4 ``pictures``, R5 ``core_reset`` with the unknown-value checks, R6 ``core_reset`` and
``ring_reset``, R7 ``backpressure``, R8 the stale case of ``rows`` on the project's macro model, S1
``core_reset``, S2 ``backpressure``, S3 ``rows`` and ``pictures``, and S4 the order and alignment check
of every run.

The sign-off command plants one fault of our own (``tests/faults/stale_rows.patch``), a line buffer
that drops the row writes of the second luma bank below address 180, and expects the bench to fail.
For the released block it plants a second one (``tests/faults/alf_setup_reset.patch``): ALF keeps
its setup flag, the cycle after a take, through a core reset. A reset in that cycle then leaves ALF
starting the cut pass once the reset ends, while SAO sends the rows of the next picture, and the
``core_reset`` run of the patched bench must fail. It fails in the sweep of resets from a picture's
first CTU record: on the patched RTL an assertion of ALF stops the run, and with assertions off the
first luma samples of the 64 x 48 picture mismatch at ``flt_data``. The locked bench has no reset
in that cycle and passes this fault.
The wide picture of the stale case has a gentle gradient for this reason. With the steep gradients
of the other cases most of a 1024-sample row clipped to 0, which is also what the macro model holds
in Verilator before its first write, so the bench in Verilator passed the fault and only the
four-state runs failed on it.

Changes from the bench of release 1.3
-------------------------------------

Every case of the earlier bench is kept. The expectations below changed with the register map of
release 1.4.

================ ============================= ============= ============= =============================
Run              Check                         Old           New           Why
================ ============================= ============= ============= =============================
every run        ID after power-on, in         0x494C_4601   0x494C_4602   ID gives version 2
                 ``check_configuration`` and
                 during the long core reset
``rows``         STATUS while holding          0x0000_0004   0x0000_000C   hold is set and every
                                                                           started pass has left, so
                                                                           ``halted`` is 1
``backpressure`` ``flt_valid`` high in the     all stall     stall cycles  the long stretches of the
                 5,000-cycle stall             cycles of     of the held   new hold phase come before
                                               the run       window alone  the held stall
================ ============================= ============= ============= =============================

No other register expectation of the earlier bench meets a set ``hold``. The clear of the tag error in
``pictures``, the reads after the ring resets and the end-of-run STATUS all have ``hold`` clear.

Figures
-------

``ctu_cycles`` is the figure of the throughput goal. The first two CTU starts are left out because
the pipeline is still filling.

The pacing interval follows from the 4K60 stream. A 3840 x 2160 picture has 60 x 34 = 2,040 CTUs,
the bottom row being 48 lines tall, so at 1.06 GHz and 60 pictures a second a CTU starts every
1.06e9 / (60 x 2,040) = 8,660 cycles.

Mutant draw
-----------

A survivor of the sign-off mutant draw gets a stronger case when it changes what the specification
fixes. The draw on the RTL of release 1.4 left the four survivors of release 1.3, which stand as
follows.

================================================ =====================================================
Mutant                                           Outcome
================================================ =====================================================
``ilf_alf_booth.sv`` line 17, centre bit 9       caught by ``corner``, whose centre coefficients of
inverted in the +1 select of the fifth digit     192 and -192 have +1 and -1 as that digit
``ilf_dbk_output.sv`` line 508, ``beat == 6'd0`` equivalent, see below
stuck at 1 in the first-of-pass mark
``ilf_sao.sv`` line 230, ``!set_loaded`` stuck   timing only in two-state runs, caught by the
at 0 in ``new_set``                              four-state runs, see below
``ilf_param.sv`` line 467, update of the         timing only, see below
deblocking take flag inverted
``crepe_ilf.sv`` line 245, bit 4 of the reload   allowed by the interface, see below
of the STATUS ``busy`` count stuck at 0
================================================ =====================================================

The first-of-pass mutant marks every beat of the first luma row of a pass instead of its first beat
alone. SAO reads the mark only to see a new pass at the CTU position it already holds, and only while
its stream writer is idle and has released the set. The writer is started for a pass before it can
take the pass's first beat, and it stays started until the last beat of the Cr plane, because its
planes follow each other without an idle cycle. A later beat of the first row reaches the head of
the SAO input buffer only after the writer has taken the first one. No mark other than the first ever meets an idle writer, so the
mutant changes no state. The four-state ``core_reset`` run, whose passes repeat a CTU position across
a reset, gives the same output beats and ready levels in every cycle with and without it.

Without ``!set_loaded``, SAO takes a pass set only when its CTU position differs from the held one or
when the first deblocked beat of the pass arrives. The flag is low only from a core reset to the
first take, and the held position is loaded during the reset from the parameter store's pass
descriptor, which no reset clears. In two-state runs the first pass after a reset therefore keeps the
held position only when the last CTU sized before the reset was (0, 0). SAO then takes that pass when
its first beat arrives instead of when it is offered. The store holds the set until all three stages
have taken it, so the descriptor and the parameters are the same. In ``core_reset`` the first output
beat after such a reset leaves 2 cycles later, and no sample, order or count changes. The
specification gives no latency, so we add no cycle-exact check. In the four-state runs the held
position is unknown after power-on, the take becomes unknown, and every run that streams a picture
fails on unknown output data.

The inverted take flag of deblocking toggles while a pass set waits for the other stages, instead of
holding. The set could change too early only if SAO and ALF took it before deblocking. ALF with rows
held takes a pass only when its first row waits at the SAO output, which needs deblocking to have
taken it. ALF without rows held has received every row of the previous pass, so the deblocking
stages are idle, and deblocking takes the offered pass one cycle after the offer, in the same cycle as
the earliest registered take of SAO or ALF. What remains is that the set may change one cycle later.
In ``workload`` and ``core_reset`` this moves ``side_ready`` by one cycle in a few places and changes
no output beat.

The reload mutant makes the ``busy`` bit of STATUS fall 47 cycles after the last sign that a stage
holds data, instead of 63. The interface lets ``busy`` fall at any time up to 64 cycles of ``clk``
after the last picture has been output in full, so both lengths are correct, and no check of ours
can tell them apart without fixing a length that the interface leaves free.


The draw took no mutant from the logic of ``halted``, so we built its mutants by hand and ran the runs
that set ``hold``. Each is caught except the one that only limits the count's range.

=============================================== ===============================================
Mutant of ``crepe_ilf.sv``                      First failing check
=============================================== ===============================================
``!pack_busy`` dropped from ``stat_halted``     ``backpressure``, STATUS 0xC with the last beats
                                                held at the port
``open_passes == 3'd0`` dropped                 ``core_reset``, STATUS 0xC with a started CTU
                                                short of beats, and ``ring_reset``
``open_passes == 3'd1`` in place of ``3'd0``    ``idle``, ``rows``, ``backpressure``,
                                                ``core_reset``, ``ring_reset``
reset of ``open_passes`` lost                   ``core_reset``, hold after a reset in mid-CTU
``!rst_n_root`` dropped from the gate enable    ``core_reset``, as above
``- 3'(pass_done)`` dropped                     ``rows``, ``backpressure``, ``ring_reset`` (halted
                                                never set), ``core_reset`` (count assertion)
bit 2 of ``open_passes`` stuck at 0             survives
=============================================== ===============================================

The count never went above 2 in any run, so its third bit is margin that no run reaches. These
mutants were built on the first form of the count, which took the start of a CTU unregistered. The
released RTL registers the start (``ctu_start_q``) and adds ``!ctu_start_q`` to ``stat_halted``; that
term and the register were not mutated by hand.

Running
-------

The bench needs the RTL files that ``design.json`` lists, the macro model
``tb/fakeram7_256x256_model.sv`` and the clock-gate model ``tb/ICGx1_ASAP7_75t_R.sv``. It runs from
the project's root, where it finds ``tests/cases/``.

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module crepe_ilf_tb $(RTL_FILES) \
     tb/fakeram7_256x256_model.sv tb/ICGx1_ASAP7_75t_R.sv tb/crepe_ilf_tb.sv \
     --Mdir build/bench -o tb -j 4 --output-split 20000 --output-split-cfuncs 2000
   build/bench/tb +test=workload +period_ns=0.943

For the released block we run ``make patched`` first and take the RTL files that
``build/patched/design.json`` lists and the three bench files from ``build/patched/tb/``. The cases
of the patched bench (dbk_off, tag_start) come from ``tests/gen_release_cases.py``, beside the locked
generator and its cases.

The four-state runs use the simulator that ``tools/README.rst`` names, with the same files, the top
``crepe_ilf_tb`` and the same plusargs.

The gate-level runs of the project (scan shift, reset, power activity) read the routed netlist,
whose clock tree uses ``ICGx5`` below the root gate. They take ``scripts/models/ICGx5_ASAP7_75t_R.sv``
beside the testbench's model of ``ICGx1``, with the same latch and gate.

================= =================================================================================
Plusarg           Effect
================= =================================================================================
``+test=NAME``    the run, one of the twelve above (``workload`` if absent)
``+period_ns=P``  ``clk`` period in ns
``+seed=N``       seed of the random gaps and ``flt_ready`` pattern (1 if absent)
``+cases=DIR``    folder of the case folders (``tests/cases`` if absent)
================= =================================================================================

Limits
------

- The damaged picture of ``pictures`` is compared only away from the damaged CTU, because the model
  writes no expected output for it.
- A side word with a bad type at the start of a record is not sent, because the output after it is
  not defined until the next core reset. Only a stray word between records is.
- Scan chains are not checked here: the shift part of ``core_reset`` shows only that the block
  recovers through both resets. On the RTL the chains do not exist and ``scan_en`` opens the clock
  gates, and 600 cycles fill no chain of the netlist.
- The rule that a write answered normally was performed cannot be seen at the ports in the late
  reset sweep, because the core reset clears SCRATCH either way. The bench checks the echoed data
  and SCRATCH after the reset.
- The sweep of core resets in ``core_reset`` covers the cycles around the takes of a picture's
  first pass from an idle block, whose timing the bench sets through the side records. The takes of
  later passes depend on the filters' progress and no reset is placed at them on purpose, so a
  register that is only set at those takes and keeps its value through a reset is found only if it
  is also set at a first pass.
- Values and order are checked, but cycle timing is not, apart from the pacing and throughput
  figures and the bounds on ``halted`` and the counts. A change that only moves a handshake by a cycle
  or two, such as a later change of the pass set, passes. The ``halted`` check is as tight as a ring
  access allows: a read samples some tens of cycles after its request ends, so a ``halted`` that rose
  that much late would pass.

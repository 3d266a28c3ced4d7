Bench, coverage and mutants on the RTL
======================================

All runs below are ``signoff run signoff/pukaki_ans.toml --only ...`` on the RTL, with the testbench ``tb/pukaki_ans_tb.sv`` and the vectors in ``tests/cases/``.

Bench
-----

The first complete RTL passed all nine runs at once, but the runs took 63 s together against the tool's 40 s guideline. Verilator runs this design at about 27 us of simulated time a second (about 22,000 clk cycles), and about 60% of that goes to the triggers of the 600 gated-clock latches. We therefore cut simulated time, not checks: the workload went from four groups to three (steady state is still measured between packets 2 and 3 with both halves busy), ``edges`` from 200x150 to 160x136 (still partial in both directions), ``share`` to 131x200 (two groups of this copy) and ``overflow`` to a 128x80 group whose stream still overflows (235,476 bits unlimited).

======================== =============== ================ ==============
bench state              runs passing    time of the runs figures
======================== =============== ================ ==============
first complete RTL       9 of 9          63 s             group_cycles 84,897, bist_cycles 20,688
smaller cases            9 of 9          46 s             group_cycles 84,890, bist_cycles 20,688
cases for the mutants    9 of 9          42 s             group_cycles 84,890, bist_cycles 20,688
short third group        9 of 9          38.8 s           group_cycles 84,881, bist_cycles 20,688
======================== =============== ================ ==============

The clean-checkout CI run of the third state reported 46 s, with the flow running beside it on the same cores. The last state gives the workload a third group only 16 samples wide, which still keeps both halves busy, and takes group_cycles from the spacing of the first two packets, whose second group was buffered before the first was done. ``edges`` became 100x150 (partial in both directions). On a lightly loaded machine the runs then took 38.8 s; with the flow running beside them they can still exceed 40 s.

Coverage
--------

``--only coverage`` passed at the first attempt (lines and branches at 90% or more of every module, six points in code that constants switch off not counted).

Mutants
-------

========= ============ ============ =====================================================================
draw      all modules  control      change that followed
========= ============ ============ =====================================================================
first     22 of 30     18 of 20     tests for the survivors below
second    25 of 30     18 of 20     a split on property 0 at tree level 1
third     26 of 30     18 of 20     passes (at least 26 and 14)
========= ============ ============ =====================================================================

Survivors of the first draw and the tests that caught them:

- ``ma_tree.v`` level-1 property select, default arm (property 0 only): the ``small`` case splits on property 0 at level 1.
- ``line_buffer.v`` history of narrow groups: ``share`` has a group three samples wide, whose NN comes from that history.
- ``packer.v`` final flag of the pair state: the second packet of ``small`` ends exactly on a beat boundary, where a lost flag loses the last beat.
- ``predictor.v`` bit 11 of W - NW: ``edges`` has full-scale stripes and a split on property 10 at 2500.

A fourth draw, with the run ``bist_fault`` added, catches 27 of 30 and 18 of 20 (``--only mutants -j 3``, 820 s). Under ``+macro_fault`` each macro model plants a coupling fault: a write that leaves bit 0 of word 0 at 0 also sets bit 0 of the last word. March C- meets it only at its final read of the last word, and the run expects MBIST_STATUS 0x0001 (done, every pass bit clear). The mutant that holds AT0's fail bit at 0 reads 0x1001 and is caught. With ``+test=bist +macro_fault`` the status is 0x0001 against the expected 0x7fff, so the fault shows in all 14 macros. The bench took 33.3 s for ten runs on a machine loaded to about 11.

Survivors that stay:

- ``apb_regs.v:89``: the RELEASE state drops to IDLE while the synchronized acknowledge is still high, so an access that follows another at once gets four wait states instead of five (274 table writes in 16.76 us against 19.52 us, seen in simulation). The interface gives no exact wait-state count, so no check can insist on five. This is a spare wait state in the RTL, noted for a later change.
- ``group_reader.v:109``: the sample register loads every cycle, with the same value whenever it is used. A proof of ``group_reader`` against the mutant (any inputs, from a zero start) shows no output difference.
- ``clock_gate.v:9``: a piece-table entry takes its write data half a cycle early. Nothing reads an entry at the end of its write cycle, because table writes are accepted only while the coder is idle (reasoned, not proved).
- In control logic, ``mbist.v:50``: the pipeline flush shrinks from 16 to 8 cycles, which is still enough. A run of the BIST engine alone with the last-read fault detects it with a flush of 7 cycles or more, so the mutant changes only when done rises, by 8 clk cycles (seen in simulation).
- In control logic, ``pukaki_ans.v:481``: GB3 also writes when its half is full, but only at the address that the reader is reading, and the read returns the old word. Each word is read once a fill (reasoned).

After the R3-1 change to ``mbist.v`` (mutants-5): the bench passes 15 of 15 items, coverage passes, and the mutants draw catches 27 of 30 and 18 of 20 with the same five survivors as above (``--only mutants -j 3``, 817 s, with detailed routing on 8 threads beside it). ``bench_bist_cycles`` stays 20,688, because the bench reads done through TAP captures, which are coarser than the one clk cycle that the change adds.

APB wait states
---------------

*Pukaki-ANS interface* now bounds the wait states of every access (section Wait states) from the handshake's synchronizer depth S and the two clock periods. At the bench's clocks (S = 2, 1.25 ns and 10 ns) a register access or a write takes exactly 4 wait states and a table read 4 or 5, and a back-to-back access adds none, because the previous acknowledge is seen low before the next access's first edge with ``penable`` high. The testbench takes the same formula from its own clock periods. A monitor on the bus counts the wait states of every access, sorts it by register access or table read, single or back-to-back, and at the end of each run fails any access outside its bound and any kind that never reached its least. Accesses that start within 12 pclk edges of a reset are left out (57 in ``rst_n``, at most four elsewhere), and the accesses made with ``rst_n`` held must now take exactly 1 wait state. The run ``config`` also reads ID and GROUP_SEQ, and TREE[0] and TREE[1], back to back in both orders and each with the other kind, and every read must return its own word.

The check fails on the RTL. The spare wait state noted under Mutants costs one pclk cycle on every back-to-back access, because RELEASE goes back to IDLE only on the edge that sees the acknowledge low, and a request is raised only from IDLE. ``signoff run signoff/pukaki_ans.toml --only bench -j 2`` (runs 24.4 s):

.. code-block:: text

   FAIL  bench        7 of 15 items passed, 72 s
   APB wait states, register access or write: 6 accesses, 4 to 4, bound 4 to 4, 0 outside
   APB wait states, register access or write, back-to-back: 585 accesses, 5 to 5, bound 4 to 4, 585 outside
   APB wait states, table read: 3 accesses, 4 to 4, bound 4 to 5, 0 outside
   APB wait states, table read, back-to-back: 60 accesses, 5 to 5, bound 4 to 5, 0 outside
   CHECK back-to-back reads of two registers and of two table words each return their own value     ok

=================================== ============ =================== =====================
RTL                                 runs passing back-to-back waits  other checks
=================================== ============ =================== =====================
as committed                        2 of 10      5                   all ok
RELEASE to IDLE at once (scratch)   10 of 10     4                   all ok
=================================== ============ =================== =====================

The eight failing runs are those with APB traffic (``tap`` and ``bist_fault`` have none), and each fails only on the wait-state check. The change was first tried on a copy of the RTL outside the repository, running the ten runs with Verilator directly: the RELEASE state returns to IDLE unconditionally, which is safe because a request already waits for the acknowledge to be seen low. All ten runs then pass, with ``group_cycles`` 84,881 and ``bist_cycles`` 20,688 unchanged and the ``rst_n`` pulse sweep still clean. This change is exactly the surviving mutant at ``apb_regs.v:89`` above.

Two further copies showed the new checks failing on bad RTL. A third flop on the acknowledge into pclk gives single accesses 5 wait states (``config``: 6 of 6 outside 4 to 4, and no kind reaches its least). Taking the register read value from the previous access's address fails the back-to-back reads (ID then GROUP_SEQ returned 00000000 and 50410001). ``--only coverage -j 2`` stopped at its first run with an error (``run test=workload of pukaki_ans_tb does not pass``), because coverage, like the mutants, needs every run to pass. Neither gives a result until the change, and ``--only mutants`` was not run on those copies.

The change is now in ``rtl/apb_regs.v`` (commit 77dcada), with the predictor's delay line as a plain register. ``make signoff-function`` (``--only lock,design,bench,coverage,mutants -j 6``, on 15 cores with synthesis of the release run beside it):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  coverage     3 of 3 items passed, 49 s
   PASS  bench        15 of 15 items passed, 51 s
   PASS  mutants      2 of 2 items passed, 310 s
           note: survivor 17 (all): rtl/clock_gate.v:9: u_ma_tree.g_node[0].u_gate.clk inverted at pin CLK of u_rans_coder.piece[337].u_gate.u_icg
           note: survivor 90 (control): rtl/mbist.v:50: u_mbist.flush_count[3] stuck at 1 (Yosys's $dff, pin Q, bit 3 of 4)
           note: survivor 106 (control): rtl/pukaki_ans.v:481: gb_we[3] stuck at 1
   figures: bench_group_cycles=84881 bench_bist_cycles=20688

The mutant at ``apb_regs.v:89`` is gone from the survivors, because the RTL now is that mutant. The three survivors listed are still misses of the bench; the earlier analysis of each under Mutants stands.

Peak-power window
-----------------

The workload run now prints the window over which sign-off takes the peak power, and ``[power]`` in ``signoff/pukaki_ans.toml`` names its two figures. The window starts when the first group's last sample is accepted, so the back half starts coding group 0, and ends when the second group's last sample is accepted, so the forward half has filled the other half. The run fails if group 0's packet ends inside the window, since then only one half would be working. ``--only bench -j 4``:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 39 s
   figures: ... bench_both_busy_from_ns=1.1779e+05 ... bench_both_busy_to_ns=1.3827e+05 ...

So the window is 117,790 to 138,270 ns, 16,384 clk cycles, one full group's ingest. The first 117.8 us are table loading over APB and the first group's ingest, with the back half idle; after the window the input is stalled and only the back half works.

Survivors, continued
--------------------

We took up the three survivors of function-2 again. Each mutant was written into a copy of the RTL outside the repository, and the bench was built with Verilator against the copy with the tool's own options.

*Pukaki-ANS interface* (section TAP) now gives the clk edge that sets done, D = 10 N + 21 = 20,501 after Update-IR of MBIST_START, and says that Capture-DR loads done as the status synchronizer took it on the rising tck edge two edges earlier. tck already runs at its 40 ns limit, so the bench places its edges by parking tck low in Run-Test/Idle and starting it again: the first rising edge of one status scan then falls half a clk period before or after edge D. The run ``bist`` now makes two BIST runs, the first sampled before edge D (running, not done) and the second after it (done, not running). ``bist_fault`` samples after edge D. Both hold on the RTL, which confirms D in simulation.

On the copy with ``flush_count[3]`` stuck at 1, done is set 8 clk cycles early and ``bist`` fails:

.. code-block:: text

   [43692.2 ns] ERROR MBIST_STATUS 7fff sampled half a clk period after cycle 20500 from Update-IR, expected running and not done (done is set on cycle 20501)
   CHECK BIST on 14 macros, status 7fff, not done after cycle 20500         FAILED
   BENCH FAIL (1 errors in run bist)

A copy with one more register between state DONE and done, which sets done one clk cycle late, fails both runs. The sample after edge D reads 7ffe in ``bist`` and 0000 in ``bist_fault``, since running has fallen and done is not yet set.

``bench_bist_cycles`` has a new meaning. It was the clk cycle of the first one-bit capture that showed done, counted from Update-IR. It is now the number of clk edges from Update-IR to the tck edge on which the synchronizer took done set, in the second BIST run of ``bist``. That tck edge comes half a clk period after edge D, and the first run's came half a period before it and saw done clear, so the figure is D whenever the run passes. The goal of 30,000 is unchanged.

=================================== ============ ============= ==================
bench                               runs passing time of runs  bench_bist_cycles
=================================== ============ ============= ==================
as committed                        10 of 10     24.8 s        20,688
done checked on both sides of D     10 of 10     23.0 s        20,501
=================================== ============ ============= ==================

Both rows are ``--only bench -j 2`` on this machine with the flow running beside it. ``bist`` now takes 120 us of simulated time (91 us before) and 2.3 s.

No input sequence shows the mutant at ``pukaki_ans.v:481``. While half 0 is full, a GB3 read also writes the writer's data at the read address, and the macro model returns the old word, so the read itself is right. The word is lost only if it is read again before the writer writes it, and that can't happen:

- ``group_reader`` reads each word of a full half once, from the top word down, in steps of five cycles that no input stalls. Backpressure on ``m_axis_tready`` only delays the stack's release, and the reader then waits before it starts the other half.
- A half turns full on the write of its group's last word, and every word up to that one is written in the same fill, since a sample flagged first starts again at word 0.
- A clk reset clears ``half_full`` and the reader together.

To check this in simulation we bound a monitor into the copy. It marks a word of any GB macro when the word is read while its half is full, clears the mark when the writer writes the word, and counts reads of marked words. Over the ten runs, backpressure on both streams in ``stream`` and clk resets in ``rst_n`` included, it counted 41,720 reads (2,304 of GB3) and no read of a marked word. With the mutant in the copy all ten runs pass. A macro that returned the new word on a write would show the mutant, but the bench's macro models return the old one.

The mutant at ``clock_gate.v:9`` can't be seen at the ports either. The entry loads on the falling clk edge of its write cycle instead of the rising edge that ends it. Address and data come from the bridge's registers and hold through that cycle, so the entry takes the same value half a cycle earlier. That shows only if the entry is used on the edge that ends its write cycle. The entries are used in two places, by a table read one cycle after ``cfg_re`` and by the coder's table load on ``load_valid``. A table read is an access of its own and passes through the bridge's IDLE, DECODE and APPLY states after a synchronized request, so it never meets a write's cycle. Tokens load only while coding, and table writes are accepted only while the block is idle with ``CTRL.enable`` clear. The same monitor counted the clk edges from each piece-table write to the next use of any entry: at least 8,311 over the ten runs. With the mutant in the copy all ten runs pass.

Neither survivor was given a proof. Both stay, with a run and a monitor behind the earlier reasoning. ``--only mutants -j 2`` with the new bench (642 s, with the flow running beside it):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 642 s
           note: all: set aside by rule, without proof, and redrawn: 8. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 17 (all): rtl/clock_gate.v:9: u_ma_tree.g_node[0].u_gate.clk inverted at pin CLK of u_rans_coder.piece[337].u_gate.u_icg
           note: survivor 106 (control): rtl/pukaki_ans.v:481: gb_we[3] stuck at 1

The draw catches 29 of 30 and 19 of 20, and ``mutants.csv`` gives mutant 90 as caught by the run ``bist``. ``--only gatesim -j 2`` with the new bench on release-2's synthesis and final netlists passes 20 of 20 items (605 s). Coverage was not repeated with the new bench before the release-3 sign-off run.

Survivor 106 in formal (formal-1)
---------------------------------

The property that hides the mutant at ``pukaki_ans.v:481`` now has a proof in SymbiYosys (``make formal``, ``tests/formal/``). ``gb_reuse`` joins ``group_writer`` and ``group_reader`` unchanged, with their inputs free, and watches one half and word address that the solver picks. Once that word has been read while its half is full, it is not read again while the half is full until the writer has written it with the half not full. A second assertion holds that the reader reads only full halves. Both are proven by k-induction (smtbmc with Yices, depth 12, with strengthening assertions on the writer's and reader's state). Since the word is any word of either half, every GB macro is covered. The glue in ``pukaki_ans.v`` that maps this interface onto the macros' pins is not part of the proof.

.. code-block:: text

   PASS gb_reuse:prove smtbmc-yices-kinduction 2s
   PASS gb_reuse:cover smtbmc-yices-cover 1s
   PASS release_check:prove smtbmc-yices-kinduction-multiclock 4s
   PASS release_check:cover smtbmc-yices-cover-multiclock 18s

The proof rests on four assumptions, and two of them are not yet proven:

======================================================== ===================================================================
assumption                                               discharged
======================================================== ===================================================================
reset in the first cycle                                 taken from *Pukaki-ANS interface* (Clocks and resets)
``stack_release`` only after the reader's last sample,    proven by ``release_check`` on the reader, tokenizer, rANS coder,
once per group                                           word stack and packer, with ``m_axis_tready`` and the tables free,
                                                         and ``scan_en`` low as the interface's Ports section requires
the sample after a last sample is flagged first          not proven: its drivers are the residual stage, predictor, tree,
                                                         line buffer and ingest
no write into a full half                                not proven: it needs ingest's half claiming, the forward pipeline,
                                                         the writer and the reader's release in one proof
======================================================== ===================================================================

A frame start that ingest drops while ``first_in_frame`` is low cuts a group without a last sample. The half that ingest claims and the writer's ``fill_half`` then disagree, and whether that can lead to a write into a full half was not checked. Ruling it out also needs the tables to stay fixed within a group, which the interface's Table accesses section promises and ``config_bridge`` enforces.

The proofs were seen to fail on a bad input. ``tests/formal/run.sh fault`` copies the RTL and makes the writer ignore ``res_first``. The induction then fails on a strengthening assertion at step 5, and a bounded run of the property alone (depth 40, run only here) fails the main assertion at step 29 with the watched word at half 0, word 0. A one-sample group is written at word 0 and read, the half is released, the next group for half 0 is flagged first but lands at words 1 to 3, and word 0 is read again without a write. The fault run passes only when the proofs fail, and ``make test`` runs both (35 s on one core).

The proofs use k-induction because ``abc pdr`` ran 10 minutes without a result. Read by ``read_slang``, the ``anyconst`` attribute was ignored and gave an address that changed, so the watch registers hold their first value instead. Survivor 17 (``clock_gate.v:9``) was not taken up in formal.

Short reset pulses and the BIST status (function-7)
---------------------------------------------------

The locked bench added four ``rst_n`` pulses of 0.3 clk periods that hold no rising clk edge, four ``presetn`` pulses of 1.5 ns during a write, and a third BIST run that samples the status half a clk period after edges D - 1, D and D + 1. On a2a4bc2, the RTL before the mend, ``--only bench -j 8`` fails four runs:

.. code-block:: text

   FAIL  bench        11 of 15 items passed, 58 s
           fail run/test=bist: ... ERROR MBIST_STATUS 7fff sampled half a clk period after cycle 20501 from Update-IR, expected done and still running
           fail run/test=bist_fault,macro_fault: ... ERROR MBIST_STATUS 0001 sampled half a clk period after cycle 20501 from Update-IR, expected done and still running
           fail run/test=rst_n: ... ERROR CTRL after a rst_n pulse that held no clk edge: read 0004, expected 00000000, got 00000001
           fail run/test=presetn: ... ERROR IRQ_ENABLE after a presetn pulse that held no pclk edge: read 0010, expected 00000005, got 0000000a

``reset_sync`` fed the pin only into the D input of a two-flop synchronizer without reset, so a domain entered reset only when a rising edge sampled the pin low. Both stages now clear from the pin and release through both flops. ``mbist`` set done and cleared running on one edge, and the two bits cross into tck independently, so a capture could read 7ffe or ffff. running now clears on edge D + 1. Both changes are in c595348.

On c595348, ``make signoff-function`` passes lock, design, bench (15 of 15, 84 s), coverage and mutants (441 s, with survivors 17 and 106 as before). ``bench_group_cycles`` is 84,881 and ``bench_bist_cycles`` 20,501, as before. ``crossings`` passes on the placed netlist of c595348 with the reset entries split by mode (14 of 14 items).

``make reset-edges`` counts the rising edges from each reset's fall until the ports it must hold read low:

=============================================== ============ ============
port, after the fall of                          a2a4bc2      c595348
=============================================== ============ ============
``s_axis_tready``, ``rst_n``                     3            1
``m_axis_tvalid``, ``rst_n``                     3            1
``pready``, ``presetn``                          2            1
=============================================== ============ ============

The interface states the c595348 figures, and the check fails on a2a4bc2's RTL. The gate-level runs of the new netlist are in the release record.

Tree read-back (function-8)
---------------------------

A fault in the read path of the deepest tree level passed every run. With ``node_rank[4] ? 3'd4`` changed to ``3'd5`` at line 204 of ``rtl/ma_tree.v``, a read of any node from 15 to 30 selects a level that the 31-node build does not have, and returns an undefined word. The main testbench reads back only TREE[0] and TREE[1], and it is locked, so the read-back went into a second testbench, ``tests/bench/tree_tb.sv``. ``signoff/pukaki_ans.toml`` lists it as an extra bench with the one run ``tree``:

- every node is written with a leaf word of its own (context 31 - n, a predictor from 0 to 5 or 7 to 13, an offset between -4096 and 4095), and 10 nodes of depths 0 to 3 then get decision words
- all 31 nodes are read back in four orders (ascending, descending, from both ends inward, and depths 0, 4, 1, 3, 2 in turn), with no idle pclk cycle between reads
- nodes 31, 32 and 63 must refuse a read and a write, and the 31 nodes must read the same afterwards
- each access's wait states must be 4, or 4 to 5 for an accepted table read

We wrote the mutant into a copy of the repository and ran ``signoff run signoff/pukaki_ans.toml -j 6 --only bench,coverage`` there. The main testbench passes, and coverage stops on the new run:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 42 s
           error run: run test=tree of pukaki_ans_tree_tb does not pass: BENCH FAIL, after: [3143.3 ns] ERROR MISMATCH node 15 (depth 4), address 103c: expected 9400f6f2, got 9d5e09b6, pslverr 0
   PASS  bench        15 of 15 items passed, 56 s

=============================== ================ ===================================================
RTL                             main testbench   run ``tree``
=============================== ================ ===================================================
as committed                    10 of 10 pass    pass, 238 accesses, table reads 4 wait states
mutant at ``ma_tree.v:204``     10 of 10 pass    fail, 96 mismatches, nodes 15 to 30 in all six read passes
=============================== ================ ===================================================

Nodes 0 to 14 and the refused addresses pass on the mutant. Under the sign-off command Verilator returned random words for the missing level, and a plain Verilator build of the same copy returned zeros. Every word that the run writes has bit 31 set, so neither can match it.

On the committed RTL, ``make signoff-function`` passes lock, design, bench (15 of 15), coverage and mutants (265 s, survivors 17 and 106 as before, 29 of 30 and 19 of 20). The run ``tree`` takes 14.7 us of simulated time. The draw did not contain this mutant. Coverage and the mutant check run the extra bench, but the bench and gatesim checks do not, and a release judges coverage and mutants by the main testbench alone. A release would therefore still miss this mutant if it were drawn. No netlist was built for this change, and the run ``tree`` has not been run on a gate-level netlist.

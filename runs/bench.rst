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

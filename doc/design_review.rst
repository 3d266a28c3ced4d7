Pukaki-ANS design review
========================

Each finding below came with a concrete failing case worked through the plan, and *Pukaki-ANS plan* and *Pukaki-ANS interface* carry every fix. The DR rows are the findings of the first review of the plan, on ordinary operation, limits, errors and mode changes, and the budgets. The R2 rows are four further cases on resets, the TAP, the table rules and the capture constraints. R3-1 was found after RTL freeze, while the crossings were listed for sign-off, and its fix is in ``rtl/mbist.v``.

The first review also worked the inverse alias mapping by hand for the histogram {3000, 1000, 96}. Symbol 0 at r = 2999 gives K = 896, i = 7, bucket 1 and slot 255, which is the decoder's entry. No fault was found in the renormalization, the start state or the push order.

Bench runs are named by their ``+test`` value, and cases are the files in ``tests/cases/``. Every bench run passes on the current RTL (function-7, ``runs/bench.rst``), which since R3-1 also returns ``rtl/apb_regs.v`` from RELEASE to IDLE at once and keeps the predictor's delay line in plain registers. ``make model`` runs the model's proofs and decodes every case with djxl. It runs in CI and has no record in ``runs/``. Sign-off checks are named as the ``signoff`` command names them, each with the run that last judged it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A group whose stack stream is 40 bits leaves 8 bits in the accumulator, and written as a full word they come out as 00 00 00 EF BE 34 12 A5 in place of EF BE 34 12 A5.
     - high
     - The coder writes the partial word with its bit count m, and the packer drops the first 32 - m bits of the first word it pops.
     - run stream, case edges (stream lengths not a multiple of 32 bits); djxl decode of edges in ``make model``
   * - DR-2
     - Group g of a 3840x2160 frame has stream index 54 + g in the decoder, so with a node "property 1 > 60" group 7 goes left in the decoder and right in a block that counts its own groups.
     - high
     - Property 1 = STREAM_FIRST + k x GROUP_STEP, both written by firmware.
     - run stream, case share (tree splits on property 1 between the copy's two groups); djxl decode of share in ``make model``
   * - DR-3
     - Rows 100, 200, 300 over 110, 210 give property 8 = 100, 10, 0, and the values at x = 0 and x = 2 follow from no neighbor formula.
     - high
     - A register holds property 9 of the previous sample and is cleared at each row start.
     - run stream, case edges (tree splits on property 8); djxl decode of edges in ``make model``
   * - DR-4
     - With f in 13 bits only 31 bits remain for R, and for f = 4095 the estimate is four too high, so one correction leaves q three too high.
     - high
     - f - 1 in 12 bits, R = ceil(2^32 / f) in 32 bits, estimate q or q + 1 for f = 2 to 4096, bypass for f = 1.
     - division proof in ``model/proofs.py`` (``make model``); run stream, case edges (f = 1, 4095 and 4096)
   * - DR-5
     - Loading the next token's piece table during stages 1 to 4 makes stage 5 of token t (cluster 2) search the table of token t+1 (cluster 5).
     - high
     - The staging register loads on the edge that ends the previous token's stage 5.
     - run stream, case edges (alternating clusters with r above the cutoff); djxl decode of edges in ``make model``
   * - DR-6
     - With presetn released and rst_n held, a table write waits for an acknowledge that never comes, and the CPU can no longer release rst_n.
     - high
     - The clk reset state is synchronized into pclk, and the bridge then completes every access at once with pslverr, also one outstanding at the reset.
     - run rst_n: accesses with rst_n held end after 1 wait state with pslverr, and one outstanding when rst_n asserts is refused
   * - DR-7
     - A table load of 1,650 writes takes about 66 us, and a frame that starts 10 us in is coded with the new tree and the old alias tables.
     - high
     - CTRL.enable holds s_axis_tready low while clear, and table writes are accepted only while it is clear and the block is idle, decided in the clk domain.
     - run config (frame offered while disabled, table access while enabled)
   * - DR-8
     - A token outside its single-symbol cluster's histogram takes the state below 8,192 without a flag, and after BIST every group is wrong because the alias tables are zero.
     - high
     - Cutoff 0 marks an uncodable symbol, and the group becomes an error packet.
     - run errors, case uncodable; run bist (coding after BIST without a reload)
   * - DR-9
     - Configuration (4, 1, 0) maps packed residual 8,190 to token 33, which the 5-bit field keeps as 1.
     - high
     - A configuration whose token for the largest packed residual exceeds 31 is refused at the write.
     - run config (cluster configurations); hybrid configuration proof in ``model/proofs.py``
   * - DR-10
     - A clk reset during beat 1,000 of an output packet and sample 700 of an input group leaves the packet open and restarts the count in mid-frame, so every later group mixes two.
     - high
     - After the reset the ingest discards to the next frame start, and the packer sends one marker beat with tkeep zero, tlast and tuser.
     - run rst_n (reset in mid-packet and mid-group, marker beat first, ingest discards to the next frame start)
   * - DR-11
     - Seven macros in back-to-back pairs put a channel between two pairs that is closed at the top by the missing quarter, and its collar flops need a scan hop of about 45 um.
     - high
     - Every southeast macro faces west with its own channel of about 4 um, for a worst hop of about 25 um.
     - hop target met in release-3: 16 chains of 986 to 988 flops, longest hop 37.3 um, none over 40 um (``make check-layout``), after the placement's reach step and the chain planner's dead-end rule (scan-hops-5, ``runs/scan_hops.rst``). Release-2 had 7 hops, up to 75.1 um. Orientation and channels: ``make check-floorplan``
   * - DR-12
     - 8,704 table flops with a hold mux each, the 4,900-cell mux and 544 staging flops reach about 22,800 cells, and cell area near 10,000 um2 makes the side about 351 um.
     - medium
     - One clock gate per 17-bit entry, a budget of about 14,700 cells for the tables, and a side of at least twice the macro height plus halos, a row and the inset.
     - cell count by unit, synth-31: 58,277 cells, about 11,000 um2, with the tables' 14,700-cell budget not counted on its own (``runs/synthesis.rst``); die side 355.86 um against 342.06 um for the macros (place-2); size passes in release-3
   * - DR-13
     - Stack words in address order come from one macro at a time, so a full stack drains in 6,144 cycles and a group takes about 88,100 (2.1% margin).
     - medium
     - Consecutive words are interleaved over WS0 to WS2 and read two a cycle, 3,072 cycles.
     - run workload: group_cycles 84,881 against the goal of 90,000 (function-2)
   * - DR-14
     - Seven 4 mW macros at 1.25 times their power draw 1.19 W/mm2 in the southeast arm, 8.5 mA a VDD bump, which gives about 4.0% with one feed point a bump.
     - medium
     - An M9 strap through every bump site, feed points wherever M9 straps cross under a pad, and the arm's drop reported on its own.
     - ir at the peak workload's window passes in release-3: 2.24% over the die, 0.69% in the southeast arm (``scripts/ir_arm.py``, ``runs/signoff.rst``)
   * - R2-1
     - With tck stopped, trst_n cannot reset a TAP whose flops have a synchronous reset, so BIST keeps the macros after trst_n.
     - high
     - The TAP state, instruction and BIST select have an asynchronous reset from trst_n.
     - run trst_n, with tck stopped, on the RTL (function-2) and on release-3's synthesis and final netlists (gatesim in release-3)
   * - R2-2
     - Clearing CTRL.enable in the middle of a group and writing tables while its last samples are in the pipeline codes one group with two sets of tables.
     - high
     - Clearing enable takes effect after the group's last sample, and table writes are accepted only while the ingest, the forward pipeline, both buffer halves and the back half are empty.
     - run config (enable cleared in mid-group, table writes refused until idle)
   * - R2-3
     - A clk reset shorter than the request synchronizer ends before the request of a write answered with pslverr arrives, and the clk domain applies that write.
     - high
     - The clk reset is held until the APB side has seen it and the request synchronized into clk is low.
     - run rst_n, sweep of 24 reset pulses of 1.5 to 17 clk periods against a write of CTRL
   * - R2-4
     - In capture, clk and pclk come from one test clock, but skew between their pins can break hold on paths between the two domains, and the constraints carried no allowance.
     - medium
     - Integration rule of one clock pulsed per capture cycle or pin skew under 100 ps, and 100 ps of hold uncertainty between clk and pclk in the capture constraints.
     - slack passes in every mode at both corners in release-3, capture hold included, 10.0 ps at FF (``runs/signoff.rst``)
   * - R3-1
     - The BIST pass bits are loaded on the clk edge that sets done, and both cross into tck through one two-flop synchronizer. A MBIST_STATUS capture that catches done rising can hold the previous pass bits, so a good run can read as a failure.
     - medium
     - ``rtl/mbist.v`` now loads pass on the last flush cycle, sets done one clk cycle later and clears running one clk cycle after that (c595348), so only one status bit changes on any clk edge. The pass bits have then settled for a clk cycle when done rises, so the tck capture that first shows done holds them, and a capture that shows running clear also shows done.
     - run bist, whose third BIST run samples the status half a clk period after edges D - 1, D and D + 1 and expects running through edge D and clear after D + 1 (function-7, ``runs/bench.rst``). gate-bist on the routed netlist judges the pass bits in the capture that first shows done and requires the next to hold the same pass bits with running clear. tck runs at exactly 32 clk periods there, so the race itself is not exercised at gate level

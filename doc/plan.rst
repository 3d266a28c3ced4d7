Pukaki-ANS plan
===============

Pukaki-ANS is the lossless JPEG XL modular-mode entropy encoder of the camera processor. It takes one 12-bit raw channel in groups of 128x128 samples and writes, for each group, the group's section of the codestream, bit-exact to what a decoder of ISO/IEC 18181-1 (JPEG XL image coding system, Part 1: Core coding system) reads. The processor carries two copies, which share the groups of each frame. The block is hardened as one flat level, ``pukaki_ans``, in ASAP7 with 14 SRAM macros, and runs its datapath at 800 MHz.

Firmware loads the meta-adaptive tree, the context map, the cluster configurations, the piece tables and the alias tables over APB, and writes the codestream headers (tree, histograms, table of contents) itself. Ports, registers, table formats and the packet format are specified in *Pukaki-ANS interface*, and this plan does not repeat them.

Throughput
----------

Two copies record UHD 12-bit raw at 30 fps, which is 3840 x 2160 x 30 = 248.8 Msample/s, so one copy must sustain 124.4 Msample/s. We design for a group of 16,384 samples in at most 90,000 cycles, which is 145.6 Msample/s at 800 MHz.

The coder and the packer share the word stack, so a group's coding and its drain run one after the other. With the sink always ready the worst group takes:

================================================================= ==========
step                                                              cycles
================================================================= ==========
coder, 16,384 tokens at five cycles a token                       81,920
packer drain, 196,608 stack bits at two 32-bit words a cycle      3,072
group header, final state, pipeline latency                       about 100
total                                                             about 85,100
target                                                            90,000
margin                                                            4,900 (5.4%)
================================================================= ==========

A UHD frame has 30 x 17 = 510 groups, 255 for each copy, so a copy is busy for at most 255 x 85,100 cycles (27.1 ms) of the 33.3 ms frame period.

The stack is interleaved over three macros because a drain of one word a cycle takes 6,144 cycles, which gives about 88,100 cycles a group and leaves only 2.1% of margin. If the margin is eaten later, the fallback is two stacks that grow toward each other in the same 6,144 words, so that the packer drains group n while the coder starts group n+1.

The forward half accepts one sample a cycle, with no bubble inside a group of six samples or more, and fills a buffer half in about 16,500 cycles. It is never the limit. The coder's time does not depend on the content, because a group that errs is still read to its end at five cycles a token. Only the drain does, and the table above takes a full stack.

Data flow
---------

The forward half runs at up to one sample per cycle and has no feedback path, because the neighbors are original samples. It writes each group into one half of a ping-pong group buffer. The back half reads the other half in reverse sample order and codes it at exactly five cycles per token. So the forward half fills group n+1 while the back half codes group n.

.. list-table::
   :header-rows: 1
   :widths: 16 8 56 20

   * - unit
     - clock
     - function
     - storage
   * - ``ingest``
     - clk
     - AXI4-Stream slave, sample position (x, y, group count), partial groups at the frame's right and bottom edges, frame start, discard after reset and after the copy's last group
     - flops
   * - ``line_buffer``
     - clk
     - the two rows above the current row, within the group
     - LB
   * - ``predictor``
     - clk
     - neighbors W, WW, N, NW, NE, NEE and NN with the decoder's edge rules, the 15 tree properties, the 13 standard predictors (all but the self-correcting one)
     - flops
   * - ``ma_tree``
     - clk
     - tree walk, one pipeline stage a level
     - nodes in flops, by level
   * - ``residual``
     - clk
     - prediction plus leaf offset, residual, signed-to-unsigned packing, context map lookup to cluster
     - flops
   * - ``group_writer``
     - clk
     - two samples a word into the filling half
     - GB0 to GB7
   * - ``group_reader``
     - clk
     - reads the coding half back in reverse
     - GB0 to GB7
   * - ``tokenizer``
     - clk
     - hybrid-integer token (0 to 31), raw-bit count and raw bits from the cluster's configuration
     - flops
   * - ``rans_coder``
     - clk
     - one 32-bit state a group, five-stage recurrence, alias word lookup, piece tables
     - AT0, AT1, piece tables in flops
   * - ``word_stack``
     - clk
     - last-in first-out store of raw bits and renormalization words
     - WS0 to WS2
   * - ``packer``
     - clk
     - group header bits, final state, stack popped in forward order, zero padding to a byte, 64-bit AXI4-Stream master
     - flops
   * - ``apb_regs``
     - pclk
     - APB slave, interrupt
     - flops
   * - ``config_bridge``
     - pclk, clk
     - request and acknowledge handshake into clk, register block, configuration checks, table rule, configuration bus
     - flops
   * - ``tap``
     - tck
     - IEEE 1149.1 controller, instruction register, IDCODE, BYPASS, BIST registers
     - flops with asynchronous reset
   * - ``mbist``
     - clk
     - March C- engine, broadcast stages, a collar in each macro wrapper
     - flops

Every macro is used behind its wrapper (``sram_2048x39``, ``sram_256x64``, ``regfile_128x64``), which holds the BIST collar and the mux between the functional and the test path. Clock gates (``clock_gate``, an ICGx1 with its test enable on ``scan_en``) and synchronizers (``sync_2ff``) have wrappers too.

Unit interfaces
~~~~~~~~~~~~~~~

Every unit in the clk domain takes ``clk`` and an active-high synchronous reset ``rst``, which is already synchronized and extended (see `Resets`_).

The configuration bus runs from ``config_bridge`` to the table owners in the clk domain. ``cfg_we`` is a one-cycle pulse for a write that has passed every check, and ``cfg_re`` a one-cycle pulse for a table read. ``cfg_addr`` and ``cfg_wdata`` are valid in the cycle of the pulse. Each owner returns ``cfg_rdata`` exactly two cycles after ``cfg_re`` and zero in every other cycle, and the bridge ORs them.

=================== ================================ ====================================
owner               registers                        byte addresses
=================== ================================ ====================================
``ma_tree``         TREE                             0x1000 to 0x10FC
``residual``        CONTEXT_MAP                      0x1100 to 0x117C
``tokenizer``       CLUSTER_CFG                      0x1180 to 0x11BC
``rans_coder``      PIECE, ALIAS and its staging     0x2000 to 0x2FFC, 0x4000 to 0x4FFF
``config_bridge``   every other register             0x0000 to 0x0028
=================== ================================ ====================================

The bridge sends ``enable``, the frame geometry, ``group_first``, ``group_step`` and ``stream_first`` to the datapath. It gets back ``in_group``, ``fwd_idle`` and ``align_event`` from the ingest, ``buffer_empty`` from the group writer, and ``back_idle``, ``group_done``, ``overflow_event`` and ``uncodable_event`` from the packer. ``fwd_idle`` covers the whole forward pipeline up to the group writer. ``back_idle`` covers the group reader, tokenizer, coder, stack and packer. STATUS.idle is the AND of ``fwd_idle``, ``buffer_empty`` and ``back_idle``. The event pulses come in the cycle of their group's ``group_done``, which pulses when the last beat of a packet is accepted and never for the reset marker.

A wrapper read gives its data in the next cycle only. A write stores the word exactly. When the register file reads and writes one address in the same cycle, the read returns the old word.

Group buffer
~~~~~~~~~~~~

A half holds one group of up to 16,384 samples, two samples a word, in raster order. Half h uses GB(4h) to GB(4h+3). Word w (0 to 8191) of a half is in GB(4h + w[12:11]) at address w[10:0]. The writer fills ping, then pong, and so on, and marks a half full with its sample count when the group's last sample is in. The reader takes the halves in the order in which they were filled and releases a half after it has read the last word it needs. The top connects a half's four macros to the writer while the half is not full and to the reader while it is full.

======== =========================================
bits     content
======== =========================================
[3:0]    cluster of sample 2k
[18:4]   packed residual of sample 2k
[22:19]  cluster of sample 2k+1
[37:23]  packed residual of sample 2k+1
[38]     zero
======== =========================================

An odd last sample leaves bits [37:19] zero.

Tree and properties
-------------------

The tree walk is pipelined one level a stage. Each level keeps its own nodes, so stage k selects among 2^k nodes and never muxes the whole store. Node n has its children at 2n+1 and 2n+2, and the walk goes to 2n+1 when the property is greater than the split value. A leaf above the last level is carried down the remaining stages unchanged.

The capacity is the parameter ``TREE_NODES``, which may be 31 (five levels) or 63 (six levels). The block is built with 31, because the first synthesis came to 70,475 cells at 63 nodes and 66,488 at 31, and 31 is the nearer to the planned 50,000. With the coder's piece mux rewritten the counts are 62,665 and 58,277 (``runs/synthesis.rst``). That allows 16 contexts. Firmware converts the codestream's tree into this layout and must reject a tree that is deeper than the hardware.

Two properties need more than the neighbors:

- Property 1 is the decoder's stream index of the group, not a count. Each copy codes only its own share of the groups, so the ingest forms it as STREAM_FIRST + k x GROUP_STEP for the copy's k-th group of the frame.
- Property 8 is W less property 9 of the previous sample of the row. The predictor keeps that value in a register and clears it at the start of each row, as the decoder does. No neighbor formula gives it, because at x = 2 it would need NWW and at x = 0 it is no difference of neighbors.

Coder
-----

The coder takes the group's tokens from last to first. For a token with symbol s of cluster c, frequency f (1 to 4096, 12-bit precision) and state x, it performs the encoder step that the decoder inverts:

1. If (x >> 20) >= f, push the low 16 bits of x and shift x right by 16.
2. q = floor(x / f) and r = x - q f.
3. x becomes (q << 12) + slot(c, s, r), where slot inverts the decoder's alias mapping.

The state starts at 0x130000 in every group, and the final state leads the group's section. The state range, the renormalization and the alias mapping are those of the ANS decoder in ISO/IEC 18181-1.

Recurrence
~~~~~~~~~~

A token is issued every five cycles, and the recurrence has exactly five register stages:

====== ==========================================================================
stage  work
====== ==========================================================================
1      renormalization compare and shift
2, 3   q estimate, (x R) >> 32, with the stored reciprocal R (two stages)
4      r = x - q f with one correction step, and the search key K
5      piece search, slot, new state
====== ==========================================================================

The alias word of (c, s) is read from AT0 (clusters 0 to 7) or AT1 (clusters 8 to 15) one token ahead, so the SRAM read is outside the loop. The word holds f - 1, R, cutoff and B (*Pukaki-ANS interface*, section Alias word).

With R = ceil(2^32 / f) in 32 bits, R = 2^32/f + e with 0 <= e < 1, so (x R) / 2^32 = x/f + x e / 2^32. The last term is below 1 because x < 2^32, so the estimate is q or q+1 for every f from 2 to 4096, and one downward correction (when r < 0, take q - 1 and r + f) is exact. For f = 1, R does not fit in 32 bits, and the multiply is bypassed with q = x and r = 0. A 13-bit f field would leave 31 bits for R, and for f = 4095 the estimate would then be up to four too high.

Inverse alias mapping
~~~~~~~~~~~~~~~~~~~~~

A frequent symbol can donate its upper offsets to up to 31 other buckets, so the inverse mapping does not fit in one word. We use the order in which the decoder's alias construction fills the underfull buckets. A symbol's pieces are consecutive in that order. For each cluster a piece table in flops holds, in fill order, the receiving bucket F[i] (5 bits) and the cumulative width CW[i] (12 bits) of each of up to 32 pieces.

- For r < cutoff, slot = 128 s + r.
- For r >= cutoff, K = B + (f - 1 - r), i is the number of entries with CW[i] <= K, and slot = 128 F[i] + 127 - (K - CW[i-1]), with CW[-1] = 0.

Every coded symbol keeps at least one offset in its own bucket, so a cutoff of zero marks a symbol that the cluster cannot code.

The cluster of the next token is known a token ahead. Its piece table goes through a 16-to-1 mux of 544 bits into a staging register, which loads on the clock edge that ends the previous token's stage 5. The mux has a full cycle, and stage 5 only compares, selects and adds. Loading the staging register any earlier would make stage 5 search the next token's cluster.

The piece tables are 16 x 32 x 17 = 8,704 flops, the largest store in the block. ASAP7 has no enable flop, so each 17-bit entry has its own clock gate (512 gates) in place of a hold mux on every flop.

``model/proofs.py`` checks the scheme against the decoder's alias construction for random and extreme histograms, and the division for every f at the largest states before renormalization.

Special cases and errors
~~~~~~~~~~~~~~~~~~~~~~~~

- f = 1 bypasses the multiply (q = x, r = 0).
- f = 4096 is a single-symbol cluster. The state is unchanged and no renormalization word is pushed, but the token's raw bits are still pushed.
- A token whose alias word has cutoff 0 makes the group uncodable. This also catches alias tables left at zero by BIST.
- A group whose bits exceed the stack overflows. The coder stops writing.

In both error cases the coder reads the group's tokens to the end at five cycles each, and the packer sends the one-beat error packet in place of the group's section. The event and the group number are recorded in EVENT.

Word stack and packer
---------------------

The stack holds the group's bit stream in reverse. For each token the coder pushes the raw bits and then the renormalization word, each bit-reversed, into a 32-bit accumulator, and writes every full word. At the end of the group it writes the partial word and records its bit count m. The packer sends the header bits and the final state, then pops the words last first, bit-reverses each and drops the first 32 - m bits of the first word. This gives the forward order in which the decoder reads, with each token's renormalization word ahead of its raw bits. The packer pads with zeros to a byte.

Stack word n is in WS(n mod 3) at address n div 3, in bits [31:0], with bits [38:32] written zero. Two consecutive words are always in different macros, so the packer reads two words a cycle. The capacity is 3 x 2048 x 32 = 196,608 bits, which is 12 bits a token for a full group.

Memories
--------

========= ===== ==================== ============================================================
role      count macro                word
========= ===== ==================== ============================================================
GB0..GB3  4     fakeram7_2048x39     group buffer ping, two samples (see `Group buffer`_)
GB4..GB7  4     fakeram7_2048x39     group buffer pong, same format
WS0..WS2  3     fakeram7_2048x39     stack word in [31:0], [38:32] zero
AT0, AT1  2     fakeram_256x64       alias word of entry 32c + s, AT0 for c = 0 to 7, AT1 for c = 8 to 15, address (32c + s) mod 256
LB        1     fakeregfile_128x64   N and NN rows of one column
========= ===== ==================== ============================================================

Simulation uses the project's own models of the three macros in ``tb/models/``. A write stores the word exactly there, while the kit's models OR each write into the old word, and the kit has no correct model of the register file.

Clocks, resets and modes
------------------------

========= ========= ========= ========= ========= =================================================
clock     func      shift     capture   bist      source
========= ========= ========= ========= ========= =================================================
``clk``   1.25 ns   10 ns     10 ns     1.25 ns   core clock
``pclk``  10 ns     10 ns     10 ns     10 ns     APB, asynchronous to clk in func and bist
``tck``   40 ns     40 ns     40 ns     40 ns     TAP, asynchronous to both
========= ========= ========= ========= ========= =================================================

In shift and capture the test controller drives clk and pclk in phase from one 100 MHz test clock, and the constraints time them as related. In capture only one of them is pulsed in each capture cycle, or their skew at the pins is kept under 100 ps, and the capture constraints carry 100 ps of hold uncertainty between the two to match.

Crossings go only through synchronizers and handshakes, and the constraints bound them with a maximum delay and no hold check, each with its reason:

- pclk and clk, through the bridge's four-phase request and acknowledge and the reset handshake,
- tck and clk, the BIST select into clk and done and pass back to tck,
- clk to pclk, the interrupt level,
- every reset input, asserted asynchronously.

Resets
~~~~~~

Each domain has its own active-low reset, asserted asynchronously by the SoC. The reset pin clears both flops of its domain's two-flop synchronizer at once, so the domain enters reset as the pin falls, however short the pulse, and the synchronizer releases it two edges of its clock after the pin rises. These four synchronizer flops have an asynchronous clear, and because no ASAP7 scan flop has one, they are not scanned. ``test_mode`` takes ``rst_n`` and ``presetn`` around them to ``rst`` and ``prst``, so that scan controls both resets. Every other register in the clk and pclk domains has a synchronous reset or none.

=========== ======= ===========================================================================
reset       domain  what a reset of this domain alone does
=========== ======= ===========================================================================
``rst_n``   clk     drops the group in flight, holds s_axis_tready and m_axis_tvalid low, keeps the tables, then discards input to the next frame start and sends the marker beat
``presetn`` pclk    holds pready low, coding goes on
``trst_n``  tck     puts the TAP in Test-Logic-Reset, stops a BIST run and returns every macro to its functional path
=========== ======= ===========================================================================

While the pclk side sees the clk domain in reset, it completes every APB access at once with pslverr, including one outstanding when the reset asserts, so the bus never stalls. This opens a hazard. A write answered with pslverr may already have its request in the synchronizer into clk, and a clk reset shorter than that synchronizer would end in time for the clk domain to apply the write. So the clk reset is extended. It ends only when the synchronized ``rst_n`` is released, the pclk side reports that it has seen the reset with no request up, and the request synchronized into clk is low. The pclk side reports this as true while its own domain is in reset. With pclk running the extension is at most four pclk periods.

The TAP state, its instruction register and its BIST select are flops with an asynchronous reset from ``trst_n``, so ``trst_n`` resets the TAP with tck stopped, as IEEE 1149.1 requires. A TMS sequence from the first tck edge that meets recovery after the release is read correctly. These flops are not scanned, because the TAP is the test access. ``test_mode`` holds the TAP in Test-Logic-Reset.

Modes
~~~~~

=========== =========== ========= ============ =====================================
mode        test_mode   scan_en   BIST select  use
=========== =========== ========= ============ =====================================
``func``    0           0         0            mission mode
``shift``   1           1         0            scan load and unload at 100 MHz
``capture`` 1           0         0            scan capture at 100 MHz
``bist``    0           0         1            March C- on all macros at 800 MHz
=========== =========== ========= ============ =====================================

The BIST select that the constraints set is the clk-domain register in ``mbist`` that switches every collar. It follows the TAP's select through a synchronizer.

Timing budget
-------------

The clk period at SS, 0.63 V, 100 C is 1,250 ps. Less 37.5 ps of setup uncertainty and a 5% derate on cells and nets, a register-to-register path has about 1,155 ps of nominal delay. A macro read costs 218 ps, or 240 ps with the 10% derate that we put on the typical-only macro views, which leaves about 925 ps for the logic behind it. The units are pipelined to about 20 to 25 logic levels a cycle, and the recurrence, the tree levels and the piece search each have a stage of their own.

The clock tree enters this budget through the arrivals of each path's two registers, and the insertion delay itself cancels. Release-3's tree at SS, on the placement estimate after stitching (``build/flow/logs/stitch.log``, ``build/flow/logs/cts.log``, ``build/flow/reports/cts_skew.rpt``):

======================================================================= ==============
item                                                                    ps
======================================================================= ==============
clk period                                                              1,250
setup uncertainty, 3%                                                   37.5
left for a register-to-register path                                    1,212.5
nominal delay under the 5% late derate, 1,212.5 / 1.05                  about 1,155
mean insertion delay of the registers                                   421.1
spread of the register arrivals, 507.5 - 374.9                          132.6
clock derate below the common point, at most 0.1 x 421                  about 42
latest register after the mean, 507.5 - 421.1                           86.4
earliest register before the mean, 421.1 - 374.9                        46.2
latest macro clock pin after the register mean, 433.1 - 419.9           13.2
clock gate pin before the register that launches its enable             264.8
worst setup slack, func and bist                                        +47.0
======================================================================= ==============

A register-to-register path loses at most the spread between its two registers, 133 ps, and the derate on the parts of its two clock paths below their common point, at most about 42 ps for registers whose clock paths part at the root. Port budgets count from the register mean (*Pukaki-ANS integration notes*, section Port budgets), so a pin register may be clocked up to 46.2 ps before or 86.4 ps after the reference of its budget. A macro clocked 13.2 ps after the register mean leaves about 912 ps instead of 925 ps for the logic behind its read, for a capturing register at the mean.

The clock gates are sinks of a tree of their own, with a small tree below each of them, so a gate is clocked well before the registers that launch its enable. The worst gate in release-3 is clocked at 209.7 ps against 474.5 ps at its launching register (``u_rans_coder.u_load_gate``), so its enable path has about 265 ps less than a register-to-register path. With these arrivals release-3 meets setup with +47.0 ps at SS in func and bist after stitching. Its mode reports of ``5_stitch`` give +12.6 ps in func and bist, on paths from ``m_axis_tready`` to the packer's output registers, and the difference was not traced.

Hold has 8 ps of uncertainty at SS and at FF, and its repair adds a margin of 15 ps to that (``flow/stitch.tcl``). The margin covers the error of the clock estimate before routing. Against route-7's extraction, the arrivals estimated with M7's values put the skew between consecutive flops of a chain off by 2.2 ps (one sigma) at FF, and by up to 14.8 ps in 999 of 1,000 pairs (calib-1, ``runs/cts.rst``). The margin is that 99.9th percentile rounded up, so about one hop in a thousand is left for the ECO. The 10 ps margin of cts-1 to cts-3 had no such figure behind it.

Hold is repaired in the stitch stage at both corners, and again at global route with the same margin for what the placement estimate missed (``flow/global_route.tcl``). The kit's hold cells HB1xp67 to HB4xp67 are allowed for these repairs only. The crossings between clk and pclk, which the functional constraints leave without a hold check, are repaired with the 108 ps of the capture constraints. Release-3 inserted 2,483 hold buffers in the stitch stage, 2,476 of them HB4xp67, and ends the stage at +15.0 ps at FF and +17.2 ps at SS. Its mode reports of ``5_stitch`` give the same +15.0 ps at FF. Global route added 347, which makes 2,830 (2,822 of them HB4xp67), and leaves +15.1 ps at FF and +28.2 ps at SS on the global routes (``build/flow/logs/global_route.log``).

Setup is repaired to zero in the tree, stitch and global-route stages, on estimated wires. The ECO stage is the first on the extraction, and there the cell with the longest stage delay on the worst path takes the next faster threshold of the same cell, one at a time, until setup at SS is at least +45 ps, 5 ps over the goal of ``signoff/pukaki_ans.toml`` (``flow/eco.tcl``). A threshold swap keeps the cell's footprint and pins, so no wire changes. The extraction came out 44.7 ps better than the global-route estimate in release-11 and 33.6 ps better in release-12, which gave +35.2 ps, under the goal, with no such step (``runs/release.rst``).

Each fakeram input needs about 50 ps of hold at every corner, so up to about five hold buffers an input, which is why each macro has a channel at its pin edge.

============= ========================= =========================
interface     outside the block         clock
============= ========================= =========================
pixels in     500 ps in and out         clk
stream out    625 ps in and out         clk
APB           5 ns                      pclk
scan          5 ns in shift and capture clk, pclk
TAP           16 ns                     tck
============= ========================= =========================

The two streams are registered at the pins, because the 500 ps and 625 ps outside leave no room for logic between a pin and its register.

Test
----

Scan
~~~~

Every flop but the TAP's and the four of the reset synchronizers is a scan flop (SDFHx1), and every clock gate is an ICGx1 with its test enable on ``scan_en``. Release-3 has 15,793 scan flops (``build/flow/logs/stitch.log``), 5,757 um2 of SDFHx1 at 0.3645 um2 each, against about 15,500 flops and 5,650 um2 in the estimate. Sixteen chains of 15,793 / 16 = 987.1 flops come out as one chain of 986, thirteen of 987 and two of 988 (``build/flow/chains_stitch.txt``), so a load takes 988 shift cycles, 9.88 us at 100 MHz.

The tree is built before the chains are stitched, and the chains are ordered by its leaf nets (``flow/stitch.tcl``, ``scripts/scan_chains.py``). Consecutive flops then share a leaf or a clock gate wherever they can, so a shift hop sees almost no skew. Ordered by placement alone, cts-3 needed 10,624 hold buffers on scan paths, and cts-4, the first build ordered by leaf, needed 1,522 (``runs/cts.rst``). The order is built as follows:

- The flops of each leaf net form a group. The groups of a clock are toured in a closed serpentine by their centres, which 2-opt then shortens, and each group is ordered inside by 2-opt and single moves, with the cost of a hop taken to the third power.
- A flop moves to another group only to mend a hop over 40 um.
- A flop with fewer than two other flops within 40 um can only lie at a chain end. Such flops are peeled off, working inwards, and hung beside their nearest flop.
- A small group of flops (16 at most) that meets the rest within 40 um through a single flop is a dead end as well, since a chain that enters it can't leave it within reach. It is found as a leaf of the block tree of the 40 um neighbour graph, and hung from that flop as an open path. If that flop is then left in a corridor, with two flops in reach of which one has only two itself, it goes with the group, and the corridor is peeled further. In release-3 this makes ``u_gb7.compare_data`` and ``u_gb6.compare_data``, whose one way out is ``u_gb5.compare_data``, the last cells of chain 11, after ``u_gb4.test_data``.
- The pclk path is set into the clk path where its two joins are shortest, with no synchronizer's first stage on either side of a join. A first stage at an end of the pclk path is first turned inward, by reversing the stretch from the last flop that is no first stage, so that the path can go in where its flops lie. The path is cut into 16 parts that differ by at most two flops, and each hop still over 40 um is taken onto a cut by reversing a stretch of the path. The parts take the scan inputs in order along the west edge, by the mean position of their flops, and each starts at the end nearer to its port.
- Cuts lie about 986 flops apart along the path, so hops over 40 um that lie close together can't all reach one. Each hop still over 40 um is then repaired in the sparse part of the placement around it: the flops reached from its two ends through flops with few others within 40 um. Those flops are ordered again by a depth-first search along every pass that the chains make through the region. Each pass keeps the flops it enters from and leaves to, so the rest of each chain stays as it is, and a pass at a chain's end may end anywhere. Stretches of flops then move between chains where they pass close, until the lengths differ by two flops at most. A flop that no other reaches keeps its hops, and they are reported.
- A chain that crosses clocks starts on the clk side, because the scan ports are timed on clk, and no chain ends on a synchronizer's first stage.

A chain can't reach a group of flops that lies over 40 um from every other flop. The BIST collar registers sit at their memory's pins, and in release-2 the 44 ``test_addr`` flops of GB0 to GB3 lay 70.6 um from the rest. The placement stage therefore moves each group beyond 36 um of the rest toward it, to within 32.4 um, before the tree is built (``scripts/scan_reach.py``). That step and the planner above came after release-2 (scan-hops-3 and scan-hops-4 in ``runs/scan_hops.rst``). In release-3 the step moved 49 flops in three groups, at most 38.2 um, among them the 44 ``test_addr`` flops (``build/flow/logs/place.log``, ``build/flow/scan_reach_moves.txt``). The legalizer can take such a move back: in release-9 it put the ``compare_data`` flops of GB5 to GB7 back beside their macros' edge, 40.6 um from the nearest other flop. The step therefore legalizes the moved flops alone and runs again until no group is left, and the stitch stage runs it once more on the tree's placement (``scripts/scan_chains.tcl``).

A DLLx1 lockup latch, clocked by the previous flop's clock, is placed wherever a chain passes from one clock to the other. In release-3 chain 12 crosses into pclk and back, with two lockup latches (``build/flow/chains_stitch.txt``). Each hop runs from QN to SI and inverts, so the chain description gives each cell's parity. The scan outputs are ANDed with ``test_mode``, so they stay low in mission mode.

Shift hold is repaired on the scan inputs and the lockup latches only, never on a functional path. The stitch stage first repairs the functional endpoints with the hold checks of the scan endpoints set aside, and then the scan endpoints, whose buffers then drive the scan input alone. The repair at global route works the same way. Release-3 has 1,558 hold buffers on scan paths, 925 on functional paths and none that reach both after the stitch stage, and 1,618, 1,212 and none after global route (``build/flow/logs/stitch.log``, ``build/flow/logs/global_route.log``).

No hop may be longer than 40 um. The stitch and finish stages list every longer hop without stopping (``build/flow/reports/stitch_scan_hops.rpt``, ``build/flow/reports/finish_scan_hops.rpt``). In release-3, with the planner's dead-end rule and the placement's reach step above, both lists are empty. Release-1 had five such hops, up to 65.7 um and all between BIST collar registers of the arms, and release-2 had seven, up to 75.1 um. On release-3's final database the layout check (``make check-layout``) finds 16 chains of 986 to 988 flops with the longest hop 37.3 um. The ECO stage lists the hops of its database in the same way (``build/flow/reports/eco_scan_hops.rpt``). The chain description is written by the flow with the final netlist.

BIST
~~~~

March C- has 10 operations a word and runs on all 14 macros at once at 800 MHz. The engine sits in the southwest quarter and reaches the arms through pipelined broadcast stages. Each collar compares locally and keeps a sticky fail bit, so no read data travels back. A smaller macro ignores the addresses beyond its depth. The TAP starts a run with MBIST_START and reads done and 14 pass bits with MBIST_STATUS.

==================================================================== ==============
step                                                                 clk cycles
==================================================================== ==============
select from Update-IR into clk, broadcast stages                     about 10
March C- on the 2048-word macros, 10 x 2048                          20,480
done back through the tck synchronizer                               about 100
first MBIST_STATUS capture that shows done, one scan of about 22 tck  up to about 700
total                                                                about 21,300
limit                                                                30,000
==================================================================== ==============

The run leaves every macro filled with zeros, so the alias tables must be loaded again after it.

Floorplan
---------

Outline
~~~~~~~

The outline is a square of side S with its northeast quarter removed. The raw front end sits in that quarter and feeds the pixels across the L's inner east-facing edge. The missing quarter, the notch, has a placement blockage and routing obstructions on M1 to M9, and the block's abstract shows the L. *Pukaki-ANS integration notes* gives its coordinates.

S follows from 53% utilization over the L's core area, counting macros, cells and taps. The floorplan stage derives it from the netlist at every run (``flow/floorplan.tcl``). It allows 0.4% of the L for taps and row-end caps, takes the core side C = sqrt((cells + macros) / (0.75 x (0.53 - 0.004))), rounds C up to an even number of rows so that the notch's edges fall on the row and site grid, and adds the 2.16 um core inset on each side. The stage stops if utilization over the L is more than one point from 53%, and it raises S to the macros' limit if the cells would give less.

The plan sized the outline from an estimate of the cell area:

===================================================== ===================
item                                                  area (um2)
===================================================== ===================
11 fakeram7_2048x39, 20.33 x 166.6 um                 37,257
2 fakeram_256x64, 16.72 x 42.0 um                     1,404
1 fakeregfile_128x64, 8.36 x 33.6 um                  281
standard cells and taps (estimate)                    about 10,000
instances                                             about 48,900
L at 53%                                              about 92,300
S = sqrt(4/3 x 92,300)                                about 351 um
===================================================== ===================

In release-3 (synthesis at commit 8b58676, whose synthesis inputs later commits left unchanged) the flat synthesis has 55,800 standard cells with 8,844 um2 of Liberty area (``build/flow/reports/synth_stat.txt``). The scan stage replaces 15,793 flops by SDFHx1, each 0.0729 um2 larger (1,151 um2 in all), and removes the 3,562 buffers that ABC inserted, which leaves 52,238 cells. The floorplan stage counts them at their LEF size (``build/flow/logs/floorplan.log``):

===================================================== ===================
item (release-3)                                      value
===================================================== ===================
cells after scan                                      9,723 um2
macros                                                38,942 um2
C = sqrt(48,665 / (0.75 x 0.526))                     351.22 um
C rounded up to 651 pairs of 0.27 um rows             351.54 um
die side S = 351.54 + 2 x 2.16                        355.86 um
core area of the L, 0.75 x 351.54^2                   92,685 um2
die area of the L, 0.75 x 355.86^2                    94,977 um2
taps and row-end caps                                 507 um2
cells, macros and taps                                49,172 um2
utilization over the L, 49,172 / 92,685               53.05%
macros' share of the L's core area                    42.0%
macros' share of the placed area                      79.2%
least S for the macros alone                          342.06 um
===================================================== ===================

The taps take 0.55% of the L against the 0.4% allowed for, and rounding C up gives back 0.10 points, so utilization ends 0.05 points above 53%. The tap area was summed from release-3's ``2_floorplan`` database.

The RTL was frozen at commit c3bdd64. Any later RTL change needs a reason from a report, a review finding or a failing test, and is listed with it in ``runs/``. Changes since the freeze:

========== ============================================================= ===================================================
commit     change                                                        reason
========== ============================================================= ===================================================
0317bfd    ``mbist``: pass loaded one clk cycle before done rises         review finding R3-1
77dcada    ``apb_regs``: RELEASE returns to IDLE at once                  bench wait-state check fails in the eight runs with APB traffic (``runs/bench.rst``)
77dcada    ``predictor``: delay line kept as one plain register           rtl check, 48 delay-line words without a partner (``runs/logic.rst``)
c595348    ``reset_sync``: both stages cleared from the pin               bench runs rst_n and presetn fail, a reset pulse between two clock edges is lost
c595348    ``mbist``: running cleared one clk edge after done rises      bench runs bist and bist_fault fail, a capture can read neither done nor running
========== ============================================================= ===================================================

Every netlist since the freeze has given the same S of 355.86 um: the trial netlist at 53.05% (place-2), the R3-1 netlist at 53.04% (route-5), release-1 at 53.08% and release-3 at 53.05% (``build/flow/reports/floorplan.txt``). The outline stands.

Two dimensions constrain S from below:

- The southeast arm's core is 175.77 um tall, from the 2.16 um inset up to the notch at S/2 = 177.93 um. Its 166.6 um macros stand from y = 8.64 to 175.24 um, which leaves their 1 um halos, 5.5 um of rows below them and 1.7 um up to the notch.
- The arm is also 175.77 um wide. Its seven macros stand on a pitch of 24.354 um (20.33 um of macro and a 4.02 um channel, on the site grid), so they take 7 x 24.354 = 170.48 um with the easternmost one halo from the core edge, and 4.3 um remain at the arm's west end. This is the tightest dimension of the floorplan, and wider channels would need a larger S.

Outside the macros the cells and taps fill 19% of the L's core (10,230 of 53,743 um2 in release-3), which leaves room for hold buffers and repair.

Placement
~~~~~~~~~

- Northwest arm: GB0 to GB3 upright against the west and north core edges, on the same 24.354 um pitch, with their pins facing east. The ingest, LB and predictor lie between them and the inner east-facing edge, where the pixels enter near the inner corner. LB stands against that edge just above the free corner, with its pins facing west.
- Southeast arm: WS0 to WS2 and GB4 to GB7 upright, west to east, with their pins facing west toward the corner, each with its own channel of 4.02 um on its pin side for its collar, input registers and hold buffers.
- Southwest quarter: tree, residual, group reader, tokenizer, coder with AT0 and AT1, the packer against the south edge, and the bridge, TAP and BIST engine against the west edge. AT0 and AT1 stand back to back at y = 0.2 S, 20 um short of the free corner, AT0 with its pins facing west and AT1 with its pins facing east toward the coder and the word stack.

The kit's macros have their pins on the left edge (M4), so the macros with pins facing east are mirrored about their vertical axis (MY: GB0 to GB3 and AT1) and the others keep the kit's orientation (R0). The southeast arm has no back-to-back pairs. A channel between two pairs would be closed at the top by the notch, and its flops would need a scan hop of about 45 um to leave it.

Macros sit on the site grid in x and on multiples of 2.16 um in y, where the rows (0.27 um) and the M4 tracks of their pins (0.048 um) meet, at least one row from the core edge. Each has a halo of 1 um on every side, and the rows are cut one halo around it, which keeps cells out of the halos. The macros block M1 to M4 only, so signals cross them on M5 to M7.

Buffer reads, BIST broadcasts and scan chains all cross the inner corner. The corner is kept free of macros, and a placement blockage of 50% density covers the area west of the notch's edge within 29.7 um (110 rows) of the corner, 29.7 um wide and reaching 29.7 um above and below it. Global placement keeps to it. The placement stage then removes it, because the legalizer takes a partial blockage for a hard one, so buffers of later stages may use the corner.

Global placement is timing driven, at a target density of 0.45, with one free site kept on each side of every cell at every legalization (``flow/place.tcl``, ``flow/common.tcl``). The logic then spreads toward the inner corner, and the router reaches each pin without crowding the next cell's (route-3 and route-5, ``runs/route.rst``).

Pins
~~~~

================================================ ============================================ =====
edge                                             ports                                        count
================================================ ============================================ =====
notch's west edge (x = S/2), M4                  ``s_axis_*``                                 16
south, 12.16 to 148.23 um from the west, M5      ``m_axis_*``                                 76
west, 12.16 to 148.23 um from the south, M4      APB and irq                                  86
west                                             test_mode, scan_en, scan_in, scan_out        34
west                                             tck, trst_n, tms, tdi, tdo                   5
west                                             clk, rst_n, pclk, presetn                    4
================================================ ============================================ =====

The pixel pins start 2 um above the inner corner, 1.008 um apart. The west and south stretches run from 10 um past the core inset to the free corner. The pin placer keeps the pins at least two tracks apart and packs them toward the inner corner, so in release-3 the 129 west pins take 12.3 um of the west edge (``build/flow/3_place.def``). *Pukaki-ANS integration notes* gives each pin's position.

Clock tree
----------

The tree is built on the placed netlist, before the scan chains are stitched (``flow/cts.tcl``). The tree and stitch stages estimate the clock wires with M7's values, which came nearest to route-7's extraction in the mean and in the skew between chain neighbours (calib-1, ``runs/cts.rst``).

Every macro's clock pin (15 pins, since LB has two) is taken off the clock net before the tree builder runs. The builder would otherwise give the macros a tree of their own that runs far ahead of their flops, and hold repair then runs out of buffers. The builder uses BUFx12 at the root and at every level, and places no dummy loads. On clk it builds a tree for the 599 clock gates (five buffers deep), a tree for the free-running registers (eight or nine) and a small tree below each gate (mostly two). pclk with 96 sinks and tck with 85 get two levels each. The builder then balances latency itself, with 27 delay buffers on clk and 6 on tck in release-3 (``build/flow/logs/cts.log``).

Once the tree exists, the constraints are read again, so that the port budgets count from the mean clock arrival, and each macro gets a BUFx12 beside its clock pin. That buffer is fed from the pin of the register tree whose arrival, plus the estimated delay of the feed, comes nearest to the registers' mean arrival at SS. A feed longer than 100 um gets BUFx12 repeaters spread evenly along it, and each segment is taken as 20 ps plus 0.5 ps a micron (cts-5c, ``runs/cts.rst``). Release-3 has 15 feeds of 96 to 296 um with 19 repeaters, and at most 81.6 ps of slew at the macro buffers' inputs.

In shift and capture, clk and pclk come from one test clock, and pclk's small tree would run far ahead of clk's. Buffers are added at the pclk root until its mean arrival is within 10 ps of clk's at SS, or within half the last buffer's step. Release-3 took 15, which leave clk 19.9 ps behind pclk at SS and 5.4 ps behind it at FF.

The tree stage also buffers every input port, because hold repair can't work on a net that a port drives. Each of the 112 functional outputs gets a BUFx2 of its own at its pin as well, so that a long output wire lies inside the block, where the timing views include it. Release-2b had none, and its Liberty arcs of ``s_axis_tready`` were 5.6 to 6.5 ps off (``runs/signoff.rst``). The output buffers are kept out of buffer removal. The scan inputs, which drive nothing before the chains exist, and the scan outputs get theirs in the stitch stage. Release-3 has 70 input and 112 output buffers from the tree stage. The stage repairs setup only. Hold is repaired after the chains are stitched and again at global route (see `Timing budget`_).

Release-3's arrivals are below, with the registers from the stitch stage and the macro clock pins from the tree stage, on the placement estimate:

================================ ============================ ============================
sinks                            SS, min to max (mean), ps    FF, min to max (mean), ps
================================ ============================ ============================
clk, all 15,712 registers        374.9 to 507.5 (421.1)       218.1 to 324.3 (246.8)
clk, 11,062 behind a gate        374.9 to 441.0 (416.4)       218.1 to 259.3 (242.1)
clk, 4,650 free-running          378.0 to 507.5 (432.5)       230.7 to 324.3 (258.1)
clk, 15 macro clock pins         401.9 to 433.1               not reported
================================ ============================ ============================

The register spread is 132.6 ps at SS and 106.2 ps at FF. The means of the gated and the free registers lie 16.1 ps apart at SS, so the spread comes from within the branches and not from the gates. The free-running registers alone span 129.5 ps. The macro clock pins arrive 18.0 ps before to 13.2 ps after the register mean of 419.9 ps that the tree stage printed with them, against 10.2 ps before to 58.8 ps after in release-1.

Power grid
----------

The block's grid has M1 and M2 rails, M5 and M6 straps at a pitch of 5.4 um, M7 straps at 10.8 um, and M8 and M9 straps of each net every 10 um. M8 and M9 cover the whole L and join the chip grid, and the macros connect from their M4 supply bars to the M5 straps. Signals stay on M1 to M7, routed on M2 to M7 with the clocks on M4 to M7. *Pukaki-ANS integration notes* gives the widths and offsets of every layer.

Power comes from package bumps at 50 um pitch, centred at (25 + 50i, 25 + 50j) um, with VDD and VSS in a checkerboard, so each net has one bump per 5,000 um2. The M8 and M9 straps are placed so that every 16 um pad covers two straps of its own net on each layer, and each bump feeds the grid at the four points where they cross under its pad. 40 bump sites touch the L, 20 of each net. 33 lie wholly over it, and the seven whose pads straddle the notch's edges feed at the two or three crossings under the part of the pad over the L. Release-3's grid has 75 VDD and 72 VSS feed points (``build/flow/logs/pdn.log``). The flow writes them as the sources of the IR analysis.

Release-3's grid stage could not place 272 of the M4-to-M5 vias, as in release-1, all on the M5 strap that runs along the west edge of AT1 (55 on VSS) and of WS0 (217 on VDD). The other straps over those macros connect, and the grid check finds every shape of both nets connected.

The limit is 3% of the supply at 1.25 times the peak workload's power, so 2.4% at the peak workload, which is full-gain sensor noise with both buffer halves busy. Each 2048x39 macro counts 4 mW and each other macro 1.5 mW. The southeast arm is the worst place. Its seven 4 mW macros at 1.25 times their power draw about 1.19 W/mm2 over the area they cover, or 8.5 mA a VDD bump at 0.7 V, which gives about 4.0% with one feed point a bump. Feeding each bump at several points under its pad brings this within the limit, and the arm's drop is reported on its own.

Size budget
-----------

================================================================= ===================
unit                                                              cells (estimate)
================================================================= ===================
piece tables (8,704 flops, 512 gates, 544 staging flops, mux)     14,700
predictor                                                         6,000
tree, 63 nodes                                                    5,000
coder datapath                                                    5,000
BIST engine and collars                                           4,000
ingest, residual, tokenizer, buffer, stack, packer, APB, TAP      15,000
total before repair                                               about 50,000
================================================================= ===================

Release-3's hierarchical synthesis counts 58,194 cells by unit (``build/flow/cells_by_unit.txt``), 8,194 or 16.4% over the estimate:

=================================== ============= ====================================================
estimate                            cells         release-3 units and cells
=================================== ============= ====================================================
piece tables and coder datapath     19,700        ``rans_coder`` 28,287
predictor                           6,000         ``predictor`` 4,189
tree, 63 nodes                      5,000         ``ma_tree`` at 31 nodes 6,038
BIST engine and collars             4,000         ``mbist`` 543 and the 14 macro wrappers 2,116, in all 2,659
everything else                     15,000        ``packer`` 4,308, ``ingest`` 2,503, ``word_stack`` 1,940, ``tokenizer`` 1,744, ``residual`` 1,510, ``line_buffer`` 1,478, ``config_bridge`` 1,347, ``group_writer`` 537, ``group_reader`` 441, ``apb_regs`` 372, ``tap`` 289, top level 538 and the reset synchronizers 14, in all 17,021
total                               about 50,000  58,194
=================================== ============= ====================================================

The coder accounts for the whole excess, 8,587 cells over its 19,700, and the other units together come to 393 under their estimates. Its 544-bit piece-table mux maps to AND2 cells and an OR tree, because ASAP7 has no wide mux cell (``runs/synthesis.rst``). The four largest units, ``rans_coder``, ``ma_tree``, ``packer`` and ``predictor``, hold 74% of the cells. The flat synthesis that the flow builds on has 55,800 standard cells. Cell area is over the estimate by much less than the count, because the excess is mostly small cells. With scan flops and taps the floorplan counts 10,230 um2 in release-3 against the estimate's 10,000 (see `Outline`_).

Repair adds cells on top. In release-3 the tree stage added 70 input and 112 output buffers and found no setup to repair. The stitch stage added 1,623 buffers in 21 nets, once the case analysis on ``scan_en``, ``test_mode`` and the BIST select is lifted so that those nets get buffer trees, and 2,483 hold buffers. Global route added 7 buffers for slew and 347 hold buffers. ``TREE_NODES`` moves the size most after the piece tables.

Verification
------------

``model/`` holds a Python model of the block that writes each group's section bit for bit, and a firmware part that computes the tables and writes a whole JPEG XL file around the sections. The file must decode to the input samples exactly with ``djxl``, and every test case passes through this check. ``make model`` runs the proofs and the decode check.

The testbench (``tb/pukaki_ans_tb.sv``) is written from *Pukaki-ANS interface* and this plan. It reads the vectors in ``tests/cases/`` and checks every output beat. Its runs are selected by ``+test=NAME``:

=========== ======================================================================================
run         checks
=========== ======================================================================================
workload    sustained noise, both buffer halves busy, sink always ready, FIGURE group_cycles
bist        MBIST_START through the TAP, 14 pass bits, FIGURE bist_cycles, coding after BIST with and without a reload
rst_n       rst_n alone in mid-traffic, marker beat, APB during and in the first cycle after, short reset sweep
presetn     presetn alone in mid-traffic, pready, an access in the first cycle after
trst_n      trst_n during a BIST run with tck stopped, TAP state after the release
tap         IDCODE, BYPASS, instruction capture, unknown instructions
stream      partial groups, shared groups and backpressure on both streams
errors      overflow and uncodable groups, EVENT, irq
config      refused configurations, the enable and table rules, address errors
bist_fault  BIST with a coupling fault planted in every macro model (``+macro_fault``), seen only at the last read of March C-; every pass bit must be clear
=========== ======================================================================================

The run ``bist_fault`` is given as ``+test=bist_fault +macro_fault``. The cases are ``workload``, ``edges``, ``share``, ``small``, ``overflow`` and ``uncodable``. *Pukaki-ANS design review* lists the run that covers each finding.

A second testbench (``tests/bench/tree_tb.sv``, run ``tree``) writes every tree node with its own word, leaves first and then decisions at depths 0 to 3, and reads all 31 back in four orders with no idle cycle between reads. It also checks that nodes 31, 32 and 63 are refused and that the writes to them change no node. The main testbench reads back only nodes 0 and 1. The sign-off configuration lists it as an extra bench, so the coverage and mutant checks run it beside the main testbench, but a release judges both by the main testbench alone.

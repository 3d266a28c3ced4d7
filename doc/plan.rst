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

The forward half accepts one sample a cycle, with a few bubbles at row starts, and fills a buffer half in about 16,500 cycles. It is never the limit. The coder's time does not depend on the content, because a group that errs is still read to its end at five cycles a token. Only the drain does, and the table above takes a full stack.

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

Each domain has its own active-low reset, asserted asynchronously by the SoC and released through a two-flop synchronizer. Inside the clk and pclk domains every register has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset.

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

Hold has 8 ps of uncertainty at SS and at FF. Each fakeram input needs about 50 ps of hold at every corner, so up to about five hold buffers an input, which is why each macro has a channel at its pin edge.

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

Every flop but the TAP's is a scan flop (SDFHx1), and every clock gate is an ICGx1 with its test enable on ``scan_en``. The 16 chains are stitched after global placement by the flow's own script, ordered by placement, with lengths within two flops of each other and no hop over 40 um. A DLLx1 lockup latch is placed wherever a chain passes from one clock to the other. At about 15,500 scan flops (5,650 um2 of SDFHx1 at 0.3645 um2 each, in the area estimate) a chain has about 970 flops, and a load takes about 9.7 us at 100 MHz. Shift hold at FF is fixed on the scan-in pins and the lockup latches only, never on a functional path. The chain description is written by the flow with the final netlist.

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

The outline is a square of side S with its northeast quarter removed. The raw front end sits in that quarter and feeds the pixels across the L's inner east-facing edge. The missing quarter has placement and routing blockages on every layer, and the block's abstract shows the L.

S follows from 53% utilization over the L's core area, counting macros, cells and taps. The cell area is the plan's estimate, which the first synthesis replaces. The outline is fixed at RTL freeze.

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

The first placed netlist (``runs/place.rst``) replaced the estimate. Its cells after scan take 9,723 um2 and the macros 38,942 um2. With taps counted as 0.4% of the core, a core side C = sqrt(48,665 / (0.75 x 0.526)) rounded up to whole rows gives 351.54 um, and the die side S is C plus twice the 2.16 um core inset, 355.86 um. Utilization over the L is then 53.05% at the floorplan. The macros alone would need S of at least 342.06 um.

The RTL was frozen at commit c3bdd64, and the outline is fixed with it. The frozen netlist gives the same cell area as the trial, so the outline is the trial's:

=========================================== ===================
item                                        value
=========================================== ===================
die side S                                  355.86 um
core side C (inset 2.16 um)                 351.54 um
die area of the L (3/4 of S x S)            94,977 um2
core area of the L                          92,685 um2
cells after scan, macros and taps           49,169 um2
utilization over the L at the floorplan     53.05%
=========================================== ===================

Any later RTL change needs a reason from a report, a review finding or a failing test, and is listed with it in ``runs/``. Changes since the freeze:

========== ============================================================= =========================================
commit     change                                                        reason
========== ============================================================= =========================================
0317bfd    ``mbist``: pass loaded one clk cycle before done rises         review finding R3-1
========== ============================================================= =========================================

With that change the netlist's cells after scan take 9,706 um2, and utilization over the L at the floorplan is 53.04% (``build/flow/reports/floorplan.txt`` of route-5). The outline stands.

Two dimensions constrain S from below:

- The southeast arm is S/2 = 175.5 um tall. After the 166.6 um macros stand upright in it, 8.9 um remain for the core inset, the halos and at least one row strip under the macros.
- The arm is also 175.5 um wide, and its seven macros with their 4 um channels take 7 x 24.3 = 170.3 um. This is the tightest dimension of the floorplan, and wider channels would need a larger S.

Outside the macros the cells fill about 19% of the core, which leaves room for hold buffers and repair.

Placement
~~~~~~~~~

- Northwest arm: GB0 to GB3 upright with their pins facing east, and the ingest, LB and predictor between them and the inner east-facing edge, where the pixels enter near the inner corner.
- Southeast arm: GB4 to GB7 and WS0 to WS2 upright with their pins facing west toward the corner, each with its own channel of about 4 um on its pin side for its collar, input registers and hold buffers.
- Southwest quarter: tree, residual, group reader, tokenizer, coder with AT0 and AT1, the packer against the south edge, and the bridge, TAP and BIST engine against the west edge.

The kit's macros have their pins on the left edge (M4), so the northwest arm's macros are mirrored about their vertical axis (MY) and the southeast arm's keep the kit's orientation (R0). The southeast arm has no back-to-back pairs. A channel between two pairs would be closed at the top by the missing quarter, and its flops would need a scan hop of about 45 um to leave it.

Buffer reads, BIST broadcasts and scan chains all cross the inner corner. The corner is kept free of macros and has a partial placement blockage, which leaves room for the buffers of these routes. Macros sit on the placement grid, at least one row from the core edge, with halos sized for their pin escape. They block M1 to M4 only, so signals cross them on M5 to M7.

Every macro's clock pin is taken off the clock tree before clock tree synthesis and connected to the register tree after it, and clock wires are estimated on M5. Clocking scattered macros from their own tree puts them far ahead of their flops and runs hold repair out of buffers.

Pins
~~~~

================================ ============================================ =====
edge                             ports                                        count
================================ ============================================ =====
inner east-facing, near corner   ``s_axis_*``                                 16
south, under the packer          ``m_axis_*``                                 76
west                             APB and irq                                  86
west                             test_mode, scan_en, scan_in, scan_out        34
west                             tck, trst_n, tms, tdi, tdo                   5
west                             clk, rst_n, pclk, presetn                    4
================================ ============================================ =====

The west edge carries 129 pins over 351 um.

Power grid
----------

The block's grid has M1 and M2 rails and M5 and M6 straps, and the macros connect from their M4 pins. M8 and M9 cover the whole L and join the chip grid, and signals stay on M1 to M7. Power comes from package bumps at 50 um pitch with VDD and VSS in a checkerboard, so each rail has one bump per 5,000 um2, about 18 over the L. An M9 strap runs through every bump site, and each bump feeds the grid at every point where M9 straps cross under its 16 um pad. That holds as well for the seven bumps whose pads straddle the notch's edges, under the part of the pad over the L. These points are the sources of the IR analysis.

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
first synthesis, by unit                                          see ``runs/``
================================================================= ===================

Shift and SRAM hold buffers come on top after repair. ``TREE_NODES`` moves the size most after the piece tables. The first synthesis replaced these estimates, and ``runs/synthesis.rst`` gives its count by unit and the reasons for the difference.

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

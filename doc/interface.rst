Pukaki-ANS interface
====================

Pukaki-ANS takes one 12-bit raw channel on an AXI4-Stream slave, codes it in 128x128 groups and sends, for each group, that group's section of a JPEG XL modular-mode codestream on a 64-bit AXI4-Stream master. Firmware loads the meta-adaptive tree, the context map, the cluster configurations, the piece tables and the alias tables over APB, and writes the codestream headers itself. This note gives everything that can be seen at the ports and registers. The behaviour of a correct block is fully defined by it and by the reference model in ``model/``.

Clocks and resets
-----------------

========= ========== ======================================================
clock     period     domain
========= ========== ======================================================
clk       1.25 ns    datapath, tables, alias and buffer memories, BIST engine
pclk      10 ns      APB slave and interrupt, asynchronous to clk
tck       40 ns      TAP, asynchronous to clk and pclk
========= ========== ======================================================

Each domain has an active-low reset input (``rst_n``, ``presetn``, ``trst_n``). The SoC may assert any of them at any time and hold it for any length.

- ``rst_n`` puts the clk domain in reset as soon as it falls, however short the pulse. ``s_axis_tready`` and ``m_axis_tvalid`` are low from the first rising clk edge after the fall. The release passes through a two-flop synchronizer, so the clk domain is held in reset for two clk edges after ``rst_n`` rises. The clk domain also stays in reset until the APB side has seen the reset and has no request outstanding (see `APB during a clk reset`_). With pclk running this adds at most four pclk periods.
- ``presetn`` puts the pclk domain in reset as soon as it falls, however short the pulse, and ``pready`` is low from the first rising pclk edge after the fall. The release passes through a two-flop synchronizer, so the pclk domain is held in reset for two pclk edges after ``presetn`` rises.
- Every other register of these two domains has a synchronous reset, which it takes on each clock edge while its domain is in reset.
- ``trst_n`` acts on the TAP at once, without tck, as IEEE 1149.1 requires. A tck edge that meets the recovery time after ``trst_n`` rises is already taken by the TAP.

No port accepts a transfer while the logic behind it is in reset: ``s_axis_tready`` and ``m_axis_tvalid`` are low while the clk domain is in reset, and ``pready`` is low while the pclk domain is in reset.

Ports
-----

================== ===== ===== ============================================================
port               dir   clock meaning
================== ===== ===== ============================================================
clk                in          core clock
rst_n              in          clk domain reset, active low
pclk               in          APB clock
presetn            in          APB reset, active low
s_axis_tdata[11:0] in    clk   sample, unsigned
s_axis_tvalid      in    clk   sample valid
s_axis_tuser       in    clk   first sample of a frame
s_axis_tlast       in    clk   last sample of a group
s_axis_tready      out   clk   sample accepted when high with tvalid
m_axis_tdata[63:0] out   clk   codestream bytes, byte k of a beat in bits 8k+7 to 8k
m_axis_tkeep[7:0]  out   clk   valid bytes of the beat
m_axis_tlast       out   clk   last beat of a group's packet
m_axis_tuser       out   clk   with tlast, the packet is not decodable (error or reset marker)
m_axis_tvalid      out   clk   beat valid
m_axis_tready      in    clk   beat accepted when high with tvalid
paddr[15:0]        in    pclk  byte address
psel               in    pclk  APB select
penable            in    pclk  APB enable
pwrite             in    pclk  write when high
pwdata[31:0]       in    pclk  write data
prdata[31:0]       out   pclk  read data, valid with pready
pready             out   pclk  access complete
pslverr            out   pclk  access refused, valid with pready
irq                out   pclk  interrupt, active high level
test_mode          in          scan test mode, low in mission mode
scan_en            in          scan shift enable, low in mission mode
scan_in[15:0]      in          scan chain inputs
scan_out[15:0]     out         scan chain outputs, low in mission mode
tck                in          TAP clock
trst_n             in          TAP reset, active low
tms                in    tck   TAP mode select
tdi                in    tck   TAP data in
tdo                out   tck   TAP data out, changes on the falling edge of tck
================== ===== ===== ============================================================

Every input and output of the two streams is registered at the pin. ``test_mode``, ``scan_en`` and ``scan_in`` must be held low in mission mode.

Pixel stream in
---------------

The sensor side delivers each frame as a sequence of groups, each group in raster order, one sample per beat. The groups of a frame that this copy codes are group ``GROUP_FIRST``, then every ``GROUP_STEP``-th group after it, in the frame's raster order of groups. A group is 128x128 samples, except that the groups of the last column are ``((FRAME_WIDTH - 1) mod 128) + 1`` wide and those of the last row ``((FRAME_HEIGHT - 1) mod 128) + 1`` tall. ``GROUP_STEP`` must not exceed the number of groups in a row.

- ``s_axis_tuser`` marks the first sample of a frame. The ingest then starts again at group ``GROUP_FIRST``.
- The ingest counts each group's samples from the frame geometry. ``s_axis_tlast`` is expected on the last sample of each group. If it comes early or is missing, ``EVENT.align`` is set and the geometry is still followed. ``s_axis_tlast`` on a discarded sample is ignored.
- A frame start inside a group drops that group, which gives no packet, and sets ``EVENT.align``.
- After the last group of a frame that this copy codes, samples up to the next ``s_axis_tuser`` are accepted and discarded.
- After the clk domain leaves reset, the ingest accepts and discards samples up to the next ``s_axis_tuser``, so that a frame is never coded from its middle.
- ``s_axis_tready`` is low while ``CTRL.enable`` is clear, while the clk domain is in reset, and while both halves of the group buffer hold groups that are not yet coded. The ingest decides ready for the beat after next, which gives four more kinds of low. While the next group can't start yet (``CTRL.enable`` clear, no free buffer half, or the next group's position not yet computed), ``s_axis_tready`` is low in every other cycle after the first that could take the last sample of a group, until that sample is taken. A group of two to five samples has its last sample taken no earlier than five cycles after its first, and the sample after a group of one sample waits as long, so ``s_axis_tready`` is low for up to four cycles around such a group. Before a group of one or two samples, ``s_axis_tready`` is also low in every other cycle until that group's first sample is taken. Only the frame's last group can be that small. When ``GROUP_FIRST`` names a group of one or two samples, ``s_axis_tready`` is low in every other cycle outside that group.
- Clearing ``CTRL.enable`` takes effect after the last sample of the group that is being received, so a group is always coded with one set of tables. Between groups it takes effect at once. Setting it again goes on with the frame's next group.

A frame must span at least two groups (wider or taller than 128 samples), because a frame of one group carries its data in the global section, which this block does not write.

Codestream out
--------------

Each coded group gives one packet, ending with ``m_axis_tlast``. Its bytes are the group's section of the frame (the section that the table of contents sizes for that group): the modular group header, the final rANS state, the group's renormalization words and raw bits in decoder order, and zero bits up to a byte boundary. Byte k of the packet is in beat k/8, lane k mod 8. ``m_axis_tkeep`` is all ones on every beat but the last, whose kept lanes are the low ones. ``m_axis_tuser`` is low on every beat of a good packet.

=============================== ================== ===============================================
bits of the section             length             content
=============================== ================== ===============================================
0                               1                  use_global_tree = 1
1                               1                  weighted predictor header all_default = 1
2 and 3                         2                  number of transforms, selector 0 (none)
4 to 35                         32                 final rANS state, least significant bit first
36 onwards                      stream             for each token in order: its renormalization word (16 bits) if any, then its raw bits
end                             0 to 7             zero bits to a byte boundary
=============================== ================== ===============================================

A group that can't be coded gives a packet of one beat with ``m_axis_tkeep`` zero and both ``m_axis_tlast`` and ``m_axis_tuser`` high, and ``EVENT.overflow`` or ``EVENT.uncodable`` is set with the group's number. The same beat is sent once after every clk reset, before any other beat, so that a packet that the reset cut is closed and marked.

The packer holds a beat while ``m_axis_tready`` is low. Groups are sent in the order in which they were received.

APB
---

The slave follows the AMBA APB protocol with wait states and error response. Every access has wait states, because it is carried into the clk domain and back by a request and acknowledge handshake (see `Wait states`_). An access to an address that is not in the map, a write to a read-only register, an access with ``paddr[1:0]`` not zero, or a write that the table rules refuse completes with ``pslverr`` high. A refused write changes nothing, and a refused read returns zero.

While the clk domain is in reset, every access completes at once with ``pslverr`` high and read data zero, and so does an access that is outstanding when the clk reset asserts. The APB side raises a new request into the clk domain only after it has seen the acknowledge of the previous one low.

Register map
~~~~~~~~~~~~

============ =============== ====== ========================================================================
address      name            access fields
============ =============== ====== ========================================================================
0x0000       ID              RO     0x5041_0001
0x0004       CTRL            RW     [0] enable
0x0008       STATUS          RO     [0] enable as applied, [1] idle, [2] receiving a group
0x000C       EVENT           W1C    [0] overflow, [1] uncodable, [2] align, [3] group_done, [31:16] number of the last error group (read only)
0x0010       IRQ_ENABLE      RW     [3:0] one enable for each EVENT bit
0x0014       GROUP_COUNT     RO     [15:0] good and error packets sent since the clk reset, not the reset marker
0x0020       FRAME_SIZE      table  [15:0] FRAME_WIDTH, [31:16] FRAME_HEIGHT, each 1 or more
0x0024       GROUP_SEQ       table  [15:0] GROUP_FIRST, [23:16] GROUP_STEP, 1 or more
0x0028       STREAM_FIRST    table  [14:0] stream index of group GROUP_FIRST, [31:15] zero
0x1000+4n    TREE[n]         table  tree node n, n = 0 to 30
0x1100+4k    CONTEXT_MAP[k]  table  [3:0] cluster of context k, k = 0 to 31
0x1180+4c    CLUSTER_CFG[c]  table  [3:0] split_exponent, [7:4] msb_in_token, [11:8] lsb_in_token
0x2000+4j    PIECE[j]        table  j = 32c + i: [16:12] receiving bucket F, [11:0] cumulative width CW
0x4000+8e    ALIAS_LO[e]     table  e = 32c + s: bits 31 to 0 of the alias word
0x4004+8e    ALIAS_HI[e]     table  bits 63 to 32 of the alias word
============ =============== ====== ========================================================================

Unlisted bits read as zero and are ignored on write. ``irq`` is high while any EVENT bit [3:0] and its IRQ_ENABLE bit are both set. STATUS.idle is set when the ingest is between groups, the forward pipeline is empty, both buffer halves are empty, and the coder and packer have nothing left to do.

Table accesses
~~~~~~~~~~~~~~

Accesses marked ``table`` are accepted only while ``CTRL.enable`` is clear as applied and STATUS.idle is set. The clk domain decides this in the cycle in which it applies the access and returns the result with the acknowledge. A table access refused for this reason completes with ``pslverr`` high, writes nothing and reads zero.

A write of ALIAS_LO is held in a staging register. A write of ALIAS_HI writes the whole 64-bit word, its high half from the write and its low half from the staging register. Firmware writes ALIAS_LO then ALIAS_HI for each word. A read of either half reads the memory.

The tables keep their contents through a clk reset. A clk reset clears CTRL, EVENT with its number, IRQ_ENABLE and GROUP_COUNT. presetn changes no register. BIST overwrites the alias tables with zeros, so they must be loaded again after it.

Wait states
~~~~~~~~~~~

The wait states of an access come from the handshake into clk and back. The pclk edge that first sees ``penable`` high raises the request, which passes a synchronizer of S flops into clk. The clk side decodes and applies the access and raises the acknowledge, and a table read spends three more clk cycles on the configuration bus. The acknowledge passes a synchronizer of S flops into pclk, and ``pready`` is registered on the next edge. An access with W wait states completes on the (W + 1)th pclk edge after its setup phase.

We count N clk edges from the first one that can take the request to the one that raises the acknowledge, and k pclk periods from the edge that raises the request to the first pclk edge that takes the acknowledge. The acknowledge rises between (N - 1) Tclk and N Tclk after the request, and a level that changes right at an edge may be taken at that edge or the next one. So::

    W = k + S + 1
    max(1, ceil((N - 1) Tclk / Tpclk)) <= k <= floor(N Tclk / Tpclk) + 1

A back-to-back access has its setup phase on the edge that completes the previous access. Its request may rise only after the APB side has seen the previous acknowledge low. The previous request falls on the edge that registers ``pready``, and the acknowledge falls N = S + 1 clk edges after the first clk edge that can take that. The APB side sees the acknowledge low on the (k' + S)th pclk edge after the request fell, with k' from the rule above, and the edge that first sees the next access's ``penable`` high is the third. A back-to-back access therefore adds max(0, k' + S - 3) wait states.

With S = 2, Tclk = 1.25 ns and Tpclk = 10 ns:

=================================== ============= ========== ========== ==========
access                              N             k          least W    most W
=================================== ============= ========== ========== ==========
register access, or any write       S + 3 = 5     1          4          4
table read                          S + 6 = 8     1 to 2     4          5
back-to-back, extra                 S + 1 = 3     1          0          0
any, while the clk reset is seen    \-            \-         1          1
=================================== ============= ========== ========== ==========

A table read is an accepted read of TREE, CONTEXT_MAP, CLUSTER_CFG, PIECE, ALIAS_LO or ALIAS_HI. A refused read is answered as a register access. Outside a clk reset every access therefore completes after 4 or 5 wait states, and only a table read can take 5, when its acknowledge rises at a pclk edge. While the APB side sees the clk domain in reset, ``pready`` is registered on the first edge that sees ``penable`` high, which gives 1 wait state. An access whose setup phase comes within two pclk edges after presetn rises waits for the pclk domain's release, which adds up to two wait states. An access in progress while a reset of either domain asserts or is released follows `Requests that meet`_ instead.

Tree node
~~~~~~~~~

Node n has its children at 2n+1 and 2n+2. The block is built with ``TREE_NODES`` = 31, five levels, so a node at depth 4 (n = 15 to 30) must be a leaf and addresses of nodes 31 and above are not in the map. A build with ``TREE_NODES`` = 63 has six levels and nodes up to 62.

============ ========= ================================================================
bits         node      field
============ ========= ================================================================
[31]         both      1 for a leaf
[20:16]      decision  property, 0 to 14
[15:0]       decision  split value, signed; the walk goes to 2n+1 if the property is greater, else to 2n+2
[30:27]      leaf      predictor, 0 to 5 or 7 to 13
[26:22]      leaf      context, 0 to 31
[21:16]      leaf      multiplier minus one, must be 0
[15:0]       leaf      offset, signed, -4096 to 4095
============ ========= ================================================================

A node reads back the whole word as written. The walk ignores the fields of the other kind.

Properties are those of the JPEG XL modular mode (ISO/IEC 18181-1, the MA tree properties): 0 channel (always 0), 1 stream index, 2 y and 3 x within the group, 4 abs(N), 5 abs(W), 6 N, 7 W, 8 W less property 9 of the previous sample of the row (0 at the row start), 9 W + N - NW, 10 W - NW, 11 NW - N, 12 N - NE, 13 N - NN, 14 W - WW. Property 1 of the k-th group of a frame that this copy codes is STREAM_FIRST + k x GROUP_STEP. Neighbors at the group's edges are replaced as the decoder does.

Predictors are the standard ones of the same section, 0 zero, 1 W, 2 N, 3 (W + N) / 2, 4 select, 5 clamped gradient, 7 NE, 8 NW, 9 WW, 10 (W + NW) / 2, 11 (N + NW) / 2, 12 (N + NE) / 2 and 13 the weighted average of six neighbors, each division truncating toward zero. The residual is the sample less the prediction less the leaf's offset, and is packed as 2r for r of 0 or more and -2r - 1 otherwise.

Configuration checks
~~~~~~~~~~~~~~~~~~~~

A table write is refused with ``pslverr`` and nothing written if

- a decision node has a property of 15 or more,
- a leaf has predictor 6 (self-correcting) or above 13, a multiplier other than 1, or an offset outside -4096 to 4095,
- a cluster configuration has msb_in_token + lsb_in_token greater than split_exponent, or gives a token above 31 for the packed residual 32767 (the largest that the 15-bit field can hold),
- FRAME_SIZE has a zero width or height, GROUP_SEQ has a zero step, or STREAM_FIRST has a bit above 14 set.

For example configuration (4, 0, 0) gives token 26 and is accepted, and (4, 1, 0) gives token 37 and is refused.

Alias word
~~~~~~~~~~

=========== ========= ==================================================================
bits        field     meaning
=========== ========= ==================================================================
[11:0]      f - 1     frequency of symbol s in cluster c less one, f = 1 to 4096
[43:12]     R         ceil(2^32 / f), 0 for f = 1
[51:44]     cutoff    offsets of s that stay in bucket s, 1 to 128; 0 marks a symbol that the cluster can't code
[63:52]     B         cumulative width of the pieces ahead of the first piece of s
=========== ========= ==================================================================

The piece table of cluster c lists, in the order in which the decoder's alias construction fills underfull buckets, the receiving bucket F[i] and the cumulative width CW[i] of each piece. Firmware computes both tables from the cluster's histogram with ``model/tables.py``. A token whose alias word has cutoff 0 makes its group an error (``EVENT.uncodable``).

Errors
------

============== ======================================================================= =====================
event          cause                                                                   packet
============== ======================================================================= =====================
overflow       the group's stream exceeds the word stack (196,608 bits)                 one empty beat, tuser
uncodable      a token reads an alias word with cutoff 0                                one empty beat, tuser
align          s_axis_tlast not on the last sample of a group                          coded as usual
============== ======================================================================= =====================

An erroring group is still read to its end at five cycles a token, so a group's coding time does not depend on its content. EVENT[31:16] gives the number of the group that last erred, which is GROUP_COUNT before the error packet is counted, so 0 for the first packet after a clk reset. Only overflow and uncodable set the number, and align does not.

Requests that meet
------------------

============================================ ===========================================================================
case                                         outcome
============================================ ===========================================================================
table write while enabled or not idle        refused with pslverr, nothing written
CTRL.enable cleared during a group           tready stays high until the group's last sample, then goes low
CTRL.enable set while a table write waits    the APB side carries one access at a time, so their order is the bus order
STATUS or EVENT read while a bit changes     the value in the clk cycle in which the read is applied
EVENT write-one-to-clear with a new event    the new event wins and the bit stays set
APB access when presetn asserts              the access is abandoned, and a write may or may not have taken effect
APB access when rst_n asserts                completes with pslverr; a write has not taken effect and will not later
rst_n during a group                         every group not yet sent is dropped, whether it is being received, waits in the buffer or waits to be sent, and the packer sends the reset marker beat
trst_n during a BIST run                     the run stops and every macro returns to its functional path
============================================ ===========================================================================

APB during a clk reset
~~~~~~~~~~~~~~~~~~~~~~

The clk domain's reset state reaches pclk through a two-flop synchronizer. When the APB side sees it, it completes the outstanding access with ``pslverr`` and drops its request, and it raises no new request while the reset is seen. The clk domain leaves reset only when ``rst_n`` is high, the APB side has reported that it saw the reset with no request up, and the request synchronized into clk is low. A write that was answered with ``pslverr`` is therefore never applied later, however short the clk reset.

TAP
---

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register, which captures 0101.

=========== ============ ======= ================================================================
code        instruction  length  data register
=========== ============ ======= ================================================================
0001        IDCODE       32      0x1A5C_7001, the reset instruction
1000        MBIST_START  1       bypass; Update-IR starts BIST on all 14 macros
1001        MBIST_STATUS 16      [0] done, [14:1] pass of macro 0 to 13, [15] running
1111        BYPASS       1       bypass
others      BYPASS       1       bypass
=========== ============ ======= ================================================================

Macro numbers are GB0 to GB7 (0 to 7), WS0 to WS2 (8 to 10), AT0 and AT1 (11 and 12) and LB (13). Update-IR of MBIST_START puts every macro on its BIST path and starts March C- on all of them at once. A run starts at the first Update-IR of MBIST_START after Test-Logic-Reset. A later one changes nothing. The macros stay on the BIST path, and the status holds, until the TAP passes through Test-Logic-Reset or ``trst_n`` is asserted, and then reads zero. BIST is run only while the encoder is stopped and idle. It leaves every macro filled with zeros. ``test_mode`` high holds the TAP in Test-Logic-Reset.

March C- walks N = 2048 addresses, the depth of the largest macros, and a smaller macro ignores the addresses beyond its depth. We count the first rising clk edge after the falling tck edge in Update-IR of MBIST_START as edge 1. done is set on edge::

    D = 2 + 2 + 10 N + 16 + 1 = 10 N + 21

The terms are the start synchronizer, the engine's idle and clear states, ten operations on every word, the flush that lets the last compare reach the pass bits, and the done register. With N = 2048 this gives D = 20,501 clk cycles (25.6 us). A start bit that changes close to edge 1 may be taken one edge later. The pass bits are loaded on edge D - 1 and running is cleared on edge D + 1, so only one status bit changes on any clk edge. The status passes into tck through a two-flop synchronizer, so Capture-DR of MBIST_STATUS loads it as it was on the rising tck edge two edges earlier. A capture therefore shows done if that tck edge comes after clk edge D, and not done if it comes before. A capture that shows running clear also shows done and the final pass bits.

Scan
----

In ``test_mode`` the 16 chains run from ``scan_in[k]`` to ``scan_out[k]``, shifted while ``scan_en`` is high, on clk and pclk pulsed in phase from the test clock at 100 MHz. The chain description is written by the flow with the final netlist. In capture the test controller pulses only one of clk and pclk in each capture cycle, or keeps their skew at the pins under 100 ps, which is the allowance in the capture constraints. TAP flops are not on any chain.

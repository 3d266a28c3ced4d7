Pukaki-ANS integration notes
============================

Pukaki-ANS is delivered as one flat hard block, ``pukaki_ans``, in ASAP7. The processor carries two instances, and each codes its own share of the groups of every frame. The block's function, ports and registers are specified in *Pukaki-ANS interface*, and its architecture, floorplan and budgets in *Pukaki-ANS plan*. These notes give what the chip needs around it.

The outline is fixed with the RTL freeze. Detailed routing has not converged yet, so the hand-off views (``make views``: GDS, LEF abstract, Liberty at SS, TT and FF, netlist with its chain description, SPEF and one SDC a mode) are still to be built from the routed database.

Outline and pins
----------------

The outline is an L, a square of side 355.86 um with its northeast quarter missing (94,977 um2). The raw front end is placed in that quarter and abuts the L's inner east-facing edge. The block keeps placement and routing blockages over the missing quarter, and its abstract shows the L, so the chip owns that area.

============================== ==========================================================
edge                           ports
============================== ==========================================================
inner east-facing, near corner s_axis_* (pixels from the abutting front end)
south                          m_axis_* (codestream to the memory writer)
west                           APB and irq, test_mode, scan_en, scan_in, scan_out, TAP, clk, rst_n, pclk, presetn
============================== ==========================================================

The block uses M1 to M7 for signals and carries the chip grid on M8 and M9 over the whole L, so the chip routes no signal over it.

Both streams are registered at the pins. The chip has 500 ps of the clk period for the path between the front end and the pixel pins, and 625 ps for the path between the stream pins and the memory writer. APB ports have 5 ns of the pclk period, and the TAP ports 16 ns of the tck period.

Clocks
------

=========== ================ ================ ================ ==============================================
mode        clk              pclk             tck              relation
=========== ================ ================ ================ ==============================================
func        800 MHz          100 MHz          25 MHz           all three asynchronous
bist        800 MHz          100 MHz          25 MHz           all three asynchronous
shift       100 MHz          100 MHz          25 MHz           clk and pclk from one test clock, in phase
capture     100 MHz          100 MHz          25 MHz           as shift, with the capture rule below
=========== ================ ================ ================ ==============================================

In capture the test controller must pulse only one of clk and pclk in each capture cycle, or keep the skew between the two pins under 100 ps. The capture constraints allow exactly 100 ps of hold uncertainty between the two clocks, and a larger skew can break hold on the paths between the two domains. In shift and capture ``test_mode`` holds the TAP in Test-Logic-Reset, so tck has no effect there.

Resets
------

Each reset is active low, can be asserted at any time and for any length, and leaves the other domains working.

.. list-table::
   :header-rows: 1
   :widths: 12 64 24

   * - reset
     - effect of this reset alone
     - needs while asserted
   * - ``rst_n``
     - Drops the group in flight and holds s_axis_tready and m_axis_tvalid low. The tables are kept. APB accesses complete with pslverr. After the release the ingest discards samples up to the next frame start, and the packer sends one marker beat (tkeep zero, tlast and tuser high).
     - clk and pclk running
   * - ``presetn``
     - Holds pready low. Coding goes on.
     - pclk running
   * - ``trst_n``
     - Puts the TAP in Test-Logic-Reset, stops a BIST run and returns every macro to its functional path.
     - nothing, tck may be stopped

The release of ``rst_n`` is extended until the APB side has seen the reset, so pclk must run for the clk domain to leave reset. With pclk running this adds at most four pclk periods.

The memory writer must treat a packet whose last beat has tuser high as not decodable. The marker beat after a clk reset closes a packet that the reset cut.

Power
-----

The block joins the chip grid on M8 and M9, which it carries over its whole L. Power comes from package bumps at 50 um pitch, VDD and VSS in a checkerboard, and the block runs an M9 strap through every bump site of that grid. The chip's bump grid must therefore line up with the block's straps. Each bump feeds the block wherever M9 straps cross under its 16 um pad. Seven bumps along the notch's edges have pads partly over the L, and the block counts on them at the crossings under that part, so the chip must place them and join them to the block's straps. The power grid step writes these feed points for the block's IR analysis into ``signoff/pukaki_ans.sources.toml``.

The block's static IR drop is held to 2.4% of the supply at its peak workload, measured from those feed points, with 4 mW for each 2048x39 macro and 1.5 mW for each other macro. This is the block's share of the 3% at 1.25 times peak power. The drop in the package, the bumps and the chip grid above the feed points adds to it and is the chip's share.

Scan and mission mode
---------------------

In mission mode ``test_mode``, ``scan_en`` and ``scan_in`` must be held low, and ``scan_out`` is low.

The block has 16 scan chains from ``scan_in[k]`` to ``scan_out[k]``, one for each channel of the SoC test controller. They are ordered by placement, with lengths within two flops of each other, and shift at 100 MHz. A lockup latch sits wherever a chain passes from clk to pclk or back. The TAP flops are on no chain. The chain description (length and order of every chain) is written by the flow with the final netlist.

TAP and BIST
------------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register. Its instructions are IDCODE (the reset instruction), MBIST_START, MBIST_STATUS and BYPASS, with the codes and data registers of *Pukaki-ANS interface*, section TAP. Each instance has its own TAP, which the chip connects to its test access.

A BIST run goes as follows:

1. Firmware clears CTRL.enable and waits for STATUS.idle.
2. The tester loads MBIST_START. Its Update-IR starts March C- on all 14 macros at once.
3. After at most 30,000 clk cycles the tester loads MBIST_STATUS and reads done and the 14 pass bits. The pass bits are loaded one clk cycle before done rises, so the capture that first shows done holds them.
4. The tester takes the TAP through Test-Logic-Reset, which returns every macro to its functional path.
5. Firmware loads the alias tables again, because BIST leaves every macro filled with zeros.

Firmware duties
---------------

- Load the tables only while CTRL.enable is clear and STATUS.idle is set. A table write at any other time is refused with pslverr.
- Compute the alias words and piece tables from each cluster's histogram with ``model/tables.py``, and write ALIAS_LO before ALIAS_HI for each word.
- Convert the codestream's tree into the block's layout and reject a tree deeper than the block holds (five levels, 31 nodes).
- Write the codestream headers: the image and frame headers, the tree and histograms, and the table of contents, whose group entries are the byte lengths of the packets. The packets of both instances are placed in group order.
- Reload the alias tables after every BIST run. Without them every group comes out as an uncodable error packet.
- Code only frames that span at least two groups (wider or taller than 128 samples), because a frame of one group keeps its data in the global section, which the block does not write.
- Set GROUP_FIRST, GROUP_STEP and STREAM_FIRST for each instance. GROUP_STEP must not exceed the number of groups in a row. STREAM_FIRST is the decoder's stream index of group GROUP_FIRST. For a UHD frame shared by two instances these are 0, 2, 54 for one instance and 1, 2, 55 for the other.
- Set CTRL.enable again after a clk reset, and decide what to do with a frame that contains an error packet.

The front end sends each instance only its own groups, each in raster order, with s_axis_tuser on the first sample of the frame and s_axis_tlast on the last sample of each group.

Hand-off views
--------------

The Makefile builds every view from the final database. None is built yet.

===================== ============================================================== ==============
view                  content                                                        state
===================== ============================================================== ==============
GDS                   the full layout                                                not built yet
LEF                   abstract of the L, pins, M8 and M9 grid, obstructions          not built yet
Liberty               timing model at SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C  not built yet
netlist               final Verilog netlist with scan inserted                       not built yet
chain description     the 16 chains, in order                                        not built yet
SPEF                  extracted parasitics for each corner                           not built yet
SDC                   one file for each of func, shift, capture and bist             not built yet
reports               sign-off timing and IR reports of the final database           not built yet
===================== ============================================================== ==============

The kit's macro views are typical only. Timing at SS and FF carries a 10% derate on the macros, so the Liberty views and timing figures that involve the macros are estimates.

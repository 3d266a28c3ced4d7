Pukaki-ANS integration notes
============================

Pukaki-ANS is delivered as one flat hard block, ``pukaki_ans``, in ASAP7. The processor carries two instances, and each codes its own share of the groups of every frame. The block's function, ports and registers are specified in *Pukaki-ANS interface*, and its architecture and budgets in *Pukaki-ANS plan*. These notes give what the chip needs around the block.

The block passes the sign-off command and every one of the project's own checks on release-3, a clean ``make signoff`` (``runs/signoff.rst``), and release 1.0 is taken from that run. Every figure here that depends on the layout was measured on release-3's final database (``8_eco``), and is marked with that run. The scripts in `Regenerating the figures`_ print them again from a later database. `Hand-off views`_ lists the views that ``make views`` builds and how each was read back.

Outline and keep-outs
---------------------

The outline is an L, a square of side S = 355.86 um with its northeast quarter cut out. We call the cut-out quarter the notch. The raw front end is placed in the notch and abuts the notch's west edge, where the pixel pins are.

==================== ==========================================================================================
item                 value
==================== ==========================================================================================
die square           (0, 0) to (355.86, 355.86) um
notch                (177.93, 177.93) to (355.86, 355.86) um
outline vertices     (0, 0), (355.86, 0), (355.86, 177.93), (177.93, 177.93), (177.93, 355.86), (0, 355.86) um
core inset           2.16 um from every edge of the L
area of the L        94,977 um2
==================== ==========================================================================================

The chip owns the notch. The block's database keeps its cells and wiring out of it with a placement blockage and routing obstructions on M1 to M9, and its M8 and M9 straps stop 1 um short of it. The obstructions are left out of the DEF from which the GDS is streamed, so that they do not become metal. Note that the DEF and the GDS still give the full square as the die box, so a tool that reads only the bounding box must be given the L.

Over the L the block uses M1 to M7 for signals, and M1, M2 and M5 to M9 for its supply grid. The LEF abstract is written with every used layer obstructed over the L and the obstructions cut back at the notch (``flow/views.tcl``). So the chip routes no signal over the block, and joins it only at its signal pins and its M8 and M9 supply straps.

Every signal pin sits on an edge of the L, on M4 at the west edge and the notch's west edge and on M5 at the south edge. The pin placer packed the west pins and the south pins two tracks (0.096 um) apart, at the end of their allowed stretch nearest the inner corner, so the chip fans them out from about 12 um of the west edge and 7 um of the south edge. `Pin coordinates`_ gives each pin by edge.

Power grid and bumps
--------------------

The block joins the chip grid on M8 and M9, which it carries over the whole L.

===== ============ ============ ============ ==========================================================
layer direction    width (um)   pitch (um)   placement
===== ============ ============ ============ ==========================================================
M1    horizontal   0.018        row          rails along the cell rows
M2    horizontal   0.018        row          rails over the M1 rails
M5    vertical     0.12         5.4          VDD and VSS pair, first at 0.3 um from the core
M6    horizontal   0.288        5.4          VDD and VSS pair, first at 0.513 um from the core
M7    vertical     0.544        10.8         VDD and VSS pair, 5.4 um apart
M8    horizontal   1.6          10 a net     VDD at y = 17.5 + 10k um, VSS 5 um above
M9    vertical     1.6          10 a net     VDD at x = 17.5 + 10k um, VSS 5 um to the east, supply pins
===== ============ ============ ============ ==========================================================

The macros' M4 supply bars meet the M5 straps. In the DEF the M9 straps are the block's VDD and VSS pins, and their positions are listed in `Pin coordinates`_.

Power comes from package bumps at 50 um pitch, centred at (25 + 50i, 25 + 50j) um, with 16 um pads. A bump carries VDD where i + j is even and VSS where it is odd, so they form a checkerboard. The block's straps are placed so that every pad covers two M8 and two M9 straps of its own net, and the block is fed at the four points where they cross under the pad. The chip's bump grid must therefore match this pattern over the L exactly.

40 bump sites touch the L, and 33 of them lie wholly over it. The other seven straddle the notch's edges. The block counts on them at the two or three crossings under the part of the pad over the L, so the chip must place them and join them to the block's straps.

====== ====== ===== ==========================
x (um) y (um) net   feed points over the L
====== ====== ===== ==========================
175    175    VDD   3
175    225    VSS   2
175    275    VDD   2
175    325    VSS   2
225    175    VSS   2
275    175    VDD   2
325    175    VSS   2
====== ====== ===== ==========================

``flow/pdn.tcl`` writes the 75 VDD and 72 VSS feed points into ``signoff/pukaki_ans.sources.toml``, which the IR analysis uses as its sources. The block's static IR drop is held to 2.4% of the supply at its peak workload, with 4 mW for each 2048x39 macro and 1.5 mW for each other macro. This is the block's share of 3% at 1.25 times the peak power, and the drop in the package, the bumps and the chip grid above the feed points is the chip's share. On release-3's database the sign-off IR check found 2.24% for VDD and 1.29% for VSS, worst over the die, at 99.4 mW over the peak-power window, and 0.69% and 0.68% in the southeast arm (``runs/signoff.rst``).

Clocks
------

The three clocks enter on the west edge, and each has its own tree inside the block.

========= ========= ========= ========= ========= ==================================================
clock     func      shift     capture   bist      use
========= ========= ========= ========= ========= ==================================================
``clk``   800 MHz   100 MHz   100 MHz   800 MHz   datapath, tables, macros, BIST engine
``pclk``  100 MHz   100 MHz   100 MHz   100 MHz   APB, asynchronous to clk in func and bist
``tck``   25 MHz    25 MHz    25 MHz    25 MHz    TAP, asynchronous to both
========= ========= ========= ========= ========= ==================================================

In shift and capture, clk and pclk come in phase from one 100 MHz test clock, and the constraints time them as related.

The insertion delay is the arrival of the clock edge at a register's clock pin after the edge at the block's pin, taken midway between early and late arrival. We measured it with ``scripts/integration_figures.tcl`` on release-3 (database ``8_eco``, its extracted SPEF, func constraints), each corner in its own session.

======== ======================= ===================================== =====================================
clock    sinks                   SS 0.63 V 100 C, min / mean / max ps  FF 0.77 V 0 C, min / mean / max ps
======== ======================= ===================================== =====================================
clk      15,712 registers        326.0 / 409.5 / 475.6                 208.1 / 245.8 / 307.7
clk      15 macro clock pins     326.0 / 362.4 / 390.4                 208.1 / 228.8 / 247.4
pclk     97 registers            399.2 / 401.8 / 471.3                 239.8 / 241.4 / 249.5
tck      90 registers            189.2 / 198.0 / 201.9                 116.1 / 122.2 / 125.4
======== ======================= ===================================== =====================================

The mean over the registers is the reference of every port budget (see `Port budgets`_). The chip's clock tree should therefore treat each of the block's clock pins as a sink that is clocked that mean later than the pin, so that the chip's registers at the other end of a port path and the block's registers see the same edge. The Liberty views carry these delays in the block's timing arcs.

Modes
-----

The block has four modes, set by two pins and by the TAP.

=========== =========== ========= ======================================= ========================================================
mode        test_mode   scan_en   TAP                                     entered by
=========== =========== ========= ======================================= ========================================================
``func``    0           0         no MBIST_START since Test-Logic-Reset   releasing the resets, then firmware
``shift``   1           1         held in Test-Logic-Reset                the test controller, with clk and pclk from the test clock
``capture`` 1           0         held in Test-Logic-Reset                the test controller, after a load
``bist``    0           0         MBIST_START loaded                      the tester, through the TAP
=========== =========== ========= ======================================= ========================================================

In mission mode ``test_mode``, ``scan_en`` and every ``scan_in`` must be held low, and ``scan_out`` is then low. ``test_mode`` high resets the TAP and forces every macro onto its functional path at once, whatever the TAP held. A BIST run ends when the TAP passes through Test-Logic-Reset or ``trst_n`` is asserted, and the block is then back in func.

Resets
------

Each reset is active low and can be asserted at any time and for any length. ``rst_n`` and ``presetn`` reset their domains as soon as they fall and are released through two-flop synchronizers, so the chip may assert and release them at any time. ``s_axis_tready`` and ``m_axis_tvalid`` are low from the first rising clk edge after ``rst_n`` falls, and ``pready`` from the first rising pclk edge after ``presetn`` falls. The pclk domain leaves reset two pclk edges after ``presetn`` rises, and the clk domain as the interface's Clocks and resets describes. ``trst_n`` acts on the TAP flops directly, so its release must meet their recovery time to the next rising edge of tck. The chip should hold tms high while it releases ``trst_n``, which keeps the TAP in Test-Logic-Reset whatever edge comes first.

.. list-table::
   :header-rows: 1
   :widths: 12 64 24

   * - reset
     - what a reset of this domain alone does
     - needs while asserted
   * - ``rst_n``
     - Drops the group in flight and holds ``s_axis_tready`` and ``m_axis_tvalid`` low. The tables are kept. APB accesses complete at once with ``pslverr``. After the release the ingest discards samples up to the next frame start, and the packer sends one marker beat (``m_axis_tkeep`` zero, ``m_axis_tlast`` and ``m_axis_tuser`` high) before any other. The clk domain leaves reset only once the APB side has seen the reset, which takes at most four pclk periods. A BIST run in progress stops and starts again from its beginning after the release, because the TAP still holds MBIST_START.
     - clk and pclk running
   * - ``presetn``
     - Holds ``pready`` low, so the chip must not start an APB access. Coding goes on, and ``irq`` keeps following EVENT and IRQ_ENABLE.
     - pclk running
   * - ``trst_n``
     - Puts the TAP in Test-Logic-Reset with IDCODE as its instruction, and drops the BIST select. The BIST engine stops and the macros return to their functional path within three clk cycles.
     - nothing for the TAP (tck may be stopped), clk running for the macros to return

Scan test
---------

The block has 16 scan chains, one for each channel of the SoC test controller, from ``scan_in[k]`` to ``scan_out[k]``. The TAP's flops are on no chain. Chain 12 crosses into the pclk domain and back, with a lockup latch at each crossing. In release-3's chain description (``pukaki_ans.chains.txt``) chains 4 and 11 have 988 flops, chain 1 has 986 and the other 13 have 987, so a load takes 988 shift cycles, 9.88 us at 100 MHz. Every hop of a chain inverts, so the chain description gives for each cell its inversions from ``scan_in`` modulo 2. The description that ships with the final netlist is the one the test program must be generated from.

A scan test goes as follows:

1. Raise ``test_mode`` and keep it high for the whole test. The TAP is held in Test-Logic-Reset, the macros stay on their functional path, and tck has no effect. ``rst_n`` and ``presetn`` then drive the clk and pclk resets directly, around their synchronizers, so they must be held high through every shift and capture.
2. Raise ``scan_en`` and shift 988 cycles of clk and pclk, in phase from the 100 MHz test clock.
3. Lower ``scan_en`` and give the capture pulses, following the rule below.
4. Raise ``scan_en`` and shift the response out while the next pattern shifts in.
5. After the last pattern, lower ``scan_en`` and ``test_mode`` and reset every domain before mission mode.

In each capture cycle the test controller must either pulse only one of clk and pclk, or keep the skew between the two pins under 100 ps. The capture constraints allow exactly that 100 ps of hold uncertainty between the two clocks, on top of the 8 ps of every clock, and a larger skew can break hold on the paths between the two domains. Release-3 meets hold in capture with 10.0 ps to spare at FF, so either way serves on that database.

TAP and BIST
------------

Each instance has its own IEEE 1149.1 TAP, which the chip connects to its test access. The instruction register is 4 bits long and captures 0101. Instructions and data are shifted in and out least significant bit first.

======= ============== ======= ====================================================================
code    instruction    length  data register
======= ============== ======= ====================================================================
0001    IDCODE         32      0x1A5C_7001, selected in Test-Logic-Reset
1000    MBIST_START    1       bypass, and Update-IR starts March C- on all 14 macros
1001    MBIST_STATUS   16      status below, captured in Capture-DR
1111    BYPASS         1       bypass
others  BYPASS         1       bypass
======= ============== ======= ====================================================================

========= ========= ==================================================================
bit       name      meaning
========= ========= ==================================================================
[0]       done      the run has ended
[14:1]    pass      one bit for each macro, GB0 to GB7, WS0 to WS2, AT0, AT1 and LB
[15]      running   March C- or its flush is in progress
========= ========= ==================================================================

The status reaches tck through a two-flop synchronizer. The pass bits settle one clk cycle before done rises and running falls one clk cycle after it, so the first capture that shows done holds the final pass bits, and one that shows running clear also shows done. ``tdo`` changes on the falling edge of tck. It is driven low outside Shift-IR and Shift-DR and has no enable, so the chip must select it when several TAPs share its test access.

A BIST run goes as follows, with clk at 800 MHz:

1. Firmware clears CTRL.enable and waits for STATUS.idle.
2. The tester loads MBIST_START. Its Update-IR starts March C- on all 14 macros at once, and the macros leave their functional path.
3. The tester loads MBIST_STATUS and reads it until done is set, or reads it once after 30,000 clk cycles (37.5 us). A good run reads 0x7FFF, with done and all 14 pass bits set and running clear.
4. The tester takes the TAP through Test-Logic-Reset (five tck cycles with tms high), which returns every macro to its functional path.
5. Firmware loads the alias tables again, because BIST leaves every macro filled with zeros.

On release-3's final netlist the block's own gate-level check read done in the 33rd status capture, 20,912 clk cycles after Update-IR, with all 14 macros passing (``make gate-bist``, ``runs/signoff.rst``).

Port budgets
------------

Both streams are registered at the pins, and every output is driven by a BUFx2 of its own at its pin (a scan output by one behind its ``test_mode`` gate), so the wire to each output pin is short and the Liberty arcs include the block's long wires. Each budget below is the time that ``constraints/pukaki_ans.sdc`` leaves outside the block, counted from the clock edge at the block's registers, which comes the mean insertion delay of `Clocks`_ after the edge at the pin. Each minimum delay is 0. The slack columns give what the block has left inside on release-3 in func, at SS for setup and at FF for hold (``runs/signoff/release3_ports.txt``).

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 10 10 13 13

   * - group
     - ports
     - clock
     - func, bist
     - shift, capture
     - setup slack SS
     - hold slack FF
   * - pixels in
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``
     - clk
     - 500 ps
     - 5 ns
     - 180.4 ps
     - 46.7 ps
   * - pixel ready
     - ``s_axis_tready``
     - clk
     - 500 ps
     - 5 ns
     - 509.8 ps
     - 87.0 ps
   * - stream ready
     - ``m_axis_tready``
     - clk
     - 625 ps
     - 5 ns
     - 8.8 ps
     - 48.6 ps
   * - stream out
     - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tuser``, ``m_axis_tvalid``
     - clk
     - 625 ps
     - 5 ns
     - 371.1 ps
     - 43.7 ps
   * - scan in
     - ``test_mode``, ``scan_en``, ``scan_in``
     - clk
     - 625 ps
     - 5 ns
     - 199.0 ps
     - 28.7 ps
   * - scan out
     - ``scan_out``
     - clk
     - 625 ps
     - 5 ns
     - held low
     - held low
   * - APB in
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - pclk
     - 5 ns
     - 5 ns
     - 4,227.4 ps
     - 25.9 ps
   * - APB out
     - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - pclk
     - 5 ns
     - 5 ns
     - 4,540.6 ps
     - 47.7 ps
   * - TAP in
     - ``tms``, ``tdi``
     - tck
     - 16 ns
     - 16 ns
     - 22,504.3 ps
     - 28.0 ps
   * - TAP out
     - ``tdo``
     - tck
     - 16 ns
     - 16 ns
     - 2,564.7 ps
     - 20,092.1 ps

In capture every clk and pclk group keeps more than 4.1 ns of setup slack and the same hold slack as in func, and ``scan_out`` has 4,292.2 ps of setup slack at SS and 87.7 ps of hold slack at FF (release-3).

For the chip top this means:

- The chip's path into an input must arrive within the budget after the edge reaches the block's registers. Every picosecond by which the chip's launching register is clocked later than that comes off the chip's share.
- The chip's path from an output must reach its capturing register's setup within the budget, counted the same way.
- No input may change before the edge reaches the block's registers. The hold slack column is all the block has against a chip register that is clocked earlier, and it is below 30 ps on the APB, scan and TAP inputs.
- ``m_axis_tready`` is the tightest port. It feeds the enables of the stream's output registers, and that path has only 8.8 ps of slack at SS, so the 625 ps outside can't be stretched.
- ``tdo`` is launched on the falling edge of tck, half a period before the rising edge that samples it, and its 16 ns are counted within that half period.

The resets carry a bound from the pin and no hold or removal check, because each is asserted asynchronously.

=========== ======= ======================== ==========================
reset       clock   input delay, maximum     bound from the pin
=========== ======= ======================== ==========================
``rst_n``   clk     625 ps (5 ns in test)    1,250 ps (10 ns in test)
``presetn`` pclk    5 ns                     10 ns
``trst_n``  tck     20 ns                    40 ns
=========== ======= ======================== ==========================

The worst of them in func is ``rst_n`` into its synchronizer, with 138.1 ps of slack at SS and 337.1 ps at FF (release-3). A Liberty arc can't carry a bound that ignores the clock's latency, so the Liberty views time each reset as a clocked input, and the chip takes these bounds from the SDC views.

Firmware duties
---------------

- Load the tables only while CTRL.enable is clear and STATUS.idle is set. A table write at any other time is refused with ``pslverr``.
- Compute the alias words and piece tables from each cluster's histogram with ``model/tables.py``, and write ALIAS_LO before ALIAS_HI for each word.
- Convert the codestream's tree into the block's layout and reject a tree deeper than the block holds (five levels, 31 nodes).
- Write the codestream headers, that is the image and frame headers, the tree and histograms, and the table of contents, whose group entries are the byte lengths of the packets. The packets of both instances are placed in group order.
- Reload the alias tables after every BIST run. Without them every group comes out as an uncodable error packet.
- Code only frames that span at least two groups (wider or taller than 128 samples), because a frame of one group keeps its data in the global section, which the block does not write.
- Set GROUP_FIRST, GROUP_STEP and STREAM_FIRST for each instance. GROUP_STEP must not exceed the number of groups in a row, and STREAM_FIRST is the decoder's stream index of group GROUP_FIRST. For a UHD frame shared by two instances these are 0, 2, 54 for one instance and 1, 2, 55 for the other.
- Set CTRL.enable again after a clk reset, and treat a packet whose last beat has ``m_axis_tuser`` high as not decodable.

The front end sends each instance only its own groups, each in raster order, with ``s_axis_tuser`` on the first sample of the frame and ``s_axis_tlast`` on the last sample of each group.

Hand-off views
--------------

``make views`` builds every view from the final database (``8_eco``), each Liberty corner and each SDC mode in an OpenROAD session of its own, and ``make check-views`` reads each one back. On release-3 the views took 5.9 minutes.

=================== =========================================================== ===============================
view                content                                                     read back on release-3
=================== =========================================================== ===============================
GDS                 the full layout, ``pukaki_ans.gds``                          pass: one top cell, die box, 221 pin labels
LEF                 abstract of the L, pins, M8 and M9 supply pins, keep-outs   pass: size, L obstructions, 223 pins
Liberty             ``pukaki_ans_CORNER.lib`` at SS 0.63 V 100 C, TT 0.7 V       pass: 221 pins, 397 port slacks
                    25 C and FF 0.77 V 0 C, with ``pukaki_ans_CORNER_min.lib``   within 0.6 ps
netlist             final Verilog netlist with scan inserted                    simulated by ``make gate``
chain description   the 16 chains, in order, with each cell's inversion         pass: 15,793 flops, 2 lockup latches
SPEF                extracted parasitics, one set of rules for every corner     read by the sign-off run
SDC                 one file for each of func, shift, capture and bist          pass: every object matched
=================== =========================================================== ===============================

The chip must read each corner's ``_min`` library with ``read_liberty -min`` beside the main one. OpenROAD's model writer takes every clock-to-output arc from late arrivals, while the block's early arrivals are up to 24.4 ps shorter at SS, because early analysis loads each net with the low end of the kit's pin capacitance ranges. The ``_min`` library carries the early arcs, so that hold at the chip is not judged optimistically. With it, every one of the 397 port slacks through the model agrees with the block's within 0.6 ps at every corner on release-3 (largest at ``prdata[28]``), against the 5 ps that the read-back allows. On release-2 the arcs of ``s_axis_tready`` were 5.6 to 6.5 ps short, because the model scales only the last driver's delay with the load, and that port's last buffer drove a long wire to the pin. The buffer that now drives every functional output at its pin (``flow/cts.tcl``) puts each long wire between two cells of the block, where the arcs include it, and on release-3 that port is within 0.2 ps (``runs/views.rst``).

The kit's macro views are typical only. Timing at SS and FF carries a 10% derate on the macros, so the Liberty views and every timing figure that involves the macros are estimates.

Regenerating the figures
------------------------

The pins are placed by the floorplan stage and do not move in later stages, so `Pin coordinates`_ holds for every later run until the floorplan changes. The tables there were printed by ``scripts/pin_table.py`` from the DEF of run release-3 (the same as release-2's and route-7's but for the run's name)::

    python3 scripts/pin_table.py build/flow/8_eco.def --run release-3

The script stops with an error when the DEF has no PINS section, when a pin has no placement, or when a pin lies on no edge of the L.

The insertion delays and the slacks of `Port budgets`_ were printed by ``scripts/integration_figures.tcl``, one session a corner, in func and in capture, and are kept in ``runs/signoff/release3_ports.txt``::

    CORNER=SS CHECKPOINT=8_eco THREADS=2 openroad -no_init -no_splash -threads 2 -exit scripts/integration_figures.tcl
    CORNER=FF CHECKPOINT=8_eco THREADS=2 openroad -no_init -no_splash -threads 2 -exit scripts/integration_figures.tcl
    MODE=capture CORNER=SS CHECKPOINT=8_eco THREADS=2 openroad -no_init -no_splash -threads 2 -exit scripts/integration_figures.tcl
    MODE=capture CORNER=FF CHECKPOINT=8_eco THREADS=2 openroad -no_init -no_splash -threads 2 -exit scripts/integration_figures.tcl

It reads ``build/flow/CHECKPOINT.odb`` and its SPEF with the project's ``read_constraints``. It stops with an error when either file is missing or a register has no clock arrival. In shift it stops for that reason at 11,062 of route-7's register clock pins, which we have not traced, so shift is not measured.

The chain lengths come from the chain description of ``make views`` and the BIST cycle count from ``make gate-bist`` on the final netlist, both of release-3. The IR drops come from release-3's sign-off run, from its ir check, and the southeast arm's from ``make check-layout``.

Pin coordinates
---------------

.. Generated by scripts/pin_table.py from the DEF of run release-3. Do not edit by hand.

========== ==== ===== ====================== ==========
edge       pins layer span (um)              pitch (um)
========== ==== ===== ====================== ==========
west       129  M4    y = 135.900 to 148.188 0.096
south      76   M5    x = 140.988 to 148.188 0.096
notch west 16   M4    y = 179.930 to 195.050 1.008
========== ==== ===== ====================== ==========

West edge (x = 0), 129 pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ====== ===== ====== ======= =============
pin              dir    layer x (um) y (um)  size (um)
================ ====== ===== ====== ======= =============
``scan_in[9]``   input  M4    0.042  135.900 0.084 x 0.024
``scan_in[8]``   input  M4    0.042  135.996 0.084 x 0.024
``scan_in[7]``   input  M4    0.042  136.092 0.084 x 0.024
``scan_in[6]``   input  M4    0.042  136.188 0.084 x 0.024
``scan_in[5]``   input  M4    0.042  136.284 0.084 x 0.024
``scan_in[4]``   input  M4    0.042  136.380 0.084 x 0.024
``scan_in[3]``   input  M4    0.042  136.476 0.084 x 0.024
``scan_in[2]``   input  M4    0.042  136.572 0.084 x 0.024
``scan_in[1]``   input  M4    0.042  136.668 0.084 x 0.024
``scan_in[15]``  input  M4    0.042  136.764 0.084 x 0.024
``scan_in[14]``  input  M4    0.042  136.860 0.084 x 0.024
``scan_in[13]``  input  M4    0.042  136.956 0.084 x 0.024
``scan_in[12]``  input  M4    0.042  137.052 0.084 x 0.024
``scan_in[11]``  input  M4    0.042  137.148 0.084 x 0.024
``scan_in[10]``  input  M4    0.042  137.244 0.084 x 0.024
``scan_in[0]``   input  M4    0.042  137.340 0.084 x 0.024
``clk``          input  M4    0.042  137.436 0.084 x 0.024
``scan_out[0]``  output M4    0.042  137.532 0.084 x 0.024
``scan_out[13]`` output M4    0.042  137.628 0.084 x 0.024
``prdata[1]``    output M4    0.042  137.724 0.084 x 0.024
``tck``          input  M4    0.042  137.820 0.084 x 0.024
``prdata[5]``    output M4    0.042  137.916 0.084 x 0.024
``prdata[24]``   output M4    0.042  138.012 0.084 x 0.024
``paddr[6]``     input  M4    0.042  138.108 0.084 x 0.024
``paddr[14]``    input  M4    0.042  138.204 0.084 x 0.024
``pwdata[5]``    input  M4    0.042  138.300 0.084 x 0.024
``pwdata[22]``   input  M4    0.042  138.396 0.084 x 0.024
``prdata[25]``   output M4    0.042  138.492 0.084 x 0.024
``prdata[20]``   output M4    0.042  138.588 0.084 x 0.024
``prdata[16]``   output M4    0.042  138.684 0.084 x 0.024
``prdata[12]``   output M4    0.042  138.780 0.084 x 0.024
``pclk``         input  M4    0.042  138.876 0.084 x 0.024
``paddr[11]``    input  M4    0.042  138.972 0.084 x 0.024
``paddr[2]``     input  M4    0.042  139.068 0.084 x 0.024
``paddr[13]``    input  M4    0.042  139.164 0.084 x 0.024
``paddr[0]``     input  M4    0.042  139.260 0.084 x 0.024
``scan_out[6]``  output M4    0.042  139.356 0.084 x 0.024
``scan_out[2]``  output M4    0.042  139.452 0.084 x 0.024
``pwdata[2]``    input  M4    0.042  139.548 0.084 x 0.024
``trst_n``       input  M4    0.042  139.644 0.084 x 0.024
``tdi``          input  M4    0.042  139.740 0.084 x 0.024
``pwrite``       input  M4    0.042  139.836 0.084 x 0.024
``pwdata[6]``    input  M4    0.042  139.932 0.084 x 0.024
``pwdata[31]``   input  M4    0.042  140.028 0.084 x 0.024
``pwdata[28]``   input  M4    0.042  140.124 0.084 x 0.024
``pwdata[24]``   input  M4    0.042  140.220 0.084 x 0.024
``pwdata[20]``   input  M4    0.042  140.316 0.084 x 0.024
``pwdata[17]``   input  M4    0.042  140.412 0.084 x 0.024
``pwdata[13]``   input  M4    0.042  140.508 0.084 x 0.024
``pwdata[0]``    input  M4    0.042  140.604 0.084 x 0.024
``presetn``      input  M4    0.042  140.700 0.084 x 0.024
``prdata[8]``    output M4    0.042  140.796 0.084 x 0.024
``paddr[15]``    input  M4    0.042  140.892 0.084 x 0.024
``prdata[31]``   output M4    0.042  140.988 0.084 x 0.024
``prdata[29]``   output M4    0.042  141.084 0.084 x 0.024
``prdata[26]``   output M4    0.042  141.180 0.084 x 0.024
``prdata[23]``   output M4    0.042  141.276 0.084 x 0.024
``scan_out[4]``  output M4    0.042  141.372 0.084 x 0.024
``prdata[18]``   output M4    0.042  141.468 0.084 x 0.024
``prdata[15]``   output M4    0.042  141.564 0.084 x 0.024
``tms``          input  M4    0.042  141.660 0.084 x 0.024
``prdata[0]``    output M4    0.042  141.756 0.084 x 0.024
``paddr[9]``     input  M4    0.042  141.852 0.084 x 0.024
``pwdata[7]``    input  M4    0.042  141.948 0.084 x 0.024
``paddr[3]``     input  M4    0.042  142.044 0.084 x 0.024
``scan_out[11]`` output M4    0.042  142.140 0.084 x 0.024
``paddr[12]``    input  M4    0.042  142.236 0.084 x 0.024
``pwdata[23]``   input  M4    0.042  142.332 0.084 x 0.024
``scan_out[8]``  output M4    0.042  142.428 0.084 x 0.024
``scan_out[5]``  output M4    0.042  142.524 0.084 x 0.024
``pwdata[14]``   input  M4    0.042  142.620 0.084 x 0.024
``scan_out[14]`` output M4    0.042  142.716 0.084 x 0.024
``pwdata[9]``    input  M4    0.042  142.812 0.084 x 0.024
``prdata[9]``    output M4    0.042  142.908 0.084 x 0.024
``test_mode``    input  M4    0.042  143.004 0.084 x 0.024
``prdata[3]``    output M4    0.042  143.100 0.084 x 0.024
``scan_en``      input  M4    0.042  143.196 0.084 x 0.024
``prdata[27]``   output M4    0.042  143.292 0.084 x 0.024
``pwdata[8]``    input  M4    0.042  143.388 0.084 x 0.024
``prdata[21]``   output M4    0.042  143.484 0.084 x 0.024
``pwdata[4]``    input  M4    0.042  143.580 0.084 x 0.024
``pwdata[19]``   input  M4    0.042  143.676 0.084 x 0.024
``paddr[10]``    input  M4    0.042  143.772 0.084 x 0.024
``prdata[10]``   output M4    0.042  143.868 0.084 x 0.024
``pwdata[26]``   input  M4    0.042  143.964 0.084 x 0.024
``paddr[7]``     input  M4    0.042  144.060 0.084 x 0.024
``rst_n``        input  M4    0.042  144.156 0.084 x 0.024
``paddr[1]``     input  M4    0.042  144.252 0.084 x 0.024
``pslverr``      output M4    0.042  144.348 0.084 x 0.024
``scan_out[12]`` output M4    0.042  144.444 0.084 x 0.024
``pwdata[15]``   input  M4    0.042  144.540 0.084 x 0.024
``prdata[13]``   output M4    0.042  144.636 0.084 x 0.024
``pwdata[11]``   input  M4    0.042  144.732 0.084 x 0.024
``scan_out[15]`` output M4    0.042  144.828 0.084 x 0.024
``psel``         input  M4    0.042  144.924 0.084 x 0.024
``pready``       output M4    0.042  145.020 0.084 x 0.024
``tdo``          output M4    0.042  145.116 0.084 x 0.024
``prdata[6]``    output M4    0.042  145.212 0.084 x 0.024
``prdata[4]``    output M4    0.042  145.308 0.084 x 0.024
``pwdata[21]``   input  M4    0.042  145.404 0.084 x 0.024
``prdata[2]``    output M4    0.042  145.500 0.084 x 0.024
``prdata[28]``   output M4    0.042  145.596 0.084 x 0.024
``pwdata[25]``   input  M4    0.042  145.692 0.084 x 0.024
``paddr[5]``     input  M4    0.042  145.788 0.084 x 0.024
``prdata[22]``   output M4    0.042  145.884 0.084 x 0.024
``pwdata[16]``   input  M4    0.042  145.980 0.084 x 0.024
``prdata[19]``   output M4    0.042  146.076 0.084 x 0.024
``prdata[17]``   output M4    0.042  146.172 0.084 x 0.024
``pwdata[18]``   input  M4    0.042  146.268 0.084 x 0.024
``scan_out[10]`` output M4    0.042  146.364 0.084 x 0.024
``prdata[11]``   output M4    0.042  146.460 0.084 x 0.024
``prdata[30]``   output M4    0.042  146.556 0.084 x 0.024
``scan_out[3]``  output M4    0.042  146.652 0.084 x 0.024
``paddr[8]``     input  M4    0.042  146.748 0.084 x 0.024
``penable``      input  M4    0.042  146.844 0.084 x 0.024
``paddr[4]``     input  M4    0.042  146.940 0.084 x 0.024
``pwdata[30]``   input  M4    0.042  147.036 0.084 x 0.024
``scan_out[9]``  output M4    0.042  147.132 0.084 x 0.024
``pwdata[27]``   input  M4    0.042  147.228 0.084 x 0.024
``scan_out[1]``  output M4    0.042  147.324 0.084 x 0.024
``prdata[7]``    output M4    0.042  147.420 0.084 x 0.024
``pwdata[3]``    input  M4    0.042  147.516 0.084 x 0.024
``scan_out[7]``  output M4    0.042  147.612 0.084 x 0.024
``pwdata[1]``    input  M4    0.042  147.708 0.084 x 0.024
``pwdata[10]``   input  M4    0.042  147.804 0.084 x 0.024
``pwdata[29]``   input  M4    0.042  147.900 0.084 x 0.024
``irq``          output M4    0.042  147.996 0.084 x 0.024
``pwdata[12]``   input  M4    0.042  148.092 0.084 x 0.024
``prdata[14]``   output M4    0.042  148.188 0.084 x 0.024
================ ====== ===== ====== ======= =============

South edge (y = 0), 76 pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ====== ===== ======= ====== =============
pin                  dir    layer x (um)  y (um) size (um)
==================== ====== ===== ======= ====== =============
``m_axis_tdata[25]`` output M5    140.988 0.042  0.024 x 0.084
``m_axis_tvalid``    output M5    141.084 0.042  0.024 x 0.084
``m_axis_tuser``     output M5    141.180 0.042  0.024 x 0.084
``m_axis_tready``    input  M5    141.276 0.042  0.024 x 0.084
``m_axis_tlast``     output M5    141.372 0.042  0.024 x 0.084
``m_axis_tkeep[7]``  output M5    141.468 0.042  0.024 x 0.084
``m_axis_tkeep[6]``  output M5    141.564 0.042  0.024 x 0.084
``m_axis_tkeep[5]``  output M5    141.660 0.042  0.024 x 0.084
``m_axis_tkeep[4]``  output M5    141.756 0.042  0.024 x 0.084
``m_axis_tkeep[3]``  output M5    141.852 0.042  0.024 x 0.084
``m_axis_tkeep[2]``  output M5    141.948 0.042  0.024 x 0.084
``m_axis_tkeep[1]``  output M5    142.044 0.042  0.024 x 0.084
``m_axis_tkeep[0]``  output M5    142.140 0.042  0.024 x 0.084
``m_axis_tdata[9]``  output M5    142.236 0.042  0.024 x 0.084
``m_axis_tdata[8]``  output M5    142.332 0.042  0.024 x 0.084
``m_axis_tdata[7]``  output M5    142.428 0.042  0.024 x 0.084
``m_axis_tdata[6]``  output M5    142.524 0.042  0.024 x 0.084
``m_axis_tdata[63]`` output M5    142.620 0.042  0.024 x 0.084
``m_axis_tdata[62]`` output M5    142.716 0.042  0.024 x 0.084
``m_axis_tdata[61]`` output M5    142.812 0.042  0.024 x 0.084
``m_axis_tdata[60]`` output M5    142.908 0.042  0.024 x 0.084
``m_axis_tdata[5]``  output M5    143.004 0.042  0.024 x 0.084
``m_axis_tdata[59]`` output M5    143.100 0.042  0.024 x 0.084
``m_axis_tdata[58]`` output M5    143.196 0.042  0.024 x 0.084
``m_axis_tdata[57]`` output M5    143.292 0.042  0.024 x 0.084
``m_axis_tdata[56]`` output M5    143.388 0.042  0.024 x 0.084
``m_axis_tdata[55]`` output M5    143.484 0.042  0.024 x 0.084
``m_axis_tdata[54]`` output M5    143.580 0.042  0.024 x 0.084
``m_axis_tdata[53]`` output M5    143.676 0.042  0.024 x 0.084
``m_axis_tdata[52]`` output M5    143.772 0.042  0.024 x 0.084
``m_axis_tdata[51]`` output M5    143.868 0.042  0.024 x 0.084
``m_axis_tdata[50]`` output M5    143.964 0.042  0.024 x 0.084
``m_axis_tdata[4]``  output M5    144.060 0.042  0.024 x 0.084
``m_axis_tdata[49]`` output M5    144.156 0.042  0.024 x 0.084
``m_axis_tdata[48]`` output M5    144.252 0.042  0.024 x 0.084
``m_axis_tdata[47]`` output M5    144.348 0.042  0.024 x 0.084
``m_axis_tdata[46]`` output M5    144.444 0.042  0.024 x 0.084
``m_axis_tdata[45]`` output M5    144.540 0.042  0.024 x 0.084
``m_axis_tdata[44]`` output M5    144.636 0.042  0.024 x 0.084
``m_axis_tdata[43]`` output M5    144.732 0.042  0.024 x 0.084
``m_axis_tdata[42]`` output M5    144.828 0.042  0.024 x 0.084
``m_axis_tdata[41]`` output M5    144.924 0.042  0.024 x 0.084
``m_axis_tdata[40]`` output M5    145.020 0.042  0.024 x 0.084
``m_axis_tdata[3]``  output M5    145.116 0.042  0.024 x 0.084
``m_axis_tdata[39]`` output M5    145.212 0.042  0.024 x 0.084
``m_axis_tdata[38]`` output M5    145.308 0.042  0.024 x 0.084
``m_axis_tdata[37]`` output M5    145.404 0.042  0.024 x 0.084
``m_axis_tdata[36]`` output M5    145.500 0.042  0.024 x 0.084
``m_axis_tdata[35]`` output M5    145.596 0.042  0.024 x 0.084
``m_axis_tdata[34]`` output M5    145.692 0.042  0.024 x 0.084
``m_axis_tdata[33]`` output M5    145.788 0.042  0.024 x 0.084
``m_axis_tdata[32]`` output M5    145.884 0.042  0.024 x 0.084
``m_axis_tdata[31]`` output M5    145.980 0.042  0.024 x 0.084
``m_axis_tdata[30]`` output M5    146.076 0.042  0.024 x 0.084
``m_axis_tdata[2]``  output M5    146.172 0.042  0.024 x 0.084
``m_axis_tdata[29]`` output M5    146.268 0.042  0.024 x 0.084
``m_axis_tdata[28]`` output M5    146.364 0.042  0.024 x 0.084
``m_axis_tdata[27]`` output M5    146.460 0.042  0.024 x 0.084
``m_axis_tdata[26]`` output M5    146.556 0.042  0.024 x 0.084
``m_axis_tdata[0]``  output M5    146.652 0.042  0.024 x 0.084
``m_axis_tdata[10]`` output M5    146.748 0.042  0.024 x 0.084
``m_axis_tdata[11]`` output M5    146.844 0.042  0.024 x 0.084
``m_axis_tdata[12]`` output M5    146.940 0.042  0.024 x 0.084
``m_axis_tdata[13]`` output M5    147.036 0.042  0.024 x 0.084
``m_axis_tdata[14]`` output M5    147.132 0.042  0.024 x 0.084
``m_axis_tdata[15]`` output M5    147.228 0.042  0.024 x 0.084
``m_axis_tdata[16]`` output M5    147.324 0.042  0.024 x 0.084
``m_axis_tdata[17]`` output M5    147.420 0.042  0.024 x 0.084
``m_axis_tdata[18]`` output M5    147.516 0.042  0.024 x 0.084
``m_axis_tdata[19]`` output M5    147.612 0.042  0.024 x 0.084
``m_axis_tdata[1]``  output M5    147.708 0.042  0.024 x 0.084
``m_axis_tdata[20]`` output M5    147.804 0.042  0.024 x 0.084
``m_axis_tdata[21]`` output M5    147.900 0.042  0.024 x 0.084
``m_axis_tdata[22]`` output M5    147.996 0.042  0.024 x 0.084
``m_axis_tdata[23]`` output M5    148.092 0.042  0.024 x 0.084
``m_axis_tdata[24]`` output M5    148.188 0.042  0.024 x 0.084
==================== ====== ===== ======= ====== =============

Notch west edge, facing east (x = S/2), 16 pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ====== ===== ======= ======= =============
pin                  dir    layer x (um)  y (um)  size (um)
==================== ====== ===== ======= ======= =============
``s_axis_tdata[0]``  input  M4    177.810 179.930 0.240 x 0.024
``s_axis_tdata[1]``  input  M4    177.810 180.938 0.240 x 0.024
``s_axis_tdata[2]``  input  M4    177.810 181.946 0.240 x 0.024
``s_axis_tdata[3]``  input  M4    177.810 182.954 0.240 x 0.024
``s_axis_tdata[4]``  input  M4    177.810 183.962 0.240 x 0.024
``s_axis_tdata[5]``  input  M4    177.810 184.970 0.240 x 0.024
``s_axis_tdata[6]``  input  M4    177.810 185.978 0.240 x 0.024
``s_axis_tdata[7]``  input  M4    177.810 186.986 0.240 x 0.024
``s_axis_tdata[8]``  input  M4    177.810 187.994 0.240 x 0.024
``s_axis_tdata[9]``  input  M4    177.810 189.002 0.240 x 0.024
``s_axis_tdata[10]`` input  M4    177.810 190.010 0.240 x 0.024
``s_axis_tdata[11]`` input  M4    177.810 191.018 0.240 x 0.024
``s_axis_tlast``     input  M4    177.810 192.026 0.240 x 0.024
``s_axis_tready``    output M4    177.810 193.034 0.240 x 0.024
``s_axis_tuser``     input  M4    177.810 194.042 0.240 x 0.024
``s_axis_tvalid``    input  M4    177.810 195.050 0.240 x 0.024
==================== ====== ===== ======= ======= =============

Supply pins
~~~~~~~~~~~

======= ===== ====== ========= ===================== ========= ==========
pin     layer straps direction centres (um)          step (um) width (um)
======= ===== ====== ========= ===================== ========= ==========
``VDD`` M9    34     vertical  x = 17.500 to 347.500 10        1.6
``VSS`` M9    34     vertical  x = 22.500 to 352.500 10        1.6
======= ===== ====== ========= ===================== ========= ==========

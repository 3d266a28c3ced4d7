Scan stitching and clock tree on the trial netlist
==================================================

``make cts`` from the placed database: ``flow/stitch.tcl`` stitches 16 chains by location, then ``flow/cts.tcl`` takes the macros' clock pins off, builds the tree with clock wires estimated on M5, hangs the macro clock pins on the register tree, sources each mode's SDC again with the tree built, and repairs setup and hold at the slow and fast corners. Timing below is with estimated parasitics, each mode in its own session (``build/flow/reports/5_cts_*.txt``).

Scan chains
-----------

The stitch log::

    stitch: 16 chains, 2 lockup latches
    stitch: scan_in[0]: hop of 67.3 um from u_gb2.test_data$_DFF_P_ to u_gb2.test_addr\[0\]$_DFF_P_
    stitch: scan_in[9]: hop of 59.9 um from u_gb6.compare_data$_DFF_P_ to u_gb4.compare_data$_DFF_P_

The chains hold 986 or 987 flops each, within the two-flop limit, and carry their inversion parity in ``build/flow/chains_stitch.txt``. Nine hops exceed 40 um, the longest 67.3 um. All of them join BIST collar flops of the macros in the two arms, which the placer left near their macros while the chain ordering runs through the southwest quarter. This misses the hop target (DR-11) and is open.

Clock tree and repair
---------------------

=========== ============ ============ ============ ============
mode        setup SS     setup FF     hold SS      hold FF
=========== ============ ============ ============ ============
func        +22.9 ps     +303.0 ps    +10.1 ps     +10.0 ps
bist        +22.9 ps     +303.0 ps    +10.1 ps     +10.0 ps
shift       +2,567 ps    +2,661 ps    +29.4 ps     +10.0 ps
capture     +2,567 ps    +2,661 ps    +10.1 ps     +10.0 ps
=========== ============ ============ ============ ============

No endpoint misses setup or hold in any mode at either corner before routing. Hold repair took two rounds::

    [INFO RSZ-0046] Found 9301 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 12795 hold buffers.
    [INFO RSZ-0046] Found 758 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1144 hold buffers.

About 13,900 hold buffers is far more than the plan expected. In an earlier tree build of the same netlist the worst hold endpoints before repair were all scan inputs (SI pins), which have no logic between one flop's output and the next flop's scan input. Where the buffers of this run went (scan inputs, lockup latches or functional paths) was not analysed, so the rule that shift hold is never fixed on a functional path is not yet shown. In that earlier build, before hold repair, the capture paths from clk to pclk met hold with the 100 ps skew allowance (``u_config_bridge.ack_rdata`` to ``u_apb_regs.prdata``, +7.0 ps at SS).

Routing
-------

``make route`` on this database. Global routing finished with no overflow on any layer (``build/flow/logs/route.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1469923        233508           15.89%             0 /  0 /  0
    M3             1919714        348508           18.15%             0 /  0 /  0
    M4             1483750        139012            9.37%             0 /  0 /  0
    Total          9815009        859847            8.76%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 624546 um

Repair after global routing fixed 23 slew and 3 capacitance violations with 72 buffers. Detailed routing was stopped by hand: iteration 0 left 21,393 violations after 93 minutes on 8 threads at 37 GB of memory, and iteration 1 was at 20% after 25 more minutes. There is no DRC count, no routed timing and no GDS yet. A second try with the filler cells left out ran that first pass a quarter faster with the same violations, so fill now goes in after detailed routing, with plain fillers only. That order is not yet tried on a routed database.

Second build: hold repair by path kind
--------------------------------------

We counted the first build's hold buffers by what they reach through further hold buffers. Of 13,939, 10,722 reach only scan inputs, 2,742 only functional pins, and 475 both, so shift hold was fixed on some functional paths. Hold repair now runs in two passes at the tree, routing and ECO stages (``flow/hold.tcl``). The first sets aside the hold checks of the scan inputs and lockup latches, so only functional endpoints get buffers. The second restores them, and because every functional load already has its margin, a buffer for a scan input drives that input alone. The stage log of the second build::

    [INFO RSZ-0046] Found 900 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2895 hold buffers.
    [INFO RSZ-0046] Found 8456 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10722 hold buffers.
    [INFO RSZ-0046] Found 95 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 134 hold buffers.
    [INFO RSZ-0046] Found 436 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 521 hold buffers.
    cts: hold buffers on scan paths 11150, on functional paths 3083, on both 39

================================ ============= =============
hold buffers                     first build   second build
================================ ============= =============
reaching scan inputs only        10,722        11,150
reaching functional pins only    2,742         3,083
reaching both                    475           39
total                            13,939        14,272
================================ ============= =============

Of the 39 that remain we looked at six. Each sits behind a later hold buffer and drives one scan input of a tree stage register (``u_ma_tree.stage_pair``, ``stage_index``, ``read_level``) and one input of a gate on a functional path. Why the repair grouped these loads was not found, and whether those functional paths needed the delay for their own hold was not analysed. The rule is therefore shown for all but these 39 paths, and the item stays open. Timing per mode after the second build is the same as the first to 0.1 ps (worst setup +22.9 ps at SS in func and bist, hold +10.0 ps at FF in every mode), because the worst paths carry no hold buffer.

The spread of macro clock arrivals is unchanged: 519.5 to 549.2 ps at SS against a register mean of 454.1 ps, so the macros are clocked 65 to 95 ps after the mean. The target of the macro feed search is the mean arrival at the inputs of the tree's last buffers, which leaves out the last buffer and leaf net of the registers. It is not changed in this pass.

Third build (cts-3)
-------------------

The netlist with the R3-1 change, placed at a target density of 0.45 with one free site kept each side of every cell (``runs/route.rst``, route-5). Stage log::

    [INFO RSZ-0032] Inserted 3312 hold buffers.
    [INFO RSZ-0032] Inserted 10297 hold buffers.
    [INFO RSZ-0032] Inserted 76 hold buffers.
    cts: registers of clk clocked at 466.7 ps on average
    cts: func and bist slow, setup WNS 32.4 ps, hold WNS 10.8 ps
    cts: func and bist fast, setup WNS 283.1 ps, hold WNS 10.0 ps
    cts: hold buffers on scan paths 10624, on functional paths 3445, on both 25

Setup at SS is 9.5 ps better than the second build's, and hold at FF is +10.0 ps in every mode. The spread-out logic took 362 more functional hold buffers and 526 fewer on scan paths, 14,094 in all. Buffers that reach both kinds of pin fell from 39 to 25. The macros are clocked at 521.6 to 567.8 ps, 55 to 101 ps after the register mean. Scan hops over 40 um fell from 9 to 2 (``build/flow/logs/stitch.log``): 67.3 um inside GB2's collar and 49.8 um from WS2's collar to WS0's.

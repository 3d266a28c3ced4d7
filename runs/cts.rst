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

Clock-wire estimate against route-7's extraction (calib-1)
----------------------------------------------------------

Hold misses of up to 14.8 ps on route-7's extraction came after a repair to +10.0 ps on the estimate, so we compared the two clock arrivals pin by pin. The routed database ``6_route`` was timed in one session a corner (func constraints, 15,879 register and macro clock pins of clk and pclk), once with route-7's SPEF and once with the placement estimate at several clock-wire settings. The differences below are extracted less estimated. The skew error is that of the 15,765 pairs of consecutive flops in route-7's chains, which are most of the hold endpoints that needed buffers.

========================== ============ ============ ============ ============
clock wires estimated as   mean SS (ps) mean FF (ps) skew SS (ps) skew FF (ps)
========================== ============ ============ ============ ============
platform default           -65.9        -56.7        n/a          n/a
M4                         -61.2        -31.7        n/a          n/a
M5 (cts-1 to cts-3)        -45.6        -23.5        4.8 / 28.5   3.0 / 18.2
M6                         -38.2        -14.2        4.2 / 24.7   2.3 / 16.3
M7                         -16.0        -4.1         3.4 / 24.7   2.2 / 14.8
global routes              -62.5        -33.9        4.9 / 30.5   3.3 / 22.2
========================== ============ ============ ============ ============

The skew columns give one sigma and the 99.9th percentile of the pairs' error. Every setting puts the clock late, because the tree's wires run on M4 to M7 under a double-spacing rule and extract with less capacitance than any single layer's estimate. M7's values come nearest, in the mean and in the spread, and the estimate from the global routes is no better than M5. So the tree and the stitch stage now estimate the clock wires with M7's values, and hold is repaired once, in the stitch stage, on that estimate at both corners. Its margin of 15 ps is the 99.9th percentile of the FF skew error with M7 (14.8 ps), so that about one hop in a thousand is left for the ECO. The 10 ps margin of cts-1 to cts-3 had no such figure behind it. ``scripts/clock_estimate.tcl`` writes the arrivals (CHECKPOINT=6_route, METHOD=spef, stock or a layer; CHECKPOINT=6_grt with METHOD=global for the global routes), one corner a session, and ``scripts/clock_estimate.py`` compares them over route-7's chains (``7_final.chains.txt``)::

    estimate                                   pins    mean  sigma  pairs  sigma  p99.9
    M5_FF.txt                                 15879   -23.5    7.3  15765    3.0   18.2
    M7_FF.txt                                 15879    -4.1    7.0  15765    2.2   14.8
    grt_FF.txt                                15879   -33.9    7.9  15765    3.3   22.2

Macro clock feed, first attempt (cts-4a)
-----------------------------------------

On route-7 two slew pins at SS failed sign-off, and one of them was ``macro_clock_9/A`` (0.367 ns against 0.32). Each macro's buffer stands at the macro's clock pin, so the wire from the tree net to the buffer's input can be long. We tried placing the buffer at the chosen net's pin nearest to the macro instead, so that it drives the long wire itself, and timing the two best nets of each macro in place. On the new netlist, with the clock wires estimated at M7, this fed the macros late::

    cts: u_gb7.u_macro/clk fed from clknet_6_5__leaf_clk_regs, 138.1 ps from the mean, 173.2 ps slew
    cts: u_ws2.u_macro/clk fed from clknet_5_24_0_clk_regs, 103.0 ps from the mean, 262.4 ps slew
    cts: registers of clk clocked at 411.1 ps on average

The macros came out 50 to 139 ps after the register mean, and 9 of the 15 clock pins saw 0.25 to 0.26 ns of slew. The Elmore ranking put nets with long wires first, and two timed candidates per macro were not enough to find a better one. Each trial took about 30 s, so the stage ran 20 minutes longer. The stage then stopped on a script error after the feed. We went back to the feed of cts-3 (buffer at the macro, net chosen by the Elmore estimate) for this build, and the slew and macro arrival items stay open.

Fourth build: chains by the built tree, one hold repair (cts-4)
---------------------------------------------------------------

The tree now comes before the chains. ``flow/cts.tcl`` builds it on the placed netlist (``4_cts``), and ``flow/stitch.tcl`` orders each chain by the leaf nets of that tree, so that consecutive flops share a leaf or a clock gate, and then repairs hold once at both corners (``5_stitch``). The netlist is new as well: the predictor's delay line is a plain register (for the rtl check), and AO221, AO222, OA222 and AO32 cells are no longer used (``runs/route.rst``). The hold cells HB1xp67 to HB4xp67 are let in for the hold repair, with a margin of 15 ps (calib-1 above). The tree builder's ``-balance_levels`` option was tried for the gated branches, and this version of the builder reports it as obsolete and ignores it. It balances latency by itself with delay buffers (52 on clk). Stage log::

    [INFO RSZ-0046] Found 817 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1110 hold buffers.
    [INFO RSZ-0046] Found 1499 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1528 hold buffers.
    stitch: func and bist slow, setup WNS 53.1 ps, hold WNS 22.9 ps
    stitch: func and bist fast, setup WNS 317.3 ps, hold WNS 10.5 ps
    stitch: hold buffers on scan paths 1522, on functional paths 1116, on both 0; by cell BUFx2_ASAP7_75t_R 15, HB4xp67_ASAP7_75t_R 2623

================================ ============================ ==================================
figure                           cts-3 (chains by place)      cts-4 (chains by tree)
================================ ============================ ==================================
hold buffers on scan paths       10,624                       1,522
hold buffers on functional paths 3,445                        1,116
hold buffers on both             25                           0
hold buffers in all              14,094 (BUFx2)               2,638 (2,623 HB4xp67)
setup WNS SS, placement estimate +32.4 ps                     +53.1 ps
hold WNS FF, placement estimate  +10.0 ps (10 ps margin)      +10.5 ps (15 ps margin)
register arrival SS              466.7 ps mean (M5 estimate)  371.2 to 479.5 ps, mean 420.3 (M7)
register arrival FF              n/a                          226.0 to 307.2 ps, mean 251.5 (M7)
gated and free means, SS         n/a                          424.7 and 409.7 ps
macro clock pins, SS             55 to 101 ps after the mean  -24 to +64 ps about the mean
scan hops over 40 um             2 (longest 67.3 um)          7 (longest 68.9 um)
================================ ============================ ==================================

Hold buffers fell to less than a fifth, and none reaches a scan input and a functional pin together, so hold_split is closed on this estimate. The repair took HB4xp67 for all but 15 buffers. The register spread is 108 ps at SS, and the gated and free branches lie 15 ps apart in their means, so the spread comes from within the branches and not from the gates. Setup is 21 ps better at SS. The macro feed is that of cts-3 with the new clock estimate. Its buffers still stand at the macros, and the slew at their inputs is not yet known on routed wires.

Scan hops got worse. The planner keeps each leaf's flops together and moves a flop to another leaf only for a hop over 40 um, so that legalisation and the BIST collars' flops, which sit on their own leaves beside the macros, left seven hops of 41.1 to 68.9 um (``build/flow/logs/stitch.log``). scan_hops stays open, with the planner's mend limit to be set below 40 um next.

The mode reports of ``5_stitch`` (``make stitch``) showed hold at FF of -20.2 ps in func and shift. They were written with the clock wires estimated at M5, the old setting, in ``flow/views.tcl``, which now uses M7 like the stages. On ``6_grt`` with the M7 estimate, func hold at FF is +10.5 ps with no violating endpoint.

Fifth build: macro clock feeds with repeaters (cts-5a to cts-5c)
----------------------------------------------------------------

Release-1 (``runs/signoff.rst``) kept the feed of cts-3. On its routed database the macro clock buffers hang on tree nets whose drivers stand 62 to 336 um away, and the slew at their inputs reaches 313 ps at SS (``macro_clock_3``, fed from ``clknet_4_7__leaf_clk`` across the die) against the kit's 320 ps. The macros were clocked 419 to 488 ps at the tree stage against a register mean of 429 ps. On the extraction, the macros' inputs also carry most of the hold misses that sent release-1 into its ECO (calib-2, ``runs/route.rst``).

Three versions of the feed were tried on release-1's placed database (``3_place``), each a run of ``flow/cts.tcl`` on two threads in a scratch copy, with the clock wires estimated at M7:

- cts-5a took only tree pins within 80 um of the macro, driver outputs and buffer inputs alike. The slew fell to 112 ps at most, but every pin that near is late: the macros came 478 to 522 ps against a mean of 424.5 ps.
- cts-5b let any tree pin feed the macro through repeaters (BUFx12) every 100 um at most, and kept the old target. The slew stayed under 82 ps, and the macros came 478 to 558 ps. The one-segment feeds show why: their taps arrive at about the register mean, and the macro 50 ps later. The old target was the arrival at the outputs of the tree's last buffers, which is about the registers' own arrival, so every macro came one feed late. That is also why cts-3 and cts-4 clocked the macros late.
- cts-5c aims at the registers' mean arrival itself and estimates a feed from cts-5b's 15 feeds: 20 ps plus 0.5 ps a micron for each segment, a BUFx12 and its wire.

::

    cts: 23 repeaters on the macro feeds
    cts: macro_clock_9 tap at 153.8 ps, 378.3 um, 4 segments, input slew 76.4 ps, output 422.7 ps
    cts: macro_clock_2 tap at 289.6 ps, 195.0 um, 2 segments, input slew 79.8 ps, output 450.7 ps
    cts: registers of clk clocked at 438.3 ps on average

=========================== ====================== ===================== ===================== =====================
figure, SS, M7 estimate     release-1 (cts-3 feed) cts-5a (80 um reach)  cts-5b (repeaters)    cts-5c (kept)
=========================== ====================== ===================== ===================== =====================
macro clock pins            419.2 to 488.2 ps      478.1 to 522.2 ps     478.1 to 558.4 ps     422.8 to 452.1 ps
register mean               429.4 ps               424.5 ps              426.7 ps              438.3 ps
macros against the mean     -10 to +59 ps          +54 to +98 ps         +51 to +132 ps        -16 to +14 ps
worst feed input slew       313 ps (routed)        112 ps                82 ps                 80 ps
feed buffers                15                     15                    33                    38
=========================== ====================== ===================== ===================== =====================

cts-5c is in ``flow/cts.tcl``. It was run twice with the same result, the second time from the committed file. The macros now lie within 16 ps of the register mean at the tree stage, so no offset is left to be named as useful skew. None of this has been routed yet: the next clean build shows the feeds' slew and the macros' arrival on the extraction.

Macro clock arrival on release 1.0 traced (clock-trace-1)
---------------------------------------------------------

On release 1.0's final database (``8_eco`` of the rebuild of 2026-12-23) the 15 macro clock pins of the 14 macros arrive 19.1 to 83.5 ps ahead of the clk register mean of 409.5 ps at SS on the extraction, as release 1.0's layout check found. The tree stage's log had put them 18.0 ps ahead to 13.2 ps behind its mean of 419.9 ps. We traced every macro's clock path with ``scripts/macro_clock_trace.tcl``, once on the extraction and once on the placement estimate with clock wires as M7, on the same database and the same reference register, read only and at SS alone.

The extraction is not the cause. On ``8_eco`` the estimate already puts the macros 19.0 to 84.4 ps ahead, and the extraction moves each of them by -11.7 to +20.6 ps against it. The gap lies between the tree stage's own figures and every later estimate, and it has two causes in ``flow/cts.tcl``:

- The 34 feed nets are created as SIGNAL nets, and the estimate gives clock-wire values only to CLOCK nets. At the tree and stitch stages the feeds were therefore timed with the signal values (32.3 ohm/um and 0.173 fF/um against M7's 12.5 ohm/um and 0.147 fF/um). From global route on they are CLOCK nets. Setting them to CLOCK in memory on ``5_stitch`` reproduced ``6_grt``'s macro arrivals to 0.1 ps. The feed model of cts-5b was fitted on the signal values. This moves the macros 0 to 43.5 ps earlier, more for the longer feeds.
- The stage compares the late arrival (``arrival_max_rise``, with the 5% derate) of taps and macros with a midpoint mean, the figure that the port budgets and the layout check use. At the macros the late arrival is 22.8 to 24.8 ps above the midpoint.

What the extraction adds is small and goes both ways. The register tree above each tap is 4.7 to 21.4 ps faster, because the upper tree nets carry the tree builder's spacing rule and extract with less capacitance than the estimate. The feeds run 76% on M5 and 17% on M4 at about 18 ohm/um, and their capacitance follows the coupling to neighbouring wires, so they come out 3.5 ps faster to 15.1 ps slower. The register mean falls 11.7 ps, all of it above the leaf buffers.

========================= ================ ================ ================ ================
macro pin, offset (ps)    tree stage log   8_eco estimate   8_eco extracted  feed change
========================= ================ ================ ================ ================
u_gb2.u_macro/clk         -15.8            -84.4            -78.9            +0.5
u_gb0.u_macro/clk         -12.0            -78.4            -83.5            -3.5
u_gb7.u_macro/clk         -6.8             -51.7            -36.5            +15.1
u_ws2.u_macro/clk         +7.5             -19.0            -23.6            -2.5
mean of the 15 pins       -5.3             -51.0            -47.1            +4.4
========================= ================ ================ ================ ================

The fix for the next full build, in ``flow/cts.tcl``: mark each feed net CLOCK when it is created; take the slow corner's midpoint arrival for taps, macros and the printed lines, from the same code that takes the mean (``::clock_arrival::at_vertex``); refit the feed model on clock wires (61 ps plus 0.34 ps a micron over 30 feeds, 9 ps rms); and aim at the mean that the feeds leave behind, since their first segments load the register tree (406.3 ps without them and 421.0 ps with them on ``4_cts``). In a scratch copy of the tree stage on the placement estimate, without repair, stitching or routing, these put the macros -16.8 to +17.2 ps from the mean, where the committed code gives -84.4 to -19.0 ps on the same basis. Nothing changed was routed, and neither FF nor the effect on hold buffers was looked at, so this is for the next build to confirm. Release 1.0 and the metal-only ECO of release 1.1 keep the clock tree as it is.

Clock tree power (cts-6a to cts-6e)
-----------------------------------

Release 1.1's sign-off run (``pukaki_ans_eco`` of release-6) puts standard-cell power at 16.80 mW on the workload, of which the clock network draws 7.32 mW, the registers 6.45 mW and other logic 3.03 mW. The tree is 2,860 BUFx12, because ``flow/cts.tcl`` gave the builder no other buffer. Most of them sit behind clock gates that are off in the power window. The ones that toggle are the register tree below ``clk_regs``, with 480 leaves of about ten registers each, the tree that clocks the 599 gates, with 150 leaves of four gates each, the levels above both, and the macro feeds. Each toggling BUFx12 costs about 7 uW with the net that it drives, where a register's own clock pin costs about 0.6 fJ a transition, or 1 uW at the clock's 1.6e9 transitions a second. The aim of this round is a standard-cell power of at most 15.12 mW at sign-off, with setup at SS of at least +40 ps in func and bist on the extraction, hold met at FF, and the 60 ps clock slew limit at TT met at the register clock pins.

Power estimate before routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/power_estimate.tcl`` gives the power of a stage database at TT on the placement estimate, with the activity file of a sign-off run, and splits it as sign-off does. The clock network is every cell with a clock on an output pin, the registers are the timer's registers, and the rest is other logic. The activity file names pins of sign-off's netlist, and in another build the flow's counter names (``hold7676``, ``wire5619``) land on other nets. So each buffer takes the activity of the pin that drives it, followed up through other buffers. On the fix-only stitch 694 of 9,551 buffers differ from the file's value, and on release-6's own databases none do. Calibration on a scratch copy of release-6's ``8_eco``:

============================ ============= ================ ==========
mW, release-6 8_eco          sign-off      estimate         ratio
============================ ============= ================ ==========
standard cells               16.80         17.13            1.020
clock network                7.32          7.48             1.021
registers                    6.45          6.50             1.006
other logic                  3.03          3.16             1.045
============================ ============= ================ ==========

On the same workload release-6's ``4_cts``, ``5_stitch`` and ``6_grt`` give 17.07, 17.15 and 17.13 mW. The goal of 15.12 mW at sign-off is therefore about 15.42 mW on the estimate. The macros come out at 34.10 mW against sign-off's 82.62 mW, because sign-off adds each macro's stated power to the kit's Liberty, so they are left out of the comparison. A missing activity file stops the script, and so does one that names no pin of the database::

    Error: power_estimate.tcl, 14 power_estimate: no /var/cache/pukaki-cts/scratch/missing_activity.tcl
    Error: power_estimate.tcl, 48 power_estimate: .../foreign_activity.tcl names no pin of .../release6_8_eco.odb

Fixes carried into the round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every trial carries bcce855's port budgets and hold margin in the tree, stitch and global-route stages (ports-1, ``runs/signoff.rst``) and clock-trace-1's fix of the macro feeds above. The feed nets are made CLOCK nets, taps and macros are compared at the slow midpoint with ``::clock_arrival::at_vertex``, the feed model is 61 ps plus 0.34 ps a micron, and the feeds are placed twice so that the second placement aims at the mean that the first one left. cts-6a is these fixes alone on release-6's placement, with the BUFx12 tree. Its tree stage log::

    cts: register mean 404.8 ps without the feeds and 412.1 ps with the first ones, aimed at the latter
    cts: u_gb0.u_macro/clk clocked at 429.8 ps, macro_clock_2 tap at 218.5 ps, 390.6 um, 4 segments, input slew 40.4 ps
    cts: registers of clk clocked at 413.1 ps on average

The macros come out -17.2 to +16.7 ps from the mean at the tree stage. On ``6_grt`` with the placement estimate at SS (``scripts/macro_clock_trace.tcl``) they lie -19.1 to +14.9 ps from it, where release-6 has -84.4 to -19.0 ps. Setup at SS at global route rises from +25.0 to +44.6 ps, and in ``flow/views.tcl``'s report of ``6_grt`` from -16.4 to +57.8 ps. Release-6's worst path there is ``m_axis_tready``, as in ports-1.

Tree trials
~~~~~~~~~~~

Each trial after cts-6a changes only the ``clock_tree_synthesis`` line of ``flow/cts.tcl``, and every trial was built from release-6's ``3_place`` with ``make global-route THREADS=4``. Only ``cts.inputs``, ``stitch.inputs`` and ``grt.inputs`` were rewritten, and ``times.txt`` gained only the lines of ``4_cts``, ``5_stitch`` and ``6_grt`` (475 to 551 s, 319 to 384 s and 324 to 468 s). The reasons for each trial follow.

- cts-6b puts the register leaves on BUFx6f, which takes about half of a BUFx12's energy a transition in the kit's tables (0.76 against 1.45 at 15 fF), with up to 20 registers within 50 um (``-sink_clustering_buffer BUFx6f_ASAP7_75t_L -sink_clustering_size 20 -sink_clustering_max_diameter 50``). The builder's own choice for BUFx12 was 10 registers in 50 um. The register tree falls from 480 clusters to 246.
- cts-6c adds ``-macro_clustering_size 10 -macro_clustering_max_diameter 60`` for the tree that clocks the gates, whose 150 leaves each drove four gates over 8.5 um on average. That tree falls from 173 buffers to 71.
- cts-6d takes the register leaves to 30 registers within 50 um, because cts-6b's leaves had 22.7 ps of median slew and 44.4 ps at worst at TT on the estimate.
- cts-6e keeps 30 registers but within 35 um, to shorten the leaf wires of cts-6d, whose slowest leaves spanned 48 to 63 um.

Power on the estimate at TT, in mW:

=============================== =========== =========== =========== =========== =========== ===========
figure                          release-6   cts-6a      cts-6b      cts-6c      cts-6d      cts-6e
=============================== =========== =========== =========== =========== =========== ===========
leaves, registers / gates       10 / 4      10 / 4      20 / 4      20 / 10     30 / 4      30 / 4
standard cells, 4_cts           17.07       17.08       14.54       14.16       14.22       14.23
standard cells, 6_grt           17.13       17.18       14.63       14.26       14.30       14.33
clock network, 6_grt            7.48        7.51        4.96        4.59        4.58        4.60
registers, 6_grt                6.50        6.49        6.50        6.50        6.56        6.55
other logic, 6_grt              3.16        3.18        3.17        3.18        3.16        3.17
BUFx12 / BUFx6f in the tree     2,860 / 0   2,863 / 0   2,100 / 428 2,082 / 338 2,079 / 341 2,075 / 354
clock buffers toggling          1,026       1,029       694         586         586         595
=============================== =========== =========== =========== =========== =========== ===========

Timing, skew and slew. Setup is at SS and hold at FF, func and bist alike. The register spread and mean are the tree stage's at SS. The slews are at the register clock pins at TT, on the placement estimate and on the global routes of ``6_grt``:

=============================== ============= ============= ============= ============= ============= =============
figure                          release-6     cts-6a        cts-6b        cts-6c        cts-6d        cts-6e
=============================== ============= ============= ============= ============= ============= =============
register arrival, 4_cts (ps)    374.9-507.5   370.6-494.1   344.6-456.6   321.4-456.8   341.8-470.5   346.7-476.9
register mean, 4_cts (ps)       421.0         414.8         399.3         388.1         421.5         401.6
tree stage setup                +85.5         +74.2         +115.4        +87.6         +87.3         +51.3
stitch setup / hold             +47.0 / +15.0 +57.8 / +14.2 +79.4 / +14.2 +85.5 / +15.0 +76.5 / +15.0 +48.4 / +14.2
5_stitch report, func           +12.6 / +15.0 +57.8 / +14.2 +79.4 / +14.2 +85.5 / +15.0 +77.0 / +15.0 +48.4 / +14.2
global route setup / hold       +25.0 / +15.1 +44.6 / +14.9 +61.7 / +14.5 +51.1 / +13.4 +72.1 / +14.8 +54.2 / +15.0
6_grt report, func              -16.4 / +15.0 +57.8 / +13.8 +79.4 / +14.3 +85.5 / +14.8 +77.0 / +14.7 +48.4 / +14.2
hold buffers, stitch / grt      2,483 / 2,830 2,604 / 3,036 2,407 / 2,706 2,487 / 2,882 2,293 / 2,499 2,403 / 2,743
macros about the mean, 6_grt    -84.4 / -19.0 -19.1 / +14.9 -29.7 / +13.0 -11.5 / +24.1 -23.0 / +24.5 -18.0 / +13.6
worst BUFx6f leaf, estimate     none          none          44.4          not read      56.5          not read
worst pin, estimate             127.2 (8_eco) 127.2         151.2         151.2         127.6         132.6 (4_cts)
worst pin, global routes        90.9          not run       87.5          not run       93.4          99.4
pins over 60 ps, global routes  6             not run       7             not run       21            30
global route overflow           0             0             0             0             0             0
=============================== ============= ============= ============= ============= ============= =============

The worst pins on every database are two BIST compare flops, ``u_ws2.compare_data`` and ``u_gb4.compare_data``, which the builder hangs on an upper tree net far from their neighbours, and the gated ``stage4_clk`` leaf at ``u_rans_coder.quotient_down[16]``, a BUFx12 leaf that no trial changes (62.5 ps on the estimate). Release 1.0's sign-off found 52.9 ps at that pin on the extraction, and every pin under 60 ps, with ``u_ws2.compare_data`` at 127.2 ps on the estimate and 90.9 ps on the global routes. So both estimates are pessimistic on long tree nets, and the figures above are read against release-6's.

Results and choice
~~~~~~~~~~~~~~~~~~

cts-6b is kept. Against release-6 at global route on the estimate, its BUFx6f leaves of 20 registers take the clock network from 7.48 to 4.96 mW and standard-cell power from 17.13 to 14.63 mW. That is 2.50 mW, or 14.6%, below release-6, where the goal asks for 10%. Scaled by the calibration's 0.981, it would be 14.34 mW at sign-off. The toggling clock buffers fall from 1,026 to 694, the register spread at SS from 132.6 to 112.0 ps, and the hold buffers at global route from 2,830 to 2,706. Setup at SS at global route is +61.7 ps, against +25.0 ps in release-6 and +44.6 ps with the fixes alone. Its worst paths are ``u_ma_tree.stage_index[12]`` to ``u_ma_tree.cfg_rdata[29]`` at +61.7 ps and ``m_axis_tready`` to the packer's data registers at +67.9 ps. On the global routes its leaves stay under 52.2 ps at TT, and its pins over 60 ps are release-6's own kind.

The clone's ``make global-route`` at d1f1fe4, run again from release-6's placement after the choice, printed the same ``cts:``, ``stitch:`` and ``global_route:`` lines as cts-6b, figure for figure.

The other trials were dropped.

- cts-6c saves another 0.37 mW, but the shorter gate tree moves the gated registers, and the spread grows to 135.4 ps. Setup at global route falls to +51.1 ps on a register path in ``u_rans_coder``, and 176 more hold buffers are needed.
- cts-6d saves 0.33 mW against cts-6b and gains setup (+72.1 ps at global route) and hold buffers (2,499). On the global routes, though, the clock pins of leaf ``clknet_leaf_16_u_rans_coder.load_clk`` reach 71.3 ps at TT, and 21 pins are over 60 ps. It was committed first (538d6e8) and taken back (d1f1fe4) once the global routes were read.
- cts-6e's tighter clusters gain no power over cts-6d and lose setup, at +51.3 ps at the tree stage, +48.4 ps at the stitch and +54.2 ps at global route. On the global routes ``u_rans_coder.read_data[20]`` hangs on an upper tree net at 99.4 ps, and 30 pins are over 60 ps.

The macro feeds' model was fitted on the BUFx12 tree. With cts-6b's tree the three ``u_ws`` macros and ``u_gb4`` come 24.4 to 29.7 ps early at SS on ``6_grt``'s estimate, where clock-trace-1 expected about 17 ps at worst. The others lie between -7.6 and +13.0 ps. The macros of release-6 came 19 to 84 ps early on the same estimate.

Commands
~~~~~~~~

Each trial ran in a clone of its own, with ``build`` a link to a folder outside the clone, seeded from release-6's stages up to global route::

    mkdir -p build/flow && rsync -a --exclude '6_detail*' --exclude '6_route*' --exclude '7_final*' \
        --exclude '8_eco*' --exclude views /var/cache/pukaki-release2/main/build/flow/ build/flow/
    env -i PATH=$PATH HOME=/tmp/cts-home TMPDIR=/tmp FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk make global-route THREADS=4
    CHECKPOINT=<stage or .odb> ACTIVITY=<sign-off run>/activity/activity.tcl openroad -no_init -no_splash -exit scripts/power_estimate.tcl
    VIEW=timing MODE=func CHECKPOINT=6_grt THREADS=2 openroad -no_init -no_splash -threads 2 -exit flow/views.tcl
    CHECKPOINT=6_grt PARASITICS=estimate OUT=<file> openroad -no_init -no_splash -threads 2 -exit scripts/macro_clock_trace.tcl

The slews on the global routes, the tree's levels and leaf loads, and the worst setup paths on the global routes came from scratch sessions that are not kept in the repository. The activity file was release-6's ``pukaki_ans_eco`` run's.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- Nothing was routed in detail, extracted or signed off. Every figure is from the placement estimate or the global routes, and the power goal, the setup margin on the extraction and the slew limit are predictions until the next clean build.
- Setup at global route has been 16.2 ps (release-6) to 27.7 ps (release-3) above the extraction. With cts-6b's +61.7 ps, the larger loss would leave +34 ps, below the +40 ps goal.
- The two ``compare_data`` flops hang on upper tree nets in every build, at 87.5 ps (cts-6b) and 90.9 ps (release-6) on the global routes. Release 1.0's extraction had them under 52.9 ps, which has not been shown for cts-6b.
- The slews were read at SS on ``6_grt``'s estimate for release-6, cts-6b and cts-6d. Apart from the two ``compare_data`` flops, the worst is 67.4 ps in release-6 and cts-6b and 73.7 ps on a ``load_clk`` leaf in cts-6d, with 11, 12 and 383 pins over 60 ps. Hold at FF was read only on the estimate and the global routes.
- The workload's activity comes from release 1.1's netlist. The clock network's activity follows the clock gates, but the registers' and logic's may differ on a new netlist.
- cts-6a and cts-6c were not read on the global routes for slew, and cts-6e's worst BUFx6f leaf was not read.

Registers off the leaves (cts-7a)
---------------------------------

Release-8's sign-off failed its clock check on one pin, ``u_gb4.compare_data`` at 60.063 ps of slew at TT against 60 ps (``runs/release.rst``). The tree builder hangs this BIST compare flop and ``u_ws2.compare_data`` on ``net5619``, the net of the wire repair buffer ``wire5619``, which also drives two leaf buffers of the tree. So both flops sit about 42 and 70 um from that driver on an upper tree wire instead of on a register leaf. The driver is a BUFx16f on SLVT already, so a threshold swap cannot help.

``flow/cts.tcl`` now looks at every register clock pin right after ``clock_tree_synthesis``. A pin is moved when its net also drives tree cells or is driven by a wire repair buffer, or when a pin of its leaf has over 60 ps of slew at the slow corner on the placement estimate. Every register of such a net goes to a BUFx6f leaf of its own, placed at the middle of its flops, with up to 20 flops within 25 um of the first flop in each group. The new nets are CLOCK nets. ``scripts/clock_slew.tcl`` reports the worst register clock pin of a checkpoint at TT in func, on the placement estimate for ``4_cts`` and on the global routes for ``6_grt``, with the driver and kind of net of every pin over 50 ps or on an upper tree net.

Both builds ran ``make global-route THREADS=4`` from the same ``3_place``, in clones of their own. The base run is e2830ce unchanged, and cts-7a adds this change. The tree stage of cts-7a moved 18 registers from 2 nets to 5 new leaves::

    cts: register_leaf_5622 on net5619 takes 1 registers with u_ws2.compare_data$_DFF_P_/CLK, worst slew 108.2 ps before
    cts: register_leaf_5623 on net5619 takes 1 registers with u_gb4.compare_data$_DFF_P_/CLK, worst slew 155.4 ps before
    cts: register_leaf_5624 on clknet_2_3_0_u_rans_coder.stage4_clk takes 2 registers with u_rans_coder.key[8]$_DFF_P_/CLK, worst slew 32.9 ps before
    cts: register_leaf_5625 on clknet_2_3_0_u_rans_coder.stage4_clk takes 12 registers with u_rans_coder.quotient_down[12]$_DFF_P_/CLK, worst slew 64.3 ps before
    cts: register_leaf_5626 on clknet_2_3_0_u_rans_coder.stage4_clk takes 2 registers with u_rans_coder.remainder[8]$_DFF_P_/CLK, worst slew 26.2 ps before
    cts: 18 registers on 2 nets moved to 5 leaves of their own

``scripts/clock_slew.tcl`` on the base run's ``6_grt`` and on cts-7a's::

    clock_slew: 6_grt at TT, worst register clock pin 87.537 ps at u_gb4.compare_data$_DFF_P_/CLK
    clock_slew: 24 of 15899 pins over 50 ps, 7 over 60 ps, 2 on upper tree nets

    clock_slew: 6_grt at TT, worst register clock pin 52.926 ps at u_rans_coder.quotient_down[17]$_DFF_P_/CLK
    clock_slew: 14 of 15899 pins over 50 ps, 0 over 60 ps, 0 on upper tree nets

========================================== ============================ ============================
figure                                     base (e2830ce)               cts-7a
========================================== ============================ ============================
worst register clock pin, TT, 4_cts        151.2 ps (u_gb4)             50.9 ps (quotient_down[17])
pins over 60 / 50 ps, TT, 4_cts            8 / 16                       0 / 2
worst register clock pin, TT, 6_grt        87.5 ps (u_gb4)              52.9 ps (quotient_down[17])
pins over 60 / 50 ps, TT, 6_grt            7 / 24                       0 / 14
u_gb4 / u_ws2 compare_data, TT, 6_grt      87.5 / 63.8 ps               8.4 / 7.4 ps
register pins on upper tree nets           2                            0
tree stage setup, SS / FF                  +115.4 / +342.1 ps           +115.4 / +342.1 ps
stitch setup SS, hold SS / FF              +79.4, +32.1 / +14.2 ps      +79.4, +29.2 / +14.2 ps
global route setup, SS / FF                +61.7 / +292.4 ps            +64.4 / +292.5 ps
global route hold, SS / FF                 +27.9 / +14.5 ps             +26.5 / +14.7 ps
hold buffers, stitch / global route        2,407 / 2,706                2,397 / 2,694
global route wirelength                    682,868 um                   682,930 um
========================================== ============================ ============================

The base run reproduces cts-6b's figures at the stitch and at global route. The five moved flops that were read are clocked 10.9 to 21.0 ps later at TT on the global routes, ``u_gb4.compare_data`` by 21.0 ps, and the latest free register at SS on the estimate falls from 456.6 to 427.6 ps, because the two compare flops were the latest. The new leaves on ``net5619`` see 60.0 and 84.1 ps at their inputs at TT on the global routes, against the kit's 320 ps. The committed ``flow/cts.tcl`` was run once more from the same placement in a second clone and printed the same ``cts:`` lines. The figures at the stitch and global route come from the first run, whose ``flow/cts.tcl`` differed from the committed one only in a comment.

Commands::

    env -i PATH=$PATH HOME=<empty folder> TMPDIR=/tmp FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk THREADS=4 make global-route
    CHECKPOINT=4_cts openroad -no_init -no_splash -exit scripts/clock_slew.tcl
    CHECKPOINT=6_grt openroad -no_init -no_splash -exit scripts/clock_slew.tcl

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- Nothing was routed in detail, extracted or signed off. Release-8's 60.063 ps came from the extraction, where the estimate and the global routes read higher, so the sign-off figure waits for the next full build.
- The slews were read at TT only, and power was not estimated for the five new buffers.
- Hold at SS after the stitch fell by 2.9 ps, which was not traced. FF hold, which sets the margin, did not change.
- The 14 pins still over 50 ps at TT on the global routes sit on untouched leaves, the BUFx12 leaves of ``u_rans_coder.stage4_clk`` and ``clknet_leaf_48_clk_regs``.

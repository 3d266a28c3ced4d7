Routing
=======

``make route`` from the clock tree's database (``flow/route.tcl``): global routing on M2 to M7 (clocks from M4) with the platform's 0.25 adjustment, repair of slew, capacitance, setup and hold on the global routes, detailed routing on 8 threads, and plain fillers after the wires. Timing at global route is with parasitics estimated from the global routes, both corners in one session.

First run (route-1)
-------------------

Global routing of the first clock tree database finished with no overflow on any layer (usage 8.76%, 624.5 mm of wire). Repair fixed 23 slew and 3 capacitance violations with 72 buffers and left setup at +5.4 ps (SS) and hold at +3.3 ps (FF). That run placed the fillers before detailed routing, 191,211 of them, and the router scanned 282,773 instances. Iteration 0 left 21,393 violations after 93 minutes at up to 38.8 GB of memory, and we stopped the run in iteration 1.

Second run (route-2)
--------------------

From the second clock tree database (hold repair by path kind, ``runs/cts.rst``), with the fillers placed after detailed routing and without the separate pin access pass that the router repeated anyway (8.5 minutes each). Global routing again had no overflow (619.8 mm). Hold repair at global route went by path kind as well::

    [INFO RSZ-0046] Found 250 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    [INFO RSZ-0046] Found 252 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 253 hold buffers.
    route: func and bist slow at global route, setup WNS 1.3 ps, hold WNS 10.0 ps
    route: func and bist fast at global route, setup WNS 273.7 ps, hold WNS 10.0 ps

Iteration 0 of detailed routing took 75 minutes at up to 35.9 GB and left about the same count as before::

    [INFO DRT-0199]   Number of violations = 21168.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     M7
    CutSpcTbl            0      0      0      0    246      0    135      0     17      0      0
    EOL                  0    828      0    163      0     92      0      5      0      1      0
    Metal Spacing      494    486      0   1556      0    417      0    170      0      7      1
    Short                0   2131     93    661     28    305     19     70      0     14      1
    eolKeepOut           0   4986      0    674      0    543      0     31      0      3      0

This first pass was 18 minutes shorter than route-1's and peaked 3 GB lower, with the fillers left out and other work on the machine in both runs. The count hardly moved, so the fill was not the cause of the violations. Two thirds of the violations are on M2 and M3, the layers that reach the cells' pins, which points to pin access in crowded rows rather than to congestion: global routing used only 16% of M2 and 18% of M3. Where they lie was not mapped, because the router writes its report only at the end.

Iteration 1 reached 30% after 37 minutes, with 15,555 violations left. At that rate the run would not have ended within the session, and a stopped run keeps nothing, so we stopped it by hand at 17:31.

Third run (route-3): checkpointed stages
----------------------------------------

Routing is now three stages, each with its database: ``flow/global_route.tcl`` (global routing and its repair, ``6_grt``), ``flow/detail_route.tcl`` (the router's first pass alone, ``-droute_end_iter 0``, ``6_detail``) and ``flow/route.tcl``, which runs the router again from those wires, then antennas, fill and extraction (``6_route``). Before relying on the last step we tried it on the kit's small gcd design, routed with the flow's scripts outside the project: a first pass alone left 63 violations, and a second ``detailed_route`` on the saved database began from its wires (13 violations after its own first pass, not 63) and ended at 0.

Global routing repeated route-2 exactly (619,839 um, setup +1.3 ps, hold +10.0 ps). The first pass took 77.5 minutes on 8 threads at up to 32.2 GB and wrote ``6_detail`` with its report (``build/flow/reports/detail_drc.rpt``)::

    [INFO DRT-0199]   Number of violations = 21160.
    [INFO DRT-0267] cpu time = 10:06:01, elapsed time = 01:17:34, memory = 30211.45 (MB), peak = 32194.97 (MB)

This report is the first map of where the violations lie. Counted in 20 um squares, the densest are all in the southwest quarter, where the coder, the tree and the rest of the logic sit between the two arms:

============================ ==========
square (x, y in um)          violations
============================ ==========
60 to 80, 100 to 120         739
60 to 80, 120 to 140         711
20 to 40, 120 to 140         705
80 to 100, 120 to 140        697
60 to 80, 60 to 80           576
============================ ==========

By kind, end-of-line keep-out on M2 (4,980), shorts on M2 (2,132) and spacing on M3 (1,558) lead, and about 7,000 are rechecks that the next pass settles. The macro channels of the arms are not among the densest squares. Global placement packs the logic to a target density of 0.60 (``flow/place.tcl``), while the cells fill only about a fifth of the L's free area, so the logic of the southwest quarter sits far denser than the block needs. Before the next full build we intend to lower that target so the logic spreads toward the inner corner, and to judge the change by the global route and this map rather than by another full detailed route.

What was not done: the router's later passes, antenna check, fill, extraction, routed timing, GDS, the ECO round and the sign-off run. The next run starts ``make route`` from ``6_detail``.

Fourth run (route-4): the router again from the first pass
----------------------------------------------------------

``make route`` started the router on ``6_detail``. It repeated pin access (7.4 minutes) and track assignment, and stopped at the start of its first iteration::

    [INFO DRT-0195] Start 0th optimization iteration.
    [ERROR DRT-1231] Pin u_rans_coder.piece\[63\].entry\[14\]$_DFF_P_/D does not have access point

So a second router run on saved wires gives no shortcut at this size: it would have repeated the full first pass, as route-2's iteration 1 did at about two hours, and it stopped on a pin that no stage had touched. The router now runs once, to its last iteration, in ``flow/detail_route.tcl``. The routing stage only counts its markers, checks antennas, fills and extracts, and the ECO stage routes only the nets that its repair changed.

Route-3's first-pass database still served one purpose. Filled and streamed in a scratch folder, it went through the sign-off command's power and ir checks (``--only power,ir`` on a copy of the configuration that names it): power 95.98 mW, and the VDD drop failed at 2.4074% against 2.4%, at the LB macro near the inner corner (``u_lb.u_macro``, 172.7, 226.5 um). The project's ``scripts/ir_arm.py`` read that run's pin voltages, its first real input: the southeast arm's worst VDD drop was 1.14% and its VSS rise 1.05%, both at a macro clock buffer near the inner corner.

Fifth run (route-5): spread placement, one router run
-----------------------------------------------------

A full build from the R3-1 netlist (58,075 cells at synthesis, 53.04% over the L at the floorplan), with global placement at a target density of 0.45 in place of 0.60, one free site kept each side of every cell at every legalization (``set_placement_padding`` in ``flow/common.tcl``), and global routing leaving half of every layer (adjustment 0.5 in place of 0.25). The clock tree is cts-3 (``runs/cts.rst``).

Global routing had no overflow, with 697,041 um of wire (619,839 in route-3). Repair at global route inserted 11 buffers for slew, 2 for setup and 339 hold buffers::

    [INFO GRT-0096] Final congestion report:
    M2              974576        218980           22.47%             0 /  0 /  0
    M3             1275485        347558           27.25%             0 /  0 /  0
    M4              984164        171679           17.44%             0 /  0 /  0
    M5             1247825        112107            8.98%             0 /  0 /  0
    M6             1032956        111246           10.77%             0 /  0 /  0
    M7             1044730          7241            0.69%             0 /  0 /  0
    global_route: func and bist slow at global route, setup WNS 13.8 ps, hold WNS 10.3 ps
    global_route: func and bist fast at global route, setup WNS 275.8 ps, hold WNS 9.1 ps

The router's first iteration took 78.7 minutes at up to 34.4 GB and left 15,894 markers, a quarter fewer than route-3's 21,160::

    [INFO DRT-0199]   Number of violations = 15894.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      446    364      0    920      0    245      0    109      0     25      0      2
    Recheck             10   3083      0   1886      0    569      0    118      0     18      0      0
    Short                0   1158     31    400     18    198     17    107      6     42      1      0
    eolKeepOut           0   4398      0    333      0    290      0     18      0      3      0      3

M2 still leads: end-of-line keep-out 4,398 and shorts 1,158, with 3,083 rechecks. The router's wire was 551,284 um, 22% of it on M2, 37% on M3 and 23% on M5 to M7. Spreading the cells removed a quarter of the markers but did not change where they arise, on M2 between the cells' pins. route-2's second iteration had done 30% of its work after 37 minutes, so at that pace the later iterations would not have ended within the session. We stopped the run at the start of its second iteration, at 21:57, to try the layer change below.

The next change keeps M2 for pin access: global-route adjustments of 0.7 on M2, 0.5 on M3, 0.3 on M4 and 0.2 on M5 to M7, so that the guides take the wiring up to the layers that global routing used least.

Sixth run (route-6): M2 kept for pin access
-------------------------------------------

The cts-3 database again, with global-route adjustments of 0.7 on M2, 0.5 on M3, 0.3 on M4 and 0.2 on M5 to M7 (``flow/global_route.tcl``). Global routing had no overflow and moved wire from M2 to M4: M2's demand fell from 218,980 to 138,739 and M4's rose from 171,679 to 248,247, for 689,772 um in all. Repair inserted 4 buffers for slew, 2 for setup and 541 hold buffers::

    global_route: func and bist slow at global route, setup WNS 13.8 ps, hold WNS 11.4 ps
    global_route: func and bist fast at global route, setup WNS 276.6 ps, hold WNS 8.0 ps

The router's first iteration took 86.3 minutes at up to 35.1 GB and left 14,990 markers::

    [INFO DRT-0199]   Number of violations = 14990.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      491    279      0    890      0    477      0    180      0     23      0      1
    Recheck              8   2664      0   1968      0    670      0     88      0      6      0      0
    Short                0    598     14    368     26    384     24    147      5     21      0      0
    eolKeepOut           0   3648      0    333      0    493      0     36      0      3      0      0

M2 now carries 81,162 um of the router's wire, against 119,753 in route-5, and its shorts halved (598 against 1,158). Its end-of-line keep-out markers fell only from 4,398 to 3,648, and the total only by 6%, while the iteration took 8% longer. So the wiring on M2 is not what makes the first iteration slow or dirty. Most of what remains is end-of-line keep-out on M2, the layer on which the router reaches the cells' pins. Whatever the placement density or the layer adjustments, this iteration took 78 to 87 minutes on 8 threads. The sign-off tool's notes on closing (``signoff help closing``) give about 50 minutes for the whole detailed route of a flat 59,000-cell block on 8 cores. This block carries 14,094 hold buffers and 599 clock gates besides its 58,075 synthesised cells, and why its router runs so much slower was not found.


The second iteration had done 30% of its work after 41.5 minutes, with the count at 10,690 markers, at 00:32 on 22 December. The router writes nothing until its last iteration, and the run ends with the session, so route-6 leaves its global route (``6_grt``) but no detailed routing.

Seventh run (route-7): route-6 to its end on 14 threads
-------------------------------------------------------

The same global route (``6_grt`` of route-6, whose stamp matched the committed files) and the same router settings. Only the thread count changed: ``flow/common.tcl`` holds every stage to 8 threads, and the router now sets its own count from ``ROUTE_THREADS`` (14, ``flow/backend.mk``). Before committing to it we watched memory: the first tenth of the first iteration held 20.5 GB on 8 threads and 21.6 GB on 14, and came 1.8 times sooner (6:04 against 3:24). Memory follows the work done, not the threads. The first iteration then repeated route-6's exactly (14,990 markers, 543,521 um) in 45.5 minutes instead of 86.3, so its result did not depend on the thread count.

The router converged in its fifth iteration::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 32:31:54, elapsed time = 02:30:37, memory = 34092.11 (MB), peak = 39367.48 (MB)

========== ========= ========= =========== ==========
iteration  markers   minutes   wire (um)   vias
========== ========= ========= =========== ==========
0          14,990    45.5      543,521     736,983
1          1,663     61.5      541,833     718,320
2          748       29.0      541,698     717,401
3          10        13.7      541,697     717,406
4          0         0.8       541,698     717,410
========== ========= ========= =========== ==========

The whole run took 2 hours 32 minutes and peaked at 39.4 GB of the machine's 47. The final wire is 80,700 um on M2, 193,251 on M3, 136,340 on M4, 66,564 on M5, 63,622 on M6 and 1,220 on M7. So route-6, which started the same way, was not stuck. It was stopped by the session's end. The first two iterations are three quarters of the time, and both are spent on M2 end-of-line and spacing markers between the cells' pins. Why this block's first iteration is so much slower than the sign-off notes' flat 59,000-cell example was still not found.

The routing stage then found no antenna violation (``[INFO ANT-0002] Found 0 net violations.``), so the router did not run again, and placed the fillers.

Timing on the extracted routing (``6_route``, the flow's own extraction, each mode in a session of its own with both corners)::

    6_route func
    corner  setup_wns    setup_tns   hold_wns     hold_tns
    slow         23.5          0.0      -11.5       -212.3
    fast        272.5          0.0       -4.8        -29.1
    6_route capture
    slow       2592.1          0.0      -11.5       -212.3
    fast       2687.2          0.0      -14.8       -279.5

Setup holds with 23.5 ps to spare, on the input budget of ``m_axis_tready``. Hold misses by up to 14.8 ps. The worst misses are shift paths inside the tree's node store (``u_ma_tree.stage_pair[173]`` to ``g_node[6].word[4]``, -11.5 ps at SS) and, in capture only, the read data from clk into pclk (``u_config_bridge.ack_rdata[18]`` to ``u_apb_regs.prdata[18]``, -14.8 ps at FF, with the 108 ps capture margin). At global route every hold slack was at least +8.0 ps, so extraction moved the clock arrivals by up to 20 ps against the estimate on M5. The ECO stage repaired them: 5 hold buffers on functional endpoints and 199 on scan endpoints, and 1,177 nets to route again.

The ECO stage's router run is not incremental in time. On the routed database with 1,177 nets unrouted, its first iteration visited every part of the block again, took 54 minutes and left 3,222 markers, which later iterations clear as in the main run::

    eco: 1177 nets to route again
    [INFO DRT-0199]   Number of violations = 3222.

Where the first iteration's markers lie
---------------------------------------

The router keeps its markers in the database, so route-3's first-pass database (21,160 markers) was read back with odb and each marker matched to the cell under it and to the nearest M5 strap. Of the 10,982 markers on M2, 4,840 lie on scan flops (``SDFHx1``, a rate of 0.31 a flop over 15,779), and the highest rates are on the many-pin cells: ``AO221x1`` 1.5 to 1.8 a cell, ``AO222x2`` 2.0, ``OA222x2`` 1.0, ``AO32x1`` 0.7 to 1.5 and ``OA211x2`` 0.5. Hold buffers (``BUFx2``, 14,789) carry 357, a rate of 0.02, so the hold buffers are not where the router struggles. The grid's M2-to-M5 via stacks explain the M3 spacing markers (69% lie within 0.4 um of an M5 strap, against 18% for an even spread) but not the M2 ones (21%), and the grid's M5 and M6 straps have the same 5.4 um pitch as the platform's stock grid (``openRoad/pdn/grid_strategy-M1-M2-M5-M6.tcl``), not twice its density. So the first iteration's cost is pin access to the scan flops and the many-pin cells, spread over the whole logic area.

Pin access by master (access-1)
-------------------------------

``scripts/pin_access.py`` gives each standard-cell master its access points per pin, from the router's own pin-access step on route-7's ``6_grt``, and the first-pass markers that lie on its cells, from route-3's first-pass database (route-7 kept no first-pass markers: its ``6_detail`` ends at 0 and its reports are empty). The script refuses a database without markers, and it stops when the per-class counts do not add up to the whole pass, which we saw on a copy with one point added to ``INVx1``. Run from the project's root on 4 threads (5.2 minutes, 1.2 GB)::

    openroad -python -no_init -no_splash -threads 4 -exit scripts/pin_access.py build/flow/6_grt.odb \
        --table pin_access.tsv --work WORK --markers ROUTE3_FIRST_PASS.odb

Every one of the 257,912 signal pins of the 74,312 cells has an access point, and none has only one. The masters that carry the most markers, with route-7's cell counts and route-3's markers:

============ ======= ========= ========== ======= ============= =========
master       cells   points    points     markers on M1, V1, M2 per cell
                     min       mean
============ ======= ========= ========== ======= ============= =========
SDFHx1_L     15,779  3         9.71       8,901   4,945         0.56
BUFx12_L     2,896   6         22.51      1,395   298           0.49
OAI22x1_R    3,660   3         4.81       1,119   741           0.29
OA211x2_R    1,618   2         3.83       853     773           0.54
BUFx2_R      14,634  4         6.50       831     402           0.06
ICGx1_R      599     4         7.88       576     158           0.96
AO221x1_R    234     3         3.82       489     464           1.58
AO221x1_SL   250     3         3.81       424     401           1.92
AO221x1_L    276     3         3.83       385     352           1.83
============ ======= ========= ========== ======= ============= =========

Few access points alone do not make markers (``MAJx2`` has two-point pins and 0.06 markers a cell). The AO and OA cells with five or six inputs have an M1 column for each input, mostly one site apart, and all of them reach the same four middle M2 tracks, so two landings a site apart on one track break M2's end-of-line rule. Of the markers on ``AO221x1`` 95% involve only the cell's own nets, 93% on ``OA211x2`` and 80% on ``SDFHx1``, so padding and global-route capacity do not reach them. From this we took ``AO221``, ``AO222``, ``OA222`` and ``AO32`` out of use (1,111 cells on route-7, 1,586 markers on M1, V1 and M2 in route-3), kept one free site each side of every cell, and kept the global router's adjustments. ``OA211x2`` (1,868 cells, 924 markers) stays in use for now, because its replacement would add about 2,000 cells. ``SDFHx1``, the only scan flop placed, carries 46% of the markers on cells, and none of these changes touches it.

A 60 by 60 um window of dense logic, cut from the block with every other net removed, was no cheaper to route per thread than the whole block (a tenth of the first iteration in 14 to 15 minutes on 4 threads, against 3.4 minutes on 14 for the whole block), and one thread was busy in the router's DRC setup while the others waited. So the marker rates were not measured in a window.

Route-8: the cts-4 netlist to global route and the router's first iteration
---------------------------------------------------------------------------

Global routing of cts-4 finished with no overflow on any layer (693,016 um, 63,013 nets; M2 27.7% and M3 27.0% used). Repair at global route fixed slew and setup only, since hold was repaired once in the stitch stage::

    global_route: func and bist slow at global route, setup WNS 62.3 ps, hold WNS -4.9 ps
    global_route: func and bist fast at global route, setup WNS 315.8 ps, hold WNS -42.0 ps

Setup at SS is 48.5 ps better than route-6's +13.8 ps at the same stage. Hold on the global routes' estimate misses, at its worst on the write data from the group writer into GB0 (-30.0 ps at FF, 111 endpoints, ``report_checks`` in a session of its own). The same database estimated as in the stitch stage (M7 clock wires) gives +10.5 ps with no violating endpoint. calib-1 (``runs/cts.rst``) found the global routes' clock estimate 34 ps late on average at FF and the least faithful of the settings tried, so the extraction after detailed routing decides.

Release-1: detailed route and the ECO stage
-------------------------------------------

Release-1 is the first ``make signoff`` from a clean checkout (``runs/signoff.rst``). Global routing had no overflow (702,269 um, 62,791 nets; M2 28.0% and M3 27.2% used), and the detailed router took 54.9 minutes on 14 threads at a peak of 38.3 GB, against route-7's 152 minutes and 39.4 GB on the machine of the earlier sessions. This machine is about three times faster on every stage (the tree stage took 288 s against cts-4's 947 s), so the time, not the netlist, explains most of the gain. The markers of the first iteration are the same as route-7's (14,975 against 14,990)::

    [INFO DRT-0199]   Number of violations = 14975.      (iteration 0, 16.2 min)
    [INFO DRT-0199]   Number of violations = 1444.       (iteration 1, 24.0 min)
    [INFO DRT-0199]   Number of violations = 558.        (iteration 2, 9.8 min)
    [INFO DRT-0199]   Number of violations = 2.          (iteration 3, 4.8 min)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 11:35:19, elapsed time = 00:54:53, memory = 32718.21 (MB), peak = 38260.62 (MB)

The extracted routing (``6_route``) had setup +66.2 ps at SS, 42.7 ps better than route-7, and hold -23.4 ps at SS and -27.7 ps at FF on 69 endpoints: the write data and addresses into GB2, GB3 and WS2, and the first flops of three chains behind their scan inputs.

The ECO stage repaired hold (279 nets changed) and, as written then, destroyed the wires of those nets only. The router still visited the whole block: its first two iterations took 21.1 and 20.8 minutes at a peak of 42.0 GB, as long as the full route's, and the third stopped on a pin of a net that the repair had not touched::

    [ERROR DRT-1231] Pin u_rans_coder.piece\[252\].entry\[15\]$_DFF_P_/SE does not have access point
    eco: no access point for u_rans_coder.piece\[252\].entry\[15\]$_DFF_P_/SE, net net5862 is routed again (attempt 1)
    eco: no access point for u_rans_coder.piece\[234\].entry\[10\]$_DFF_P_/D, net net4964 is routed again (attempt 2)

Each restart repeats the whole first pass, so after 2 hours the stage was stopped in its third attempt. Routing only the changed nets saved no router time here and cost two restarts, so ``flow/eco.tcl`` now destroys every signal wire after the repair and routes the block again from its guides, as long as the detailed routing stage. Release-1 was then resumed from its ``7_final`` database with that change (commit 92462c4), and its ECO routed the whole block.

Hold at global route against the extraction (calib-2)
-----------------------------------------------------

The cause of the ECO is hold that the global routes' estimate did not show. In a session of its own, release-1's ``6_grt`` was routed globally again with the stage's settings, and the hold slack of every endpoint within 80 ps of a miss was taken from the global routes' estimate and then from the extracted SPEF of ``7_final`` (the same netlist apart from fill), with the stage's repair constraints (the BIST select free and 108 ps between clk and pclk):

============ ======== ============ ======== ========== ========== ==========
corner       pins     endpoints    mean     1%         0.1%       worst
============ ======== ============ ======== ========== ========== ==========
SS           macros   27           -10.9    -24.5      -25.0      -25.1
SS           others   15,777       -1.5     -8.9       -22.0      -51.6
FF           macros   799          -7.7     -49.2      -56.9      -57.6
FF           others   21,148       -1.0     -14.6      -39.6      -56.9
============ ======== ============ ======== ========== ========== ==========

The figures are the extracted slack less the estimated one, in ps. At FF 116 of the 121 extracted misses are macro inputs, whose clocks hung on long unbuffered feeds (``runs/cts.rst``, cts-5). The other endpoints are within 15 ps of the estimate in 99% of cases. ``flow/global_route.tcl`` now repairs hold again on the global routes with a 15 ps margin, and cts-5c feeds the macros through repeaters. Neither has been through detailed routing yet.

Both changes were run once, on two threads in a scratch copy, from release-1's placed database through the tree (cts-5c), the stitch and global routing (grt-9). The stitch stage needed 2,507 hold buffers (release-1: 2,651) and left setup at +48.5 ps at SS (release-1: +20.3 ps). The hold repair on the global routes then added 269 buffers::

    [INFO RSZ-0046] Found 326 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 220 hold buffers.
    [INFO RSZ-0046] Found 47 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 49 hold buffers.
    global_route: func and bist slow at global route, setup WNS 32.2 ps, hold WNS 35.1 ps
    global_route: func and bist fast at global route, setup WNS 294.4 ps, hold WNS 15.1 ps
    global_route: hold buffers on scan paths 1641, on functional paths 1465, on both 0; by cell BUFx2_ASAP7_75t_R 6, HB4xp67_ASAP7_75t_R 3100

This database was not routed in detail. Whether the extraction then needs no ECO is for the next clean build to show.

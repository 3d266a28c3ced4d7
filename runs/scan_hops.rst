Scan hops over 40 um
====================

The stitch stage orders 15,779 scan flops into 16 chains of 986 or 987 by placement. Nine hops are longer than the 40 um that the requirements allow, all between BIST collar flops at the memories' pin edges (``build/flow/reports/stitch_scan_hops.rpt``):

.. code-block:: text

   scan_in[0]: hop of 67.3 um from u_gb2.test_data$_DFF_P_ to u_gb2.test_addr\[0\]$_DFF_P_
   scan_in[9]: hop of 58.0 um from u_ws2.compare_data$_DFF_P_ to u_gb5.compare_data$_DFF_P_
   scan_in[9]: hop of 59.9 um from u_gb6.compare_data$_DFF_P_ to u_gb4.compare_data$_DFF_P_
   scan_in[15]: hop of 50.4 um from u_gb7.test_data$_DFF_P_ to u_gb5.test_data$_DFF_P_

Cause
-----

Each collar keeps its test address, test data and compare registers next to the memory's pins, and the global placer puts nothing else there. The nearest flops of ``u_gb5.compare_data`` are the compare registers of GB6 (28.4 um) and GB4 (31.5 um), and the nearest of ``u_gb4.compare_data`` are those of WS2 and GB5. These registers form strings along the arms at about 25 to 30 um spacing, and the main body of flops lies more than 40 um from the strings' ends. No order of the same placement reaches them with hops under 40 um.

Trial
-----

We tried two changes to the planner on the placed database of this run, outside the flow, and kept neither:

- moves of whole stretches of up to 48 flops from every hop over 30 um, anywhere in the path, either way round;
- before ordering, every group of fewer than 32 flops that stands more than 20 um from the rest moved to 12 um from the nearest flop of a large group (62 flops moved, among them the test address registers of GB3, GB4 and WS1).

============================================ ============= =============
planner                                      hops > 40 um  longest (um)
============================================ ============= =============
as built (2-opt, single moves, cost hop^3)    9             67.3
with stretch moves                            9             67.3
with stretch moves and the 62 flops moved     3             102.1
============================================ ============= =============

The moved flops end near the body, but the strings between two arms' collars still have to be crossed once, and the longest hop grew. The hop target stays open (``signoff/pending``, scan_hops). A fix needs the collar registers placed as one group with a path to the rest, for example by a placement region per arm's collars, which changes placement and was not tried.

Chains by the built tree (cts-4, release-1)
-------------------------------------------

Since cts-4 the planner keeps the flops of each leaf net together and moves a flop to another leaf only to mend a hop over the limit (``runs/cts.rst``). Release-1's stitch left five hops over 40 um, all between collar flops:

.. code-block:: text

   scan_in[5]: hop of 49.8 um from u_ws0.compare_data$_DFF_P_ to u_ws2.compare_data$_DFF_P_
   scan_in[10]: hop of 47.2 um from u_gb0.compare_data$_DFF_P_ to u_gb1.compare_data$_DFF_P_
   scan_in[10]: hop of 48.8 um from u_gb0.test_data$_DFF_P_ to u_gb2.test_data$_DFF_P_
   scan_in[10]: hop of 65.7 um from u_gb2.test_data$_DFF_P_ to u_gb2.test_addr\[0\]$_DFF_P_
   scan_in[14]: hop of 49.2 um from u_gb4.test_addr\[8\]$_DFF_P_ to u_ws1.test_addr\[8\]$_DFF_P_

The planner was run again offline on release-1's flop table with the mend limit at 30 um instead of 40 (scan-hops-2). It left nine hops over 40 um, the longest still 65.7 um, and took 12.5 minutes against the stage's 2. An offline run with the stage's own limit of 40 um also left nine, so the offline runs do not reproduce the stitch stage's plan of five, and the limit made no difference between them. Why the offline runs differ from the stage's was not found.

Three flops of release-1's placement have no second scan flop within 40 um: ``u_gb0.test_data`` (nearest 24.1 um, next 48.8 um), ``u_gb1.compare_data`` (29.3 and 41.1 um) and ``u_ws2.compare_data`` (27.4 and 49.8 um). A flop inside a chain has two neighbours, so each of these makes a hop over 40 um unless a chain begins or ends on it. The planner cuts one path into 16 equal parts, which puts the chain ends where the counts fall, not on these flops. The other two hops (65.7 and 49.2 um) are ones that the mend did not find a move for.

============================ ============= ============= ===============
planner, placement           hops > 40 um  longest (um)  forced by place
============================ ============= ============= ===============
by place, cts-3               2             67.3          not counted
by leaf, cts-4                7             68.9          not counted
by leaf, release-1            5             65.7          3
by leaf, limit 30, offline    9             65.7          3
============================ ============= ============= ===============

So the target is missed after three planners (scan-hops-1, cts-4 and scan-hops-2), with five hops over 40 um and the longest 65.7 um in release-1. The cause is the collars' isolated flops. Two further fixes follow from it and were not tried: end chains on the flops that have no second neighbour within 40 um, which the equal cuts allow only if the path is built to put them there, or place each arm's collar registers as one group near the logic.

The crossings check of release-1 found a synchronizer's first stage driving a lockup latch (``runs/signoff.rst``). The planner now keeps first stages off both sides of every join between clock domains. Run offline on release-1's table, it put both clock changes between ordinary flops (``u_config_bridge.irq_level`` to ``u_apb_regs.prdata[7]``, and ``u_apb_regs.reset_ack`` to ``u_config_bridge.access_addr[0]``), with chains of 986 and 987 flops. No stitch stage has run it yet.

Chain ends on the collar flops (scan-hops-3)
--------------------------------------------

Release-2's stitch stage, with the planner above, left 7 hops over 40 um (longest 75.1 um, ``u_ws2.compare_data`` to ``u_gb6.compare_data``) and spent 13.4 minutes in the planner. Two causes were found in the planner itself:

- The mend took rounding noise for a gain. It judged moving a flop by the difference of two whole-path sums, which carries about 1e-9 of noise, so it went on making moves that gained nothing. The flow's interpreter (``/usr/bin/python3`` with NumPy 2.2.4, which OpenROAD's path puts first) and the shell's (NumPy 2.4.6) round differently, so they split at the mend's 11th move. That is why offline runs gave 9 hops where the stage gave 5 (scan-hops-2). The mend now takes the saving from the flop's own hops alone.
- The equal cuts put chain ends where the counts fall.

``scripts/scan_chains.py`` now peels off each flop with fewer than two others within 40 um, working inwards, and hangs it beside its nearest flop, so that it can only lie at a chain end. A group out of reach of all other flops is hung over the hop that the placement forces. The tour through the leaf clusters is closed, and each hop still over 40 um is taken onto a chain boundary by reversing a stretch of the path, which keeps the lengths within two flops, every hop inside a chain within 40 um and on one clock, and the domain joins as they were. The plan is the same under both interpreters.

We ran it offline on both stitch tables and then through a scratch stitch stage on release-2's tree database (4 threads):

=============================== ============= ============= ============= ============== ========
table, planner                  hops > 40 um  longest (um)  chain lengths shared leaf    planner
=============================== ============= ============= ============= ============== ========
release-1, before               5             65.7          986 to 987    88.3%          12 s
release-1, now (offline)        3             66.6          986 to 987    88.3%          18 s
release-2, before (stage)       7             75.1          987 to 988    88.3%          13.4 min
release-2, now (scratch stage)  4             70.6          987 to 988    88.3%          23 s
=============================== ============= ============= ============= ============== ========

The scratch stage took 204 s in all, with 2 lockup latches, 2,650 hold buffers (2,647 in release-2's own stage), setup +55.1 ps at SS and hold +21.1 ps at SS and +14.2 ps at FF. Its four long hops::

    scan_in[10]: hop of 70.6 um from u_gb0.test_addr[0] to u_gb2.test_data
    scan_in[10]: hop of 48.4 um from u_gb1.compare_data to u_line_buffer.s1_width[0]
    scan_in[10]: hop of 40.3 um from u_gb4.test_data to u_gb4.compare_data
    scan_in[13]: hop of 45.4 um from u_gb0.compare_data to u_ingest.cur_row[12]

Three of them are forced by release-2's placement, each at the shortest length that it allows. The 44 ``test_addr`` flops of ``u_gb0`` to ``u_gb3`` are 70.6 um from any other scan flop, ``u_gb0.compare_data`` 45.4 um, and ``u_gb4`` to ``u_gb7.compare_data`` 40.3 um. The 48.4 um hop is not forced, and the cut placement found no free place for it. So the planner can't meet the 40 um rule on this placement. The collar registers must be placed within reach of the arm's logic, which is not tried yet. The new planner is committed for the next clean run; release-2 carries the one before it.

Collar groups moved within reach (scan-hops-4)
----------------------------------------------

Three of scan-hops-3's four hops are set by the placement, so the placement stage now moves such groups. After legalization, ``scripts/scan_reach.py`` groups the scan flops by 36 um reach, and each group apart from the largest moves as one piece toward its nearest flop of the rest, to within 32.4 um (0.9 times the reach). The cells are legalized again. We ran placement, the tree and the stitch stage in scratch from release-2's ``2_pdn`` with this and the new planner (4 threads):

    scan_reach: 49 flops moved in 3 groups, largest move 38.2 um
    stitch: 16 chains, 2 lockup latches
    stitch: func and bist slow, setup WNS 52.5 ps, hold WNS 20.3 ps
    stitch: func and bist fast, setup WNS 304.4 ps, hold WNS 10.3 ps
    stitch: scan_in[10]: hop of 48.5 um from u_gb7.test_data$_DFF_P_ to u_gb7.compare_data$_DFF_P_

=================================== ============= ============= ==================== ==================
placement, planner                  hops > 40 um  longest (um)  setup SS, tree (ps)  hold buffers, stitch
=================================== ============= ============= ==================== ==================
release-2, planner before           7             75.1          +114.2               2,647
release-2, new planner              4             70.6          +114.2               2,650
groups moved, new planner           1             48.5          +85.5                2,486
=================================== ============= ============= ==================== ==================

The 44 ``test_addr`` flops of GB0 to GB3 moved 38.1 um down their channels, the four ``compare_data`` flops of GB4 to GB7 7.9 um up, and ``u_gb0.compare_data`` 11.8 um down and 1.2 um across. The one hop left is not set by reach. ``u_gb6.compare_data`` and ``u_gb7.compare_data`` lie 3.3 um apart, and their only other neighbour within 40 um is ``u_gb5.compare_data``, so the three form a dead end with one way out, which a chain can enter only at its end. Neither the planner's rule (fewer than two neighbours) nor the reach rule finds such a group, and it is left open. Setup after the tree fell from +114.2 to +85.5 ps at SS. We did not trace whether that comes from the moved collar flops or from the second legalization. None of this has been routed.

Dead ends hung as chain ends, in a clean run (scan-hops-5)
----------------------------------------------------------

The planner now also finds a small group that meets the rest within 40 um through a single flop. It builds the 40 um neighbour graph of each clock's flops, takes each leaf of its block tree with at most 16 flops besides the cut vertex, and hangs the group from that vertex as an open path, which must then lie at a chain end. If the cut vertex is left with two flops in reach, one of which has only two itself, the vertex is in a corridor that the chain must walk to its end, so it goes with the group and peeling goes on from there. Offline on scan-hops-4's tables (``/usr/bin/python3``, NumPy 2.2.4), the first rule alone moved the hop elsewhere (53.7 um from ``u_ws2.compare_data`` to ``u_gb4.compare_data``), because ``u_gb5.compare_data`` then carried the group and sat next to ``u_ws1.compare_data``'s chain end. With the corridor rule the group became one sequence from ``u_gb4.test_data``::

    hung u_gb4.test_data: u_gb4.compare_data, u_gb5.compare_data, u_gb7.compare_data, u_gb6.compare_data
    hops 0
    chains: 1 of 986, 13 of 987, 2 of 988 flops

The planner took 50 s against 14 s, since the block tree is searched in Python. Release-3 ran both changes in a clean ``make signoff``: the reach step moved 49 flops in 3 groups as in scan-hops-4, the stitch stage took 239 s with 15,793 scan flops in 16 chains and 2 lockup latches, and neither the stitch stage nor the finish stage lists a hop over 40 um (``build/flow/reports/stitch_scan_hops.rpt`` and ``finish_scan_hops.rpt`` are empty).

=================================== ============= ============= ==================== ==================
run                                 hops > 40 um  longest (um)  setup SS, tree (ps)  hold buffers, stitch
=================================== ============= ============= ==================== ==================
release-2                           7             75.1          +114.2               2,647
scan-hops-4 (scratch)               1             48.5          +85.5                2,486
release-3                           0                           +85.5                2,483
=================================== ============= ============= ==================== ==================

Chains differ by two flops at most, as the rule allows. The layout check of release-3's final database is in ``runs/signoff.rst``.

Release-9's three hops (scan-hops-6)
------------------------------------

Release-9's stitch left three hops over 40 um, all among the BIST collar flops of GB4 to GB7 and WS1 and WS2: 55.6 um from ``u_ws2.test_data`` to ``u_gb4.compare_data``, 49.5 um from ``u_ws1.test_addr[6]`` to ``u_gb4.test_addr[6]``, and 42.1 um from ``u_gb7.test_data`` to ``u_gb7.compare_data`` (``runs/release.rst``). The planner, run offline on the stage's own tables (``scan_flops.tsv``, ``scan_ports.tsv``), wrote the stage's plan byte for byte in 1 min 42 s, so the causes were traced on those tables.

- The ``compare_data`` flops of GB5 to GB7 formed a group of their own, 40.6 um from ``u_gb4.compare_data`` and 42.1 um from ``u_gb7.test_data``, its nearest other flops. The placement's reach step had moved the group by (-8.3, +8.5) um toward ``u_gb4.compare_data``, and the legalizer that followed took the x part back, since the flops sit in the channel beside their macros' edge. Nothing checked the reach after legalization, so the 42.1 um hop was set by the placement.
- The flops of the collar region right of WS1 have 1 to 38 others within 40 um, and the region meets the rest of the die only past ``u_ws1.test_data`` and ``u_ws2.test_data``. The planner hung ``u_gb4.compare_data`` (one flop in reach) beside ``u_gb4.test_data``, and its mend left ``u_ws1.test_addr[6]`` to ``u_gb4.test_addr[6]`` in the path. The two hops lay 52 flops apart along the path, where the cuts lie about 986 apart, so only one of the region's long hops could take a cut.

The fix has two parts. The reach step legalizes the moved flops alone and runs again until no group is beyond 36 um, in the placement, stitch and ECO stages. A repair then orders again the sparse region around each remaining hop, along every pass that the chains make through it (``doc/plan.rst``, Scan). Offline, with the three ``compare_data`` flops 3.3 um higher, the repair took release-9's plan to no hop over 40 um in 6.2 s, in a region of 54 flops and two passes, with chains of 986 and 987 flops. With the flops where release-9 left them it finds no order, since the group is out of reach, and leaves the chains as they are.

Two runs on release-9's databases, outside the release:

- Stitch stage of this flow on release-9's ``4_cts.odb`` (scratch clone, 4 threads): the reach step moved the three flops in two rounds and then none, 15,789 scan flops in 16 chains with 2 lockup latches, setup WNS +46.7 ps at SS and hold WNS +14.8 ps at FF on the estimate, 1,478 hold buffers on scan paths and 925 on functional ones. Its plan still had one hop of 40.8 um, ``u_ws2.test_data`` to ``u_gb4.test_addr[0]``. The repair's search had failed within its budget on the chains as cut and succeeded on the same chains reversed. It now tries both ways round (f778a6e), and the planner on that stage's tables then writes chains of 986 and 987 flops with no hop over 40 um. The stage was not run again.
- The ECO stage's new steps on release-9's ``7_final.odb``, without routing (a scratch script): the reach step moved the three flops up by 5.1 um in two rounds, the repair ordered 54 flops along two passes, 38 scan inputs or scan-out gates were joined anew, and two repeaters and four hold buffers of the old hops drove nothing and were taken out. The traced chains had no fault and no hop over 40 um. Chain 13's new end, ``u_gb7.test_addr[10]``, took over its port's path at a repeater 124.8 um away, and the stage now puts a repeater on such a join for each 45 um (two here).

The pclk path's join (scan-hops-7)
----------------------------------

The first start of release-11 at e251646 (``runs/release.rst``) stitched one hop of 210.0 um, from ``u_rans_coder.product_sum[20]`` (clk) to ``u_apb_regs.u_sync.stage1[2]`` (pclk), and 1 lockup latch where release-9 had 2 (``build/flow/logs/stitch.log`` of that start). The planner, run offline on that stage's tables with ``/usr/bin/python3``, wrote the stage's plan byte for byte in 1 min 27 s.

The 94 pclk flops lie together at x 4 to 25 um, y 140 to 150 um, and their path through the 40 um neighbour graph ended on ``u_apb_regs.u_sync.stage1[2]``, a synchronizer first stage. No first stage may stand beside a join between clocks, so the join could not put the path anywhere inside the clk path, and the cheapest place left was the clk path's start, 210 um away. The planner's cuts then kept that hop inside chain 7, and the repair found no order for it. Release-9's placement had ended the pclk path on a flop that is no first stage, so no run before showed it.

The join now turns each end of a smaller clock's path inward when it stands on a first stage, as the writer already does at a chain's end: the stretch from the last flop that is no first stage to the end is reversed (``inward_ends`` in ``scripts/scan_chains.py``). On the same tables the plan then has no hop over 40 um (longest 39.9 um), 2 joins between clocks, no first stage beside a join or at a chain's end, and chains of 986 to 987 flops, in 57 s. ``make scan-order`` joins a pclk path that ends on a first stage into a row of clk flops. With ``inward_ends`` taken out it fails, with a hop of 42.0 um at the row's start, and with it it passes. The first start was stopped in global route, and release-11 started again from a clean checkout of 14d6d55.

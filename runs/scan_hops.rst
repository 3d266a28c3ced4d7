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

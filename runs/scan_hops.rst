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

Own gate-level checks on the clock tree's netlist
=================================================

``make gate NETLIST=... CHAINS=...`` ran the three checks of ``scripts/gate/`` in Icarus on the netlist written from the first clock tree database (about 74,000 cells with the tree and hold buffers) and its traced chain description. The routed netlist differs from it by the routing stage's repair buffers only, and the checks are to run again on it from ``make signoff``.

============ ======== ============================================================================ ========
check        result   figures                                                                      time
============ ======== ============================================================================ ========
gate-scan    pass     16 chains of 986 or 987 flops, 1,990 shift cycles at 100 MHz, every bit      6.5 min
gate-bist    pass     status 0x7fff, 14 of 14 macros pass, done 20,912 clk cycles after Update-IR  6.8 min
gate-reset   pass     8 control outputs known at all 160 samples after reset, scan_out low         0.4 min
============ ======== ============================================================================ ========

From the logs::

    chain  2   987 flops  odd   1003 bits compared  PASS
    scan: 16 chains, 1990 shift cycles at 100 MHz, 0 failing
    bist: done in poll 33 (status 7fff), 20912 clk cycles from Update-IR to its capture (limit 30000)
    bist: status 7fff in the next capture

Each check was made to fail on a bad input:

- ``SCAN_ALTER=3:longer`` (a chain description one flop too long): ``chain  3   987 flops  even   504 of 1003 bits wrong  FAIL``. A shorter chain and the wrong parity fail the same way.
- ``BIST_FAULT=u_gb3`` (one read bit of GB3 forced low): ``macro  3  GB3  FAIL``, status 0x7fef.
- ``RESET_SKIP=presetn``: s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser and irq stay unknown. ``RESET_SKIP=trst_n`` leaves tdo unknown, and ``RESET_X=irq`` fails on irq.

Not checked here: capture cycles, and any timing, since the simulation has no delays beyond 5 ps on flop and latch outputs. tck runs at exactly 32 clk periods, so the BIST crossings are exercised at one phase only. With psel low, pready and pslverr stay known even without presetn, so the pclk domain's reset shows only through irq.

Second run (gate-2), on the cts-3 netlist
-----------------------------------------

The same three checks on the netlist written from the cts-3 database (R3-1 RTL, spread placement) and its traced chains (``make -k -j3 gate NETLIST=... CHAINS=...``). The BIST check now judges the pass bits in the capture that first shows done and requires the next capture to equal it.

============ ======== ======================================================================== ========
check        result   figures                                                                      time
============ ======== ======================================================================== ========
gate-scan    pass     16 chains of 986 or 987 flops, 1,990 shift cycles at 100 MHz, 0 failing      5.9 min
gate-bist    pass     status 0x7fff in the first capture with done and in the next, 14 of 14       6.8 min
gate-reset   pass     8 control outputs and scan_out known at all 160 samples after reset          0.3 min
============ ======== ======================================================================== ========

Done came in poll 33, 20,912 clk cycles from Update-IR to its capture, as in gate-1: the added clk cycle falls inside one poll's interval. With tck at exactly 32 clk periods the capture meets the crossing at one phase only, so the simulation shows the new order of pass and done but cannot show the old race.

Third run (gate-3), on the routed netlist
-----------------------------------------

The same three checks on ``7_final.v``, the netlist written from route-7's routed database before the ECO stage, and its traced chains (``make -k -j3 gate NETLIST=build/flow/7_final.v CHAINS=build/flow/7_final.chains.txt``). This is the netlist that the diagnostic sign-off run of route-7 read. The ECO stage's 204 hold buffers are not in it.

============ ======== ======================================================================== ========
check        result   figures                                                                      time
============ ======== ======================================================================== ========
gate-scan    pass     16 chains of 986 or 987 flops, 1,990 shift cycles at 100 MHz, 0 failing      5.7 min
gate-bist    pass     status 0x7fff in the first capture with done and in the next, 14 of 14       5.6 min
gate-reset   pass     control outputs and scan_out known after reset                               0.2 min
============ ======== ======================================================================== ========

::

    bist: done in poll 33 (status 7fff), 20912 clk cycles from Update-IR to its capture (limit 30000)
    bist: 14 of 14 macros pass
    scan: 16 chains, 1990 shift cycles at 100 MHz, 0 failing

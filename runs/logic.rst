Logic checks on the clock tree's netlist
========================================

Before routing we ran the sign-off command's logic checks on the first clock tree database (``--only gatesim,equiv,rtl,structure,crossings -j 3``, a copy of the configuration that names that database). The netlist is the one that routing starts from.

============ ======== =========================================================================== =======
check        result   lines                                                                       time
============ ======== =========================================================================== =======
structure    pass     7 of 7 items, the two lockup latches listed                                 45 s
crossings    pass     13 of 13 items; trst_n listed as other, not verified                        278 s
equiv        pass     6 of 6 items, compared with scan_en = 0 and test_mode = 0                   303 s
gatesim      pass     18 of 18 items, every bench run on the synthesised and this netlist         666 s
rtl          fail     4 of 6 items; registers and macros                                          1,815 s
============ ======== =========================================================================== =======

The rtl check reported::

    fail registers: 445 of 15885 registers' next states differ from the RTL: u_ma_tree.g_level[1].in_valid, context_rdata, read_macro[0], u_at0.test_clear, u_at0.test_data and 440 more
    fail macros: 96 of 879 macro inputs differ from the RTL: u_gb7.u_macro/addr_in[0], ...
    note: 203 registers of the RTL have no partner: u_rans_coder.product_sum[8], ...
    note: 9 registers of the final netlist have no partner: scan_lockup_1_0, scan_lockup_1_1, u_ma_tree.stage_valid[2], ...

Of its points, 2 differ, 5 are undecided and 443 are unmatched (``rtl/points.txt``). The netlist is proved equal to the synthesised one (equiv), and the bench passes on both netlists, so we suspect the matching of register names between the RTL and the netlist, which was not traced inside the checker. Two cases point that way. The tree's level k valid bit is the register ``stage_valid[k]`` in the netlist, while the RTL also names it ``g_level[k].in_valid`` through a wire assigned from it, and the checker lists the netlist's ``stage_valid[2]`` to ``[4]`` as having no partner. The coder's ``product_sum`` bits have no partner at all, so synthesis merged or moved them. A register fed by an unmatched one can't be matched either. The fix that we intend is in synthesis, not in the RTL: keep flop names (splitnets, and rename of the flops' output wires before mapping) and list any register that synthesis still moves under ``[[retimed]]``. It was not tried in this pass, and the check stays open. While reading the synthesis script we found that its line ``renames -wire``, meant to give each register the name of the wire it drives, names no Yosys command and does nothing: the synthesis log has no RENAME pass. The register names in the netlist come from the flop mapping instead. Correcting it changes the netlist, so it waits for the next full build.

Register names (after route-5)
------------------------------

The checker's list of unproved points from logic-1 (``rtl/points.txt``) has 2 differing, 5 undecided and 443 unmatched registers, 212 RTL registers with no partner in the netlist and 3 netlist registers with none in the RTL. Among the 212, 48 are words of the predictor's delay line (``delay_data``), which Yosys infers as a memory, and 24 are ``q1_w`` and ``q1_n``, which it feeds. About 200 of the unmatched registers are the predictor's later pipeline stages (``q1_*``, ``q2_*``), whose next states depend on those. The rest lie behind the configuration read data, the tree's property registers and the coder's ``product_sum``.

The synthesis script's ``renames -wire`` is not a Yosys command, and Tcl's own ``rename`` takes the place of Yosys's in the script. A scratch synthesis with ``splitnets`` and ``yosys rename -wire t:*DFF*`` before flop mapping gave the same 15,869 flop names as the flow's netlist but six: the two stages of each synchroniser gain a bit index (``stage1[0]``), which would break the constraints' and crossings' names. So name-keeping is not the cause, and the line stays as it is until the synthesis changes. A second scratch synthesis with ``synth -nordff``, which keeps flops out of memory read ports, wrote a netlist that OpenSTA could not read (an escaped vector name of the delay line), so its effect on the rtl check is not known.

Broadcast registers kept whole (logic-2)
----------------------------------------

The points of release-1's rtl check (the same 2 differing, 5 undecided and 443 unmatched registers) centre on the BIST arms. The collars of GB4 to GB7 and WS0 to WS2 (``u_gb4.test_data`` and the like) have no partner, and so do the address and enable inputs of those seven macros, while the collars of the first arm match. In release-1's synthesised netlist the engine has one ``bist_valid``, ``bist_clear``, ``bist_write`` and ``bist_data`` flop and one of each stage, where the RTL has one a arm::

    DFFHQNx1_ASAP7_75t_L \u_mbist.bist_valid[0]$_SDFF_PP0_     (no [1] or [2])

The synthesis script split the broadcast registers with ``splitcells`` and then marked them keep. ``splitcells`` works only on logic cells such as ``$and`` and ``$mux`` and leaves flops whole, so each three-bit register stayed one cell, its equal bits were merged, and one flop drove all three arms. The placement fix of place-1 had therefore held only for the address bits, whose stages are written differently. The script now maps those registers to single-bit flops (``techmap``) before it sets keep, and a scratch synthesis keeps three of each.

We ran the rtl check alone on that scratch netlist after the scan stage (``1_scan.odb``, a copy of the configuration that names it)::

    PASS  rtl          7 of 7 items passed, 346 s
            note: compared only with scan_en = 0, test_mode = 0
            note: not a full proof: 1 of 49050 compare points rest on 20000 random cycles (u_rans_coder.check_sum[13])

So the merged broadcast was the cause of all 445 registers and 96 macro inputs, and the register names were not. The netlist gains 14 flops (15,883 against 15,869 before mapping). The routed netlist of release-2 is the first to carry the change.

Release-9's rtl failures traced to one net (rtl-trace-1)
--------------------------------------------------------

Release-9's rtl check failed three items: 421 registers whose next states differ or have no partner, the reset of ``u_preset_sync.stage2``, and the ``ce_in`` pins of the eight GB macros (``runs/release.rst``). Release-8 passed the same check, and c595348 had changed only ``reset_sync`` and ``mbist``.

In release-9's final netlist, seven flops drive from QN a net that synthesis named after an RTL wire. Mapping puts an inverter after each flop's QN, and ABC folds it into a wire that the RTL defines as the register's inverse. One of the seven is ``u_preset_sync.stage2``, whose QN was the net ``u_preset_sync.rst_sync``. In the RTL that wire is ``~stage2 | rst_hold``, and ``rst_hold`` is constant for the APB side, whose ``extend`` is tied low. ``u_reset_sync.stage2`` is the same cell, but its QN feeds an OR with its live ``rst_hold`` and kept a tool name. The check names a register by its instance or its output net.

We ran the rtl check alone on two copies of release-9's ``8_eco.odb``, with a copy of the configuration that names each (``--only rtl``):

========================================================= ======== =================== ======
copy                                                      result   items               time
========================================================= ======== =================== ======
``u_preset_sync.rst_sync`` renamed (v1)                   pass     7 of 7              638 s
all seven RTL-named QN nets renamed (v2)                  pass     7 of 7              691 s
========================================================= ======== =================== ======

So that one net caused all three items: the check took the flop by a net that carries the name of its inverse, and the 421 registers and the eight ``ce_in`` pins followed from that one register. With the name changed, no item of the check finds a difference between the netlist and the RTL. Both copies rest 2 of 49,053 compare points on random cycles (``u_rans_coder.check_sum[13]``, ``u_rans_coder.product_sum[51]``).

The synthesis script now gives each net on a flop's QN a private name, ports aside (``renames -hide``, e3ae00a). A synthesis of main with it (``/var/cache`` scratch clone, 2026-12-25) has no RTL name on a QN net and the same 15,883 flops and 47,405.3 um2 of Liberty area as release-9's. The rtl check alone on its scan netlist (``1_scan.odb``) passed 7 of 7 items in 601 s. The ECO stage gives the same rule to a netlist synthesized before it, by renaming each QN net whose name ``1_synth.v`` took from the RTL. Release-10 carries that rename.

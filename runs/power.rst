Power of release 1.1
====================

Release 1.1 draws 99.42 mW in sign-off's power check, at TT in func, with the activity of the workload run over the window in which both halves of the group buffer are busy (117,790 to 138,270 ns). We divided that figure by cell, net, unit, threshold and clock gate to choose the changes of release 1.2. The source is release-6's sign-off run of the ECO's database (``build/signoff/pukaki_ans_eco``, SIGNOFF PASS, 2026-12-24): its ``report.json``, the timer's power of each instance (``power/instances.tsv``), the clock and register groups (``power/clocks.log``), each pin's activity (``activity/activity.tcl``) and the final netlist. ``scripts/power_breakdown.py`` reads those files and writes the tables below, and its whole output for that run is ``runs/power/release-1.1.txt``. It stops with an error on a missing file or on a netlist or activity line that it does not parse (seen on a folder that holds only ``report.json``).

Where the 99.42 mW go (power-1)
-------------------------------

=================================== ========= ==============================================================
group                               mW        content
=================================== ========= ==============================================================
macro                               82.62     34.12 from the macros' Liberty on the workload, plus 48.50 fixed
clock                               7.32      tree buffers and clock gates, with the nets that they drive
sequential                          6.45      registers, lockup latches and synchronizers
combinational                       3.03      everything else, hold buffers included
standard cells (power - macro)      16.80
=================================== ========= ==============================================================

The macro group counts each macro twice over: the timer's power from the macro's own Liberty, and the fixed ``power.macro_mw`` of the limits (11 x 4.0 plus 3 x 1.5 mW). So the standard cells draw 16.80 mW, not the 51 mW that a reading of the limits' macro figures alone would give. The timer's columns over all instances, macros included but the fixed part left out, are 43.76 mW internal, 5.22 switching and 1.95 leakage. Of the standard cells' 16.80 mW, 11.46 are internal, 5.21 switching and 0.14 leakage.

Each macro draws about 2.28 mW in the timer (4.44 for the register file), almost all of it the Liberty's 1.345 pJ a clock edge at 1.6 x 10^9 edges a second. Its clock runs every cycle, while ``ce_in`` is high in 0 to 12.5% of the window (0 on ``u_gb0`` to ``u_gb2``, 2.4% on the word stacks, 10 to 12.5% on the others).

Clock network
-------------

Sign-off's clock group holds every cell whose output carries a clock:

======================= ======= ======== ========== ===========
cell                    count   mW       internal   switching
======================= ======= ======== ========== ===========
BUFx12_ASAP7_75t_L      2,860   7.107    4.114      2.976
ICGx1_ASAP7_75t_R       599     0.167    0.166      0.001
BUFx12f_ASAP7_75t_SL    2       0.027    0.017      0.010
BUFx16f_ASAP7_75t_SL    1       0.016    0.007      0.008
BUFx6f_ASAP7_75t_SL     3       0.007    0.003      0.004
INVx1_ASAP7_75t_R       1       0.000    0.000      0.000
======================= ======= ======== ========== ===========

The tree builder was given BUFx12 alone (``flow/cts.tcl``). 1,858 of the 2,860 sit below clock gates that stay off in the window and draw 0.013 mW between them. The other 1,002 switch at the full clock rate and draw 7.09 mW, about 7.1 uW each: 591 drive registers (about 8 each), 150 drive clock gates, 235 drive other tree buffers, and 15 drive the macros' clock pins. A switching BUFx12 costs about 2.6 fJ of internal energy an edge, four times a register's clock pin. The ten nets that draw the most switching power are all clock nets: six register leaves of 7 to 16 loads at 10 to 12 uW each, then the macro feeds at 9.9 uW each, since a macro's clock pin is 25 fF.

The registers' clock pins are part of the sequential group. We charged each register, per clock edge at its pin, the median power of the registers of the same cell whose pins never moved in the window (2,176 SDFHx1 at 0.627 fJ an edge). That gives 4.87 mW for the 5,746 registers whose clock moves, three quarters of the sequential group. This is an estimate, since the timer gives power by instance, not by pin.

Clock gating
------------

11,062 of the 15,885 registers (69.6%) sit behind one of the 599 clock gates. The gates' enable duty over the window:

========================================= ======= =========== ========== ==============
gate group                                gates   registers   mW         enable duty
========================================= ======= =========== ========== ==============
``u_rans_coder.u_load_gate``              1       661         0.212      20.0%
``u_rans_coder.piece[*].u_gate``          512     8,704       0.165      0
``u_rans_coder.u_stage1_gate`` to ``5``   5       324         0.128      20.0%
``u_ma_tree.g_node[*].u_gate``            31      992         0.011      0
``u_tokenizer.u_token_gate``              1       29          0.011      20.0%
``u_residual.g_entry[*].u_gate``          32      128         0.009      0
``u_tokenizer.cluster[*].u_gate``         16      192         0.005      0
``u_rans_coder.u_low_gate``               1       32          0.000      0
========================================= ======= =========== ========== ==============

The gated registers draw 0.54 mW with their gates. The 4,823 free-running ones draw the rest of the sequential group:

===================== =========== ======== ============================ =====================
unit                  registers   mW       mapped from an enable flop   Q changes per cycle
===================== =========== ======== ============================ =====================
``u_predictor``       1,048       1.779    14                           22.3%
``u_ma_tree``         774         1.086    0                            13.4%
``u_line_buffer``     423         0.682    180                          18.1%
``u_packer``          578         0.582    481                          0
``u_ingest``          521         0.552    184                          1.9%
``u_config_bridge``   265         0.267    237                          0
``u_word_stack``      186         0.190    103                          1.9%
``u_mbist``           159         0.160    37                           0
``u_group_writer``    133         0.158    62                           7.4%
``u_tokenizer``       110         0.118    0                            2.8%
macro collars         242         0.242    14                           0
others                384         0.262
===================== =========== ======== ============================ =====================

Synthesis turned each enable into a multiplexer ahead of D, so the enable is no longer a named net and its duty is not read here. The share of cycles in which Q changes is the least duty that an enable could have. 2,848 free-running registers change in fewer than 5% of the cycles. Their clock pins draw 2.77 mW, and 256 switching leaf buffers that drive only such registers draw 1.79 mW more.

Units and thresholds
--------------------

Registers keep their unit's name through flat synthesis. Other cells take the unit of a neighbour a few nets away, and a clock buffer the unit of most registers below it, so the split between neighbouring units is approximate.

================== ======== ======== ======== ============ =============== ============
unit               cells    mW       clock    sequential   combinational   leakage uW
================== ======== ======== ======== ============ =============== ============
``u_predictor``    3,638    3.474    1.019    1.779        0.675           7.6
``u_rans_coder``   31,094   3.397    1.999    0.415        0.983           97.0
``u_ma_tree``      7,359    2.509    0.922    1.089        0.499           10.5
``u_line_buffer``  1,908    1.248    0.324    0.682        0.242           2.0
``u_packer``       4,084    1.215    0.630    0.582        0.004           5.5
``u_ingest``       2,086    1.123    0.522    0.552        0.050           4.1
others             11,962   3.836    1.906    1.354        0.573           13.9
================== ======== ======== ======== ============ =============== ============

=========== ======== ======== ============
threshold   cells    mW       leakage uW
=========== ======== ======== ============
LVT         22,199   14.181   67.7
RVT         34,557   1.766    4.5
SLVT        5,375    0.857    68.7
=========== ======== ======== ============

LVT carries the registers, the clock gates and the tree (``flow/settings.tcl`` gives the first threshold of the list to them), so it carries most of the power. Leakage is 0.14 mW in all, under 1% of the standard cells' power, and half of it is the 8.65% of cells on SLVT.

Hold buffers
------------

There are 2,839 hold buffers (2,830 HB4xp67 from the stitch and global-route stages, 9 from the ECO stage), and they draw 0.044 mW in all. 1,619 of them lead to a scan-in pin, and none of those also reaches a functional pin. 174 of those 1,619 see their input move in the window, because the register ahead of them toggles with functional data. They draw 0.018 mW. Hold buffers are not worth a change for power.

Cells and nets that draw the most
---------------------------------

From ``runs/power/release-1.1.txt``, the timer's power only::

    cell                  count      mW  internal  switching  leakage uW
    fakeram7_2048x39         11  25.107    23.687      0.002      1417.9
    BUFx12_ASAP7_75t_L     2860   7.107     4.114      2.976        16.6
    SDFHx1_ASAP7_75t_L    15792   6.452     5.822      0.586        44.4
    fakeram_256x64            2   4.571     4.308      0.005       257.8
    fakeregfile_128x64        1   4.440     4.304      0.007       128.9
    XNOR2x2_ASAP7_75t_R    1674   0.277     0.186      0.091         0.3
    BUFx2_ASAP7_75t_L      1060   0.237     0.035      0.200         1.2
    INVx1_ASAP7_75t_R      4224   0.231     0.050      0.180         0.2

    net                                driver cell  loads  transitions per us  switching uW
    clknet_6_61__leaf_clk_regs  BUFx12_ASAP7_75t_L     15              1600.0         11.70
    clknet_6_57__leaf_clk_regs  BUFx12_ASAP7_75t_L     16              1600.0         11.68
    clknet_4_15_0_clk           BUFx12_ASAP7_75t_L      8              1600.0         11.00
    macro_clock_10_net          BUFx12_ASAP7_75t_L      1              1600.0          9.91

The next cell after the registers and the tree draws 0.28 mW. The logic's power is spread thin, and no single cell type or net beyond the clock is worth a change of its own.

Causes and fixes
----------------

The standard-cell target of release 1.2 is 90% of 16.80 mW, that is 15.12 mW, a saving of 1.68 mW. The estimates below come from the figures above and the kit's Liberty at TT, before any trial.

============================================ ========== ================================================================== =================
share                                        mW         fix                                                                saving (estimate)
============================================ ========== ================================================================== =================
switching tree buffers                       7.09       smaller buffers at the leaves and the gates' level, fewer leaves   2.0 to 2.5
register clock pins of quiet registers       2.77       clock gates on an existing valid or enable (RTL)                   up to 2.8
leaf buffers of quiet registers              1.79       the same gates, which stop those leaves                            up to 1.8
macro clock pins                             32.3       a gate on each macro's clock with ``ce_in`` (RTL)                  up to 28, not standard cells
hold buffers                                 0.044      none                                                               under 0.02
leakage, threshold                           0.14       none                                                               under 0.07
============================================ ========== ================================================================== =================

- The tree is the first change, because it needs no RTL. A BUFx4 costs about 0.50 fJ of internal energy an edge at mid slew and load, where a BUFx12 costs 1.42 fJ (the kit's LVT Liberty at TT), and its input is 0.55 fF against 1.25 fF. Moving the 741 switching buffers that drive registers and gates to that class saves about 2.0 mW of internal power and 0.2 mW of switching in the level above, if the clock slew at the registers stays within sign-off's 60 ps at TT. Larger leaf clusters save more. This is judged at the tree and the global route with a power estimate on the workload's activity.
- Gating the quiet free-running registers (``u_packer``, ``u_ingest``, ``u_config_bridge``, ``u_word_stack``, ``u_mbist`` and parts of ``u_ma_tree``) is an architecture change and needs a review. It is the second attempt if the tree alone falls short. The estimate is an upper bound, since an enable's duty is at least the change rate used here.
- Gating the macros' clocks would cut the total far more than any standard-cell change, because the macro model draws its clock energy on every edge whatever ``ce_in`` is. It adds 14 gates and changes the macros' clock arrival, so it is an architecture change as well, and a later candidate.
- Setup repair that upsizes beyond need and the choice of threshold are not large shares here: all logic, upsized or not, draws 3.03 mW, and leakage 0.14 mW.

The choice for release 1.2
--------------------------

The tree was changed first, and judged at the tree stage and at global route with ``scripts/power_estimate.tcl``, which reads the same activity file (cts-6a to cts-6e in ``runs/cts.rst``). On release-6's ``8_eco`` the estimate gives 17.13 mW against sign-off's 16.80 mW, so the goal of 15.12 mW stands at about 15.42 mW on the estimate. BUFx6f register leaves of up to 20 sinks (cts-6b) gave 14.63 mW at global route, 2.50 mW below release-6's 17.13 mW on the same basis, with setup at +61.7 ps at SS and the register clock pins' slew within release-6's own worst on the global routes. That is more than the goal asks, so the RTL clock gates and the macro clock gates were not tried in this release.

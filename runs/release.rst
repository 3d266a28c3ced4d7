Release 1.2 builds
==================

Release 1.2 is release 1.1's design with a clock tree of BUFx6f register leaves (cts-6b, ``runs/cts.rst``), bcce855's port budgets and hold margin, clock-trace-1's macro feeds, and an ECO stage that routes only the changed nets (``runs/eco_stage.rst``). Its goals stand in ``signoff/pukaki_ans.toml``. Release-7 was stopped in detailed route because its tree (cts-6d) put 71.3 ps of clock slew on register pins on the global routes. Release-8 is the first build of release 1.2 to reach a sign-off verdict. Release-9 adds c595348's RTL mends (asynchronous reset synchronizers with a test-mode bypass, and running cleared one clk edge after done) and cts-7a's register leaves. Release-10 is an ECO on release-9's database that takes out the causes of release-9's rtl failures and scan hops, and is the first build of release 1.2 to pass sign-off. Release-11 is the first clean ``make signoff`` of one commit with those mends in the stages where their causes lie. Release-12 is the clean ``make signoff`` of 6b33387, which also buffers each scan input in the stitch stage. Release-13, the clean ``make signoff`` of 3c8ac04 with the ECO stage's setup step, is release 1.2 as signed off.

Release-8
---------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 7ca597f with an empty build folder and an empty HOME, from 19:33 UTC on 2026-12-24. Two commits came in during the run, and both change only the ECO stage's scripts:

- During detailed route, the clone was fast-forwarded to 9003c44, the ECO stage's scratch route on the stage's own guides and its slew check (``runs/eco_stage.rst``). No stage before the ECO stage reads those files, and the ECO stage had not started.
- The ECO stage then stopped on four nets that the incremental global route had stripped of their wires (``runs/eco_stage.rst``). f00df27 routes them with the changed nets, and ``make signoff`` ran again in the same clone from 21:25. Only ``eco.inputs`` changed, so every earlier stage was kept.

So the databases are those that a clean ``make signoff`` at f00df27 builds, whose flow main still has. That is not shown by one uninterrupted make. The two parts took 1 h 48 min (to the ECO stage's stop) and 1 h 59 min. Without the stop, the whole run would have taken about 3 h 45 min, within the 4 h 30 min goal.

Verdict::

    FAIL  clocks       40 of 44 items passed, 4106 s
            fail slew/func/TT: 60.063 ps (at most 60), u_gb4.compare_data$_DFF_P_/CLK; 1 of 15885 pins over
    FAIL  goals        11 of 15 items passed, 0 s
            fail pending/standard_cell_power_mw: nothing fails under the pending row pukaki_ans:goals:standard_cell_power_mw: remove the row
    SIGNOFF FAIL pukaki_ans (not signed off): 26 passed; failed: clocks, goals; not applicable: lock, frozen, antenna, rebuilt, levels, record

- Every goal is met. The goals check failed only because the four pending rows of the goals had nothing left under them, and they are removed.
- One register clock pin is 0.063 ps over sign-off's 60 ps at TT, the same in every mode. ``u_gb4.compare_data`` is one of the two BIST compare flops that the tree builder hangs on an upper tree net far from their neighbours, in every build so far (``runs/cts.rst``). Its net is driven by ``wire5619``, a BUFx16f on SLVT. A threshold swap in the ECO stage was tried on release-8's ``7_final`` in a scratch copy, and it stopped on that driver, which has no faster threshold. The change was reverted. The fix is to give these flops a leaf of their own, in the tree stage or by a buffer that the ECO stage inserts next to the flop. Neither has been tried. The miss stands in ``signoff/pending``.
- ``lock`` has nothing to compare in the clone, which has no ``../shared`` beside it. ``record`` is not applicable under ``--record``, which wrote ``runs/signoff.csv``.

Every own check passed on the final database: gate-scan (16 chains, 1,992 shift cycles, 0 failing), gate-bist (14 of 14 macros, done 20,912 clk cycles after Update-IR), gate-reset, the read-back of every view, and check-layout (8.71% SLVT, 54.07% over the L, 16 chains of 987 to 988 flops with the longest hop 39.5 um, the arm's drop 0.69% on VDD and 0.73% on VSS).

Before and after
----------------

Sign-off's figures, release 1.1 from release-6 (``pukaki_ans_eco``) and release 1.2 from release-8 (``pukaki_ans``). Power is at TT in func over the same window of the same workload. ``runs/power/release-1.2.txt`` has the full breakdown, as ``runs/power/release-1.1.txt`` has release 1.1's.

=========================================== ======================== ========================
figure                                      release 1.1 (release-6)  release 1.2 (release-8)
=========================================== ======================== ========================
power                                       99.42 mW                 96.90 mW
standard cells (goal at most 15.12 mW)      16.80 mW                 14.29 mW
clock group                                 7.32 mW                  4.80 mW
sequential group                            6.45 mW                  6.45 mW
combinational group                         3.03 mW                  3.03 mW
macro group                                 82.62 mW                 82.62 mW
``u_predictor``                             3.47 mW                  2.98 mW
``u_rans_coder``                            3.40 mW                  3.18 mW
``u_ma_tree``                               2.51 mW                  2.11 mW
``u_line_buffer``                           1.25 mW                  1.11 mW
``u_packer``                                1.22 mW                  0.90 mW
``u_ingest``                                1.12 mW                  0.94 mW
clock tree buffers                          2,867 (2,860 BUFx12)     2,535 (2,100 BUFx12, 428 BUFx6f)
clock buffers toggling                      1,002                    not counted
hold buffers                                2,839                    2,743
cell area                                   11,297 um2               11,173 um2
placed cells                                62,131                   61,703
SLVT share                                  8.65%                    8.71%
setup WNS, func and bist, SS / TT / FF      +97.0 / +263.2 / +331.3  +99.1 / +238.9 / +306.6 ps
hold WNS, SS / TT / FF                      +21.3 / +15.3 / +10.0    +24.0 / +20.8 / +4.2 ps
static IR drop, VDD / VSS                   2.24% / 1.29%            2.20% / 1.27%
macro clock pins from the register mean, SS -83.5 to -19.1 ps        -24.9 to +18.9 ps
macro clock pins from the register mean, FF -37.7 to +1.6 ps         -13.6 to +22.7 ps
worst register clock slew, TT               within 60 ps             60.063 ps (fails)
detailed route                              66.0 min, 37.7 GB        74.5 min, 38.2 GB
ECO stage                                   58.1 min, 41.9 GB        21.4 min, 8.8 GB (78 nets)
sign-off run                                77 min                   about 78 min
=========================================== ======================== ========================

The clock group fell by 2.52 mW, against 2.50 mW on the estimate at global route (cts-6b). Hold at FF is +4.2 ps, where release 1.1 had +10.0 ps. The ECO stage's hold repair aims at 10 ps on ``7_final``'s extraction, and the changed nets' new wiring took some of it back. That was not traced.

Not run or not checked
----------------------

- ``signoff run signoff/pukaki_ans.toml --release`` was not run, since the run above fails.
- The clock slew fix is not built.

Release-9
---------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of ae0399a with an empty build folder and an empty HOME, from 10:43 UTC on 2026-12-25. The ECO stage stopped in its slew step on ``place5575``, which drives 80 loads and had 325.6 ps at SS after sizing to BUFx12 on SLVT (``runs/eco_stage.rst``). 871d70c gives such a buffer a second one for its farthest loads. The clone was fast-forwarded to 871d70c, which changes only ``flow/eco.tcl``, and ``make signoff`` ran again in the same clone from 14:31, keeping every earlier stage. The first part took 3 h 08 min and the second 2 h 20 min, of which the ECO stage took 34.5 minutes and the sign-off run 2 h 06 min.

Detailed route took 141.1 minutes at a peak of 39.1 GB, where release-8 took 74.5 minutes on the same 14 threads. Its first optimization iteration started from 15,263 violations and took 48 minutes. This machine is not the one that ran release-8, and the cause of the longer run was not traced. The tree stage moved 30 registers from 4 nets to 8 leaves of their own, among them ``u_gb4.compare_data`` (167.1 ps at SS on the estimate before) and ``u_ws2.compare_data`` (135.1 ps). On the global routes the worst register clock pin at TT was 47.0 ps, with none over 50 ps (``scripts/clock_slew.tcl``).

Verdict::

    FAIL  rtl          3 of 6 items passed, 2305 s
            fail registers: 421 of 15894 registers' next states differ from the RTL: u_ma_tree.g_level[1].in_valid, context_rdata, read_macro[1], u_config_bridge.ack_rdata[0], u_config_bridge.ack_rdata[1] and 416 more
            fail resets: 1 of 15856 registers' resets and sets differ from the RTL: u_preset_sync.stage2
            fail macros: 8 of 879 macro inputs differ from the RTL: u_gb7.u_macro/ce_in, u_gb6.u_macro/ce_in, u_gb5.u_macro/ce_in, u_gb4.u_macro/ce_in, u_gb3.u_macro/ce_in and 3 more
    FAIL  clocks       44 of 45 items passed, 6155 s
            fail pending/slew/func/TT: nothing fails under the pending row pukaki_ans:clocks:slew/func/TT: remove the row
    PASS  slack        84 of 84 items passed, 4501 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF FAIL pukaki_ans (not signed off): 26 passed; failed: rtl, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, record

- Every goal is met: 14.40 mW in the standard cells, 97.01 mW in all, setup +65.7 ps at SS and hold +10.7 ps at FF.
- Every clock slew item passes. The clocks check failed only on its pending row, which nothing failed under, and which is removed.
- The rtl check compares the final netlist with the RTL, register by register. Its ``points.txt`` lists 2 registers that differ (``u_ma_tree.g_level[1].in_valid`` and ``context_rdata``), 419 that it could not match, 12 undecided, the reset of ``u_preset_sync.stage2``, and the ``ce_in`` pins of the eight GB macros. Release-8 passed this check, and equiv passes here, so the netlist equals its own synthesis. The failure came with c595348, the first change to registers with an asynchronous reset outside the TAP, but nothing beyond that was traced. ``u_preset_sync.stage2`` is built like ``u_reset_sync.stage2``, a DFFASRHQNx1 with its clear on the pin, which passes. One difference is that its QN drives the net named ``u_preset_sync.rst_sync``. The three items stand in ``signoff/pending``.
- ``record`` wrote ``runs/signoff.csv``. ``excepted_endpoints`` rose from 600 to 2,640, because in shift and capture ``rst_n`` and ``presetn`` now reach every register's reset through the bypass, under their bound from the pin.
- ``lock`` has nothing to compare in the clone, which has no ``../shared`` beside it.

The own checks: gate-scan passed (16 chains, 1,990 shift cycles, 0 failing), gate-bist passed (14 of 14 macros, done 20,912 clk cycles after Update-IR, first done capture 7fff), gate-reset passed, and the read-back of every view passed. check-layout failed on its chains item::

    FAIL   chains       16 chains of 986 to 987 flops (spread limit 2), longest hop 55.6 um, 3 hops over 40 um
    FAIL   chains       scan_in[3]: hop of 55.6 um from u_ws2.test_data$_DFF_P_ to u_gb4.compare_data$_DFF_P_
    FAIL   chains       scan_in[13]: hop of 49.5 um from u_ws1.test_addr\[6\]$_DFF_P_ to u_gb4.test_addr\[6\]$_DFF_P_
    FAIL   chains       scan_in[13]: hop of 42.1 um from u_gb7.test_data$_DFF_P_ to u_gb7.compare_data$_DFF_P_

The same three hops are in the stitch stage's report, so the chain order that the stitch chose on this placement made them. Release-8's longest hop was 39.5 um. The four flops that left the chains with c595348 moved the chains' borders, but no run separated that from the new placement. Its other items passed: 8.08% SLVT, 54.14% over the L, and the arm's drop 0.69% on VDD and 0.68% on VSS. The miss stands in ``signoff/pending``.

``signoff run signoff/pukaki_ans.toml --release`` was not run, since the session ran out of time and the run above fails.

Release-10
----------

Release-10 is an ECO on release-9's database, with the mends of issue 35 for the rtl check and the scan hops (``runs/logic.rst``, rtl-trace-1; ``runs/scan_hops.rst``, scan-hops-6). A fresh clone of a20badb got a copy of release-9's ``build/flow``, whose stages up to ``7_final`` are those of ae0399a. From 19:31 UTC on 2026-12-25, with an empty HOME::

    make -o build/flow/7_final.odb -o build/flow/7_final.spef -o build/flow/1_synth.v signoff SIGNOFF_FLAGS=--record

``-o`` keeps those three files, so make did not rebuild the stages before them, whose inputs (the synthesis script, the placement's and the stitch's reach step, the planner) changed in the same commits and would build a new layout. The ECO stage ran again from ``7_final`` since its inputs had changed, and then the views, the pictures, the sign-off run and the own checks. A first start at e1f3bc5 was stopped by hand in the ECO stage before routing, since chain 13's new end joined its port's path 124.8 um away with no repeater (a20badb adds them). During the ECO stage the clone was fast-forwarded to ffd94f2, which removes the rtl rows from ``signoff/pending`` and gives the repair a second search direction; on the stage's own inputs that repair writes the same plan byte for byte.

The ECO stage took 48.9 minutes at a peak of 9.9 GB:

- The slew step repeated release-9's: ``place5575`` to BUFx12 on SLVT, and ``eco_split_10540`` for 40 of its 80 loads.
- The seven QN nets that synthesis had named after RTL wires took tool names (``_qn_hidden_0_`` to ``_qn_hidden_6_``), among them ``u_preset_sync.rst_sync``.
- The reach step moved the ``compare_data`` flops of GB5 to GB7 up by 5.1 um in two rounds of legalization, which ended the 42.1 um hop.
- The repair ordered 54 flops along two passes for the two hops left (55.6 and 49.5 um). 38 scan inputs or scan-out gates were joined anew, two repeaters and four hold buffers of the old hops were taken out, and chain 13's new end got two repeaters over its 124.8 um join.
- Hold on the edited database, with ``7_final``'s extraction, was -20.5 ps, and the repair added 52 hold buffers (32 for functional endpoints, 20 for scan inputs).
- 131 nets were routed alone in two scratch rounds, 23.08 router minutes. The first round's check found 5 markers next to other nets, and the second, with those 5 nets kept as regular wiring, none. No pin was over 320 ps of slew on the stage's extraction.
- The traced chains have 3 of 986 and 13 of 987 flops and no hop over 40 um (``eco_scan_hops.rpt`` is empty).

Verdict of the sign-off run, which started at 20:39 and ended at 23:06 (``build/signoff/pukaki_ans/report.json``)::

    PASS  rtl          7 of 7 items passed, 1159 s
            note: not a full proof: 2 of 49053 compare points rest on 20000 random cycles (u_rans_coder.check_sum[13], u_rans_coder.product_sum[51])
    PASS  slack        84 of 84 items passed, 5310 s
    PASS  clocks       44 of 44 items passed, 7134 s
    PASS  routing      6 of 6 items passed, 8027 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       4 of 4 items passed, 894 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pukaki_ans: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

- Every goal is met: 14.40 mW in the standard cells, 97.02 mW in all, setup +65.7 ps at SS in func and bist, and hold at FF +10.7 ps in func, shift and capture and +9.4 ps in bist (release-9: +10.7 ps in every mode).
- ``record`` wrote ``runs/signoff.csv``: against release-9, cell area 11,239.9 um2 (11,238.6), wire length 545,558 um (545,529), hold 9.44 ps (10.71), and the rest unchanged. ``excepted_endpoints`` is 2,640 as in release-9.
- ``lock`` had nothing to compare, since the clone had no ``../shared`` beside it when this run started. The ``--release`` run below compared it.

``make signoff`` ended with exit status 0 at 23:10, 3 h 39 min after the restart. The own checks passed on the new netlist and database: gate-scan (16 chains, 1,990 shift cycles, 0 failing), gate-bist (14 of 14 macros, done 20,912 clk cycles after Update-IR, first done capture 7fff), gate-reset, the read-back of every view, and check-layout::

    PASS   slvt         8.07% SLVT (5035 of 62359 cells; LVT 22037, RVT 35287), limit 32%
    PASS   utilization  54.14% over the L (cells 11240 um2, macros 38942 um2, L 92685 um2; taps, fill and decap 37866 um2 left out), notch blocked
    PASS   chains       16 chains of 986 to 987 flops (spread limit 2), longest hop 39.9 um, 0 hops over 40 um
    PASS   chain_description build/flow/chains.txt matches the traced chains
    PASS   ir_arm       VDD drop 0.69% (4.8 mV) at (330.7, 173.6) FILLER_635_6083/VDD, limit 2.40%; 0.86% at 1.25 times the power, limit 3.00%; 146677 of 1375395 pins in the arm, 2.18% worst over the die

The two tests of issue 35, the rtl check and check-layout's chains item, failed on release-9 and pass here. ``signoff/pending`` is empty.

``signoff run signoff/pukaki_ans.toml --release --out build/signoff/release -j 6`` ran in the same clone at ffd94f2, with ``../shared`` linked beside it so that ``lock`` compared the locked limits. It started at 21:06, 27 minutes after the sign-off run above, and ended at 23:32 with exit status 0. Its ``record`` item ran after the run above had renewed ``runs/signoff.csv``, and compared against release-10's own figures::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 1815 s
    PASS  faults       4 of 4 items passed, 811 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pukaki_ans: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.2's database therefore passes sign-off, but it was not rebuilt by one clean ``make signoff`` of one commit, which the requirements ask of a signed-off release. Main's flow now carries both mends at the stages where their causes lie, and would build a new layout from synthesis on. That build has not been run.

Release-11
----------

Release-11 is a clean build of release 1.2 with the mends of issue 35 at their stages: synthesis gives no flop's QN net a name from the RTL (e3ae00a), and the placement and stitch stages run the scan reach step until every group is in reach and repair the scan order (e1f3bc5 to f778a6e). The ECO stage no longer carries release-10's steps (e251646, ``eco/release10.tcl``).

A first start at e251646, from 00:38 UTC on 2026-12-26, was stopped by hand in global route: its stitch stage left one hop of 210.0 um, where the pclk path joined the clk path at its start (scan-hops-7, ``runs/scan_hops.rst``). 14d6d55 mends the join. ``make signoff SIGNOFF_FLAGS=--record`` then ran in a fresh clone of 14d6d55 with an empty build folder and an empty HOME, from 01:11 UTC, in one make. The commits after 14d6d55 change only the records, the plan and the README.

Stages (``build/flow/times.txt``, minutes):

========================= ======= ===========
stage                     minutes peak GB
========================= ======= ===========
synthesis and scan        3.2     0.6
floorplan and grid        1.6     0.3
placement                 4.3     1.3
clock tree                10.8    2.2
stitch                    7.6     2.1
global route              8.1     3.1
detailed route            154.4   38.2
finish                    3.3     2.3
ECO stage                 20.5    6.4
GDS view                  9.5     2.1
========================= ======= ===========

- The placement's reach step moved 48 flops in three groups (largest move 41.4 um), then none. The stitch stage's reach step moved none. The stitch wrote 15,789 scan flops in 16 chains with 2 lockup latches, and neither the stitch stage nor the finish stage lists a hop over 40 um. Setup WNS at SS was -24.4 ps on the stitch's estimate, all on the paths from ``u_tokenizer.token_cluster[3]`` to ``u_rans_coder.read_data``, and +3.5 ps after the global-route stage's repair. Hold buffers after global route: 1,503 on scan paths, 1,077 on functional paths, none on both.
- Detailed route started iteration 0 from 14,826 violations and ended with none in 154.4 minutes on 14 threads.
- The ECO stage moved four drivers to a faster threshold for slew. On ``7_final``'s extraction, setup WNS was +48.2 ps at SS and hold WNS -1.9 ps at FF. The hold repair added 29 buffers (28 on functional endpoints, 1 on a scan input), and 58 nets were routed alone in two scratch rounds, 6.38 router minutes, with no pin over 320 ps of slew on the stage's extraction. ``eco_scan_hops.rpt`` is empty.
- On the stage's own extraction of the final database, setup WNS is +48.2 ps at SS in func and bist, and hold WNS at FF is +10.4 ps in func, shift and capture and +11.1 ps in bist (``build/flow/reports/8_eco_*.txt``).

The pictures of the final database are in ``runs/release-11/``.

Verdict of the sign-off run, which started at 05:04 and wrote its report at 07:32 (``build/signoff/pukaki_ans/report.json``)::

    PASS  rtl          7 of 7 items passed, 1565 s
    PASS  gatesim      20 of 20 items passed, 907 s
    FAIL  electrical   24 of 25 items passed, 5003 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[10]
    PASS  slack        84 of 84 items passed, 5010 s
    PASS  clocks       44 of 44 items passed, 7652 s
    PASS  routing      6 of 6 items passed, 7945 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       4 of 4 items passed, 914 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pukaki_ans (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, record

- Every goal is met: 14.40 mW in the standard cells, 97.02 mW in all, setup +48.2 ps at SS in func and bist, and hold at FF +10.4 ps in func, shift and capture and +11.1 ps in bist. Cell area is 11,188.6 um2, with 61,853 placed cells and 544,854 um of wire.
- ``scan_in[10]`` drives the SI of ``u_gb2.compare_data``, its chain's first flop, with nothing between. The tree stage buffers every input port, but the scan inputs drive nothing before the chains exist, so it skips them, and the stitch stage connected each scan input straight to its first flop. In every earlier build, hold repair had put a hold buffer on each scan input, so the port check found a buffer. In release-11 the first flop of chain 10 needed none. 68e6b0b puts a BUFx2 between each scan input and its chain's first flop in the stitch stage. That stage, run in scratch on release-11's ``4_cts.odb``, leaves every scan input driving one buffer (8 of them the new buffers, and 8 hold buffers that repair put ahead of theirs) and lists no hop over 40 um. Nothing after the stitch stage was built with it. The item stands in ``signoff/pending``.
- ``lock`` compared the locked limits (3 of 3), since the clone has ``../shared`` beside it. ``record`` wrote ``runs/signoff.csv`` in the clone. The project keeps release-10's figures there, since release-11 is not signed off.

``make signoff`` ended at 07:35 with exit status 2, 6 h 24 min after its start, on the sign-off run's failure. The own checks passed on the final netlist and database: gate-scan (16 chains, 1,990 shift cycles, 0 failing), gate-bist (14 of 14 macros, done 20,912 clk cycles after Update-IR, status 7fff), gate-reset, the read-back of every view, and check-layout::

    PASS   slvt         8.15% SLVT (5038 of 61853 cells; LVT 21973, RVT 34842), limit 32%
    PASS   utilization  54.09% over the L (cells 11189 um2, macros 38942 um2, L 92685 um2; taps, fill and decap 37917 um2 left out), notch blocked
    PASS   chains       16 chains of 986 to 987 flops (spread limit 2), longest hop 39.9 um, 0 hops over 40 um
    PASS   chain_description build/flow/chains.txt matches the traced chains
    PASS   ir_arm       VDD drop 0.69% (4.8 mV) at (342.5, 92.0) u_gb7.u_macro/VDD, limit 2.40%; 0.86% at 1.25 times the power, limit 3.00%; 146558 of 1376436 pins in the arm, 2.18% worst over the die
    PASS   ir_arm       VSS rise 0.68% (4.8 mV) at (342.5, 91.6) u_gb7.u_macro/VSS, limit 2.40%; 0.85% at 1.25 times the power, limit 3.00%; 146558 of 1376436 pins in the arm, 1.26% worst over the die

So the clean build of 14d6d55 meets every goal and passes every own check, but is not signed off, on one port. ``make signoff`` took 6 h 24 min against the goal of 4 h 30 min: detailed route took 154.4 minutes and the sign-off run 2 h 28 min. Release-9's detailed route took 141.1 minutes on this machine and release-8's 74.5 minutes on another, and the cause was not traced.

``signoff run signoff/pukaki_ans.toml --release --out build/signoff/release -j 6`` ran in the same clone at 14d6d55 from 05:22, beside the sign-off run, on the same database, and ended at 07:50 with exit status 1. Its ``record`` item ran after the run above had written the clone's ``runs/signoff.csv``, and compared against release-11's own figures::

    PASS  lock         3 of 3 items passed, 0 s
    FAIL  electrical   24 of 25 items passed, 5236 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[10]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL pukaki_ans (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels

Release-12
----------

Release-12 is a clean build of 6b33387, which has 68e6b0b's buffer on each scan input in the stitch stage. ``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 6b33387 with an empty build folder and an empty HOME, from 14:13 UTC on 2026-12-26, in one make, on a machine with nothing of the earlier builds. Nothing else ran beside its stages up to the GDS view, except the CI test of 8dc3508 (14:17 to 14:23).

Stages (``build/flow/times.txt``, minutes):

========================= ======= ===========
stage                     minutes peak GB
========================= ======= ===========
synthesis and scan        2.0     0.6
floorplan and grid        1.3     0.3
placement                 2.9     1.3
clock tree                6.1     2.2
stitch                    3.5     2.1
global route              4.8     3.1
detailed route            67.2    38.0
finish                    1.7     2.3
ECO stage                 14.8    7.3
GDS view                  5.6     2.1
========================= ======= ===========

- The placement's reach step moved 48 flops in three groups (largest move 41.4 um), then none, and the stitch stage's moved none, as in release-11. The stitch wrote 15,789 scan flops in 16 chains with 2 lockup latches. Each scan input drives one buffer: 8 drive their ``scan_in_buffer``, and 8 drive a hold buffer ahead of theirs (read from ``5_stitch.odb``). No stage lists a hop over 40 um (``stitch_scan_hops.rpt``, ``finish_scan_hops.rpt`` and ``eco_scan_hops.rpt`` are empty). Setup WNS at SS was -24.4 ps on the stitch's estimate, on the paths from ``u_tokenizer.token_cluster[3]`` to ``u_rans_coder.read_data``, and +1.6 ps after the global-route stage's repair, with no overflow. Hold buffers after global route: 1,485 on scan paths, 1,098 on functional paths, none on both.
- Detailed route started iteration 0 from 14,751 violations, then 1,472, 647 and 4, and ended with none, in 67.2 minutes on 14 threads, against 154.4 minutes for release-11's router. Here the router had the machine to itself, but for a read of ``5_stitch.odb`` of under a minute. What ran beside release-11's router is not recorded, and the difference was not traced.
- The ECO stage moved five drivers to a faster threshold for slew. On ``7_final``'s extraction, setup WNS was +35.2 ps at SS and hold WNS -6.5 ps at FF. The hold repair added 38 buffers, and 77 nets were routed alone in two scratch rounds, 4.58 router minutes; the first round's check found 3 markers against other nets and the second none. No pin is over 320 ps of slew on the stage's extraction.
- On the stage's own extraction of the final database, setup WNS is +35.2 ps at SS in func and bist, on ``u_tokenizer.token_cluster[3]`` to ``u_rans_coder.read_data[2]``, and hold WNS at FF is +10.4 ps in func, shift and capture and +10.6 ps in bist (``build/flow/reports/8_eco_*.txt``).

The pictures of the final database are in ``runs/release-12/``.

Verdict of the sign-off run, which started at 16:09 and wrote its report at 17:28 (``build/signoff/pukaki_ans/report.json``)::

    PASS  rtl          7 of 7 items passed, 825 s
    PASS  gatesim      20 of 20 items passed, 448 s
    FAIL  electrical   25 of 26 items passed, 2404 s
            fail pending/port_buffers: nothing fails under the pending row pukaki_ans:electrical:port_buffers: remove the row
    PASS  slack        84 of 84 items passed, 2413 s
    PASS  power        4 of 4 items passed, 3502 s
    ERROR routing      5 of 6 items passed, 4299 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 116 STEP 3042 ;; see .../routing/tile21-2.log
    FAIL  goals        9 of 11 items passed, 0 s
            fail setup_slack_func_SS_ns: 0.03519 (at least 0.04)
            fail setup_slack_bist_SS_ns: 0.03519 (at least 0.04)
    PASS  faults       4 of 4 items passed, 459 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pukaki_ans (not signed off): 26 passed; failed: routing, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, record

- ``port_buffers`` passes: every port meets a buffer. The item fails only because ``signoff/pending`` still listed it, and 3c8ac04 removes the row.
- The goals of setup at SS miss: +35.2 ps in func and bist against at least +40 ps. The tree, stitch and global-route stages repair setup to zero on estimated wires, and the ECO stage repaired setup only below zero, so the goal rested on the extraction coming out better than the estimate: by 44.7 ps in release-11 and by 33.6 ps here. 00ddf1e gives the ECO stage threshold swaps on the worst path until setup at SS is at least +45 ps (``doc/plan.rst``, Timing budget). Every other goal is met: 14.39 mW in the standard cells, 97.01 mW in all, hold +10.4 ps at FF.
- The ``rules`` item of ``routing`` did not run to its end: the kernel stopped its tile 21-2 (12.4 GB) for want of memory at 17:20, while a scratch build of 00ddf1e's ECO stage (below) wrote its views beside the two sign-off runs. The same item passed in the ``--release`` run on the same database. It is an error of this run, not a verdict on the layout.
- Cell area is 11,190 um2, with 61,878 placed cells and 544,912 um of wire.

``make signoff`` ended at 17:30 with exit status 2, 3 h 16 min after its start, on the sign-off run's failure. The own checks passed on the final netlist and database: gate-scan (16 chains, 1,990 shift cycles, 0 failing), gate-bist (14 of 14 macros, done 20,912 clk cycles after Update-IR, status 7fff), gate-reset, the read-back of every view, and check-layout::

    PASS   slvt         8.14% SLVT (5038 of 61878 cells; LVT 21975, RVT 34865), limit 32%
    PASS   utilization  54.09% over the L (cells 11190 um2, macros 38942 um2, L 92685 um2; taps, fill and decap 37916 um2 left out), notch blocked
    PASS   chains       16 chains of 986 to 987 flops (spread limit 2), longest hop 39.9 um, 0 hops over 40 um
    PASS   chain_description build/flow/chains.txt matches the traced chains
    PASS   ir_arm       VDD drop 0.69% (4.8 mV) at (342.5, 92.0) u_gb7.u_macro/VDD, limit 2.40%; 0.86% at 1.25 times the power, limit 3.00%; 146530 of 1376426 pins in the arm, 2.18% worst over the die
    PASS   ir_arm       VSS rise 0.68% (4.8 mV) at (342.5, 91.6) u_gb7.u_macro/VSS, limit 2.40%; 0.85% at 1.25 times the power, limit 3.00%; 146530 of 1376426 pins in the arm, 1.26% worst over the die

``signoff run signoff/pukaki_ans.toml --release --out build/signoff/release -j 6`` ran in the same clone from 16:27, beside the sign-off run, on the same database, and ended at 17:51 with exit status 1. Its ``record`` item compared against the clone's ``runs/signoff.csv`` as the run above had written it::

    PASS  lock         3 of 3 items passed, 0 s
    FAIL  electrical   25 of 26 items passed, 3000 s
            fail pending/port_buffers: nothing fails under the pending row pukaki_ans:electrical:port_buffers: remove the row
    PASS  routing      6 of 6 items passed, 4366 s
    FAIL  goals        9 of 11 items passed, 0 s
            fail setup_slack_func_SS_ns: 0.03519 (at least 0.04)
            fail setup_slack_bist_SS_ns: 0.03519 (at least 0.04)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL pukaki_ans (not signed off): 28 passed; failed: electrical, goals; not applicable: frozen, antenna, rebuilt, levels

The ECO stage of 00ddf1e was run in scratch on a copy of release-12's ``build/flow`` up to ``7_final``, from 16:56 (``make final views``, 25 minutes). It moved one buffer on the worst path (``place3864``, BUFx2 from LVT to SLVT, a stage of 85.7 ps), which took setup at SS from +35.2 to +45.7 ps, and then made the same hold repair and routing as above (38 buffers, 77 nets, no marker after the second round). ``signoff run --only slack,power,goals`` on that database passed slack (84 of 84) and power, with setup +45.7 ps and hold +10.4 ps; ``goals`` passed 8 of 11 and could not judge the three goals whose figures come from checks that ``--only`` left out (bench cycles and die area). That is a scratch build, not a release.

Release-13
----------

Release-13 is the clean build of 3c8ac04, which adds 00ddf1e's setup step to the ECO stage and empties ``signoff/pending``. ``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 3c8ac04 with an empty build folder and an empty HOME, from 17:43 UTC on 2026-12-26, in one make. The commits after 3c8ac04 change only the records and the README. Release-12's ``--release`` run and a scratch check of slack ran beside its first ten minutes, a timing read of a minute beside its stitch stage, and the CI test of 5680317 beside its ECO stage (19:17 to 19:28).

Stages (``build/flow/times.txt``, minutes):

========================= ======= ===========
stage                     minutes peak GB
========================= ======= ===========
synthesis and scan        1.8     0.6
floorplan and grid        1.2     0.3
placement                 2.2     1.3
clock tree                5.6     2.2
stitch                    3.5     2.1
global route              4.8     3.1
detailed route            66.5    39.5
finish                    2.1     2.3
ECO stage                 22.5    7.5
GDS view                  6.3     2.1    
========================= ======= ===========

- Every stage up to global route gave release-12's figures: 48 flops moved by the placement's reach step, 15,789 scan flops in 16 chains with 2 lockup latches, each scan input driving one buffer, setup at SS -24.4 ps on the stitch's estimate and +1.6 ps at global route with no overflow, and 1,485 and 1,098 hold buffers on scan and functional paths. No stage lists a hop over 40 um.
- Detailed route started iteration 0 from 14,772 violations, against release-12's 14,751 from the same global route, then 1,490, 661, 5, 1 and 1, and ended with none in iteration 6 (release-12's in iteration 4), in 66.5 minutes on 14 threads. So the router does not repeat itself exactly at 14 threads.
- The ECO stage moved the same five drivers to a faster threshold for slew. On ``7_final``'s extraction setup WNS was +35.3 ps at SS, and the setup step moved one buffer (``place3864``, BUFx2 from LVT to SLVT, a stage of 85.7 ps), which gave +45.2 ps. Hold WNS was -6.1 ps at FF, and the hold repair added 24 buffers. 76 nets were routed alone in three scratch rounds, 8.36 router minutes; the checks found 4 and then 1 marker against other nets, and none after the third round. No pin is over 320 ps of slew on the stage's extraction.
- On the stage's own extraction of the final database, setup WNS is +45.1 ps at SS in func and bist, and hold WNS at FF is +10.0 ps in func, shift and capture and +10.7 ps in bist (``build/flow/reports/8_eco_*.txt``).

The pictures of the final database are in ``runs/release-13/``.

Verdict of the sign-off run, which started at 19:45 and wrote its report at 21:07 (``build/signoff/pukaki_ans/report.json``)::

    PASS  rtl          7 of 7 items passed, 869 s
    PASS  gatesim      20 of 20 items passed, 492 s
    PASS  electrical   25 of 25 items passed, 3092 s
    PASS  slack        84 of 84 items passed, 3096 s
    PASS  routing      6 of 6 items passed, 4312 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       4 of 4 items passed, 598 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pukaki_ans: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

- Every goal is met: 14.39 mW in the standard cells, 97.01 mW in all, setup +45.1 ps at SS in func and bist, and hold +10.0 ps at FF. Cell area is 11,189.8 um2, with 61,877 placed cells and 544,927 um of wire. ``runs/signoff.csv`` holds this run's figures.
- ``lock`` compared the locked limits (3 of 3), since the clone has ``../shared`` beside it.

``make signoff`` ended at 21:08 with exit status 0, 3 h 26 min after its start. The own checks passed on the final netlist and database: gate-scan (16 chains, 1,990 shift cycles, 0 failing), gate-bist (14 of 14 macros, done 20,912 clk cycles after Update-IR, status 7fff), gate-reset, the read-back of every view, and check-layout::

    PASS   slvt         8.14% SLVT (5039 of 61877 cells; LVT 21974, RVT 34864), limit 32%
    PASS   utilization  54.09% over the L (cells 11190 um2, macros 38942 um2, L 92685 um2; taps, fill and decap 37916 um2 left out), notch blocked
    PASS   chains       16 chains of 986 to 987 flops (spread limit 2), longest hop 39.9 um, 0 hops over 40 um
    PASS   chain_description build/flow/chains.txt matches the traced chains
    PASS   ir_arm       VDD drop 0.69% (4.8 mV) at (342.5, 92.0) u_gb7.u_macro/VDD, limit 2.40%; 0.86% at 1.25 times the power, limit 3.00%; 146534 of 1376428 pins in the arm, 2.18% worst over the die
    PASS   ir_arm       VSS rise 0.68% (4.8 mV) at (342.5, 91.6) u_gb7.u_macro/VSS, limit 2.40%; 0.85% at 1.25 times the power, limit 3.00%; 146534 of 1376428 pins in the arm, 1.26% worst over the die

So one ``make signoff`` from a clean checkout of 3c8ac04 gives SIGNOFF PASS, meets every goal, and passes every own check, in 3 h 26 min against the goal of 4 h 30 min.

``signoff run signoff/pukaki_ans.toml --release --out build/signoff/release -j 6`` ran in the same clone from 19:55, beside the sign-off run, on the same database. It ended at 21:17 with exit status 0. Its ``record`` item compared against the clone's ``runs/signoff.csv`` as the run above had written it::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  routing      6 of 6 items passed, 4270 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       4 of 4 items passed, 660 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pukaki_ans: 30 passed; not applicable: frozen, antenna, rebuilt, levels

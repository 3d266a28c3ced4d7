Release 1.2 builds
==================

Release 1.2 is release 1.1's design with a clock tree of BUFx6f register leaves (cts-6b, ``runs/cts.rst``), bcce855's port budgets and hold margin, clock-trace-1's macro feeds, and an ECO stage that routes only the changed nets (``runs/eco_stage.rst``). Its goals stand in ``signoff/pukaki_ans.toml``. Release-7 was stopped in detailed route because its tree (cts-6d) put 71.3 ps of clock slew on register pins on the global routes. Release-8 is the first build of release 1.2 to reach a sign-off verdict.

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

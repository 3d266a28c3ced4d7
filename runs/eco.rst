Release 1.1: metal-only ECO on m_axis_tready
============================================

Release 1.0's thinnest margin is the setup of ``m_axis_tready`` into the packer, +8.8 ps at SS. Release 1.1 takes the hold cells off that path as a metal-only ECO on release 1.0's final database: cells are only reconnected, and no cell is added, removed, moved or resized. ``eco/tready.tcl`` runs as the stage ``9_tready`` on a copy of ``build/flow/8_eco.odb`` (``eco/eco.mk``), and ``signoff/pukaki_ans_eco.toml`` signs it off with release 1.0's locked limits and a ``[frozen]`` table. The runs below are on release 1.0 rebuilt by ``make`` on 2026-12-23 from 0ca2eff, whose build and sign-off inputs are release 1.0's (0ea747e). Its stages gave release-3's figures again: setup +8.8 ps at SS and hold +10.0 ps at FF on the extraction, and 0 router markers.

Hold cells on the port's fan-out (eco-paths-0)
----------------------------------------------

``eco/tready_paths.tcl`` lists the port's fan-out through buffers and hold cells and the worst path to each endpoint, one corner a session, on the checkpoint's own extraction. On release 1.0 (``8_eco``)::

    fanout m_axis_tready: net m_axis_tready
    fanout   hold7676 (HB4xp67_ASAP7_75t_R) at 140.562,2.16 um, drives net7676 with 1 loads
    fanout     input5637 (BUFx2_ASAP7_75t_L) at 139.86,2.7 um, drives net5637 with 3 loads
    fanout       _64262_/B (NOR2x1_ASAP7_75t_R)
    fanout       _89967_/A (INVx1_ASAP7_75t_R)
    fanout       hold9863 (BUFx4_ASAP7_75t_SL) at 147.96,22.41 um, drives net9863 with 1 loads
    fanout         _77094_/B (OR2x2_ASAP7_75t_L)

Every one of the port's 86 endpoints lies behind ``hold7676``. ``hold9863`` was an HB4xp67 on 7_final, and the setup repair of release 1.0's ECO stage made it a BUFx4. It stands before ``_77094_``, whose output ``_39741_`` feeds ``m_axis_tvalid`` and ``fifo_count[0]`` to ``fifo_count[2]``. At FF in func the worst hold paths from the port were:

=============================== ============ =================== ================================
endpoint                        hold (ps)    hold cells (ps)     hold without them (estimate)
=============================== ============ =================== ================================
``m_axis_tvalid``               +48.6        34.8 + 17.4         -3.6
``fifo_count[2]``               +67.8        34.8 + 17.4         +15.6
``out_uncodable``               +70.1        41.8                +28.3
``fifo_count[0]``               +76.7        34.8 + 17.4         +24.5
``fifo_count[1]``               +82.7        34.8 + 17.4         +30.5
=============================== ============ =================== ================================

So ``m_axis_tvalid`` is the only load whose hold needs a cell, as at the tree (ports-1, ``runs/signoff.rst``), and ``hold9863`` serves no path that needs it.

Routing only the changed nets
-----------------------------

A detailed route on the routed database revisits the whole block: release 1.0's ECO stage took 67 minutes in this rebuild (peak 43.3 GB) for 18 changed nets. The ECO stage instead writes the edited database as a DEF, and ``eco/def_wires.py hold`` turns every other net's wires, vias and patches into fixed special wiring with the exact rectangles (regular paths extend by half a width unless the DEF gives an extension). A scratch session from that DEF (``eco/route_nets.tcl``) then routes only the changed nets, which must be exactly the ECO's, and fails on any marker. ``eco/def_wires.py encode`` turns their routed wiring into wire-encoder calls that the stage runs on its own copy of the database, where nothing else was touched. ``eco/def_wires.py compare`` then holds the stage's DEF to release 1.0's: only the ECO's nets may differ, and every other section must be equal. ``tests/eco/run.sh`` (in ``make test``) checks the tool on a hand-written DEF and sees the comparison refuse one in which another net moved.

Attempt 1: both cells on m_axis_tvalid (eco-1)
----------------------------------------------

The input buffer went straight on the port, ``_77094_`` straight on the input buffer, and both cells in series behind ``_77094_`` onto ``m_axis_tvalid``'s load alone. Five nets changed, and the scratch session took 1.25 minutes with 0 markers. On the stage's extraction at SS in func::

    block setup WNS 85.0 ps, 97.0 ps without the paths from m_axis_tready (9_tready, func, SS)
    setup     85.0 ps u_packer.m_axis_tdata[53]$_DFFE_PP_/D

The port gained 76 ps, but its worst path now set the block's WNS, 12 ps under release 1.0's worst path from elsewhere (97.0 ps), which the goals keep. That path has no hold cell left. It runs through ``place4521`` (BUFx5), which drives the 74 OA21x2 loads of the tdata enable with 57 fF and 161 ps of slew, so that each OA21x2 takes 146 ps::

     74   57.2  161.0   78.5 1309.5 ^ place4521/Y (BUFx5_ASAP7_75t_L)
      1    0.7   22.4  145.6 1455.1 ^ _65457_/Y (OA21x2_ASAP7_75t_R)

The sign-off run of this attempt was stopped before it began, once the figure was known.

Attempt 2: hold9863 shares place4521's loads (eco-2)
----------------------------------------------------

``hold9863`` is a BUFx4 that no hold path needs, and it stands 7 um from ``place4521`` beside the western half of the tdata flops. In attempt 2 ``hold7676`` alone goes onto ``m_axis_tvalid``'s load, and ``hold9863`` takes its input from ``place4521``'s input net and drives the 37 loads west of x = 147.5 um (``eco/tready_edits.tcl``). On the placement estimate this raised the tdata paths by 32 to 39 ps, and on the stage's extraction:

- seven nets changed (``m_axis_tready``, ``net5637``, ``net7676``, ``net9863``, ``_39741_``, ``_30171_``, ``net4521``), on M1 to M5 only;
- the scratch session took 1.50 minutes, of which the router 40 s, with 0 markers;
- ``m_axis_tready``'s worst setup at SS is +131.9 ps (``m_axis_tvalid``), and the block's WNS is release 1.0's 97.0 ps in func and bist;
- hold at FF in func is +10.0 ps, the port's worst +32.6 ps (``fifo_count[2]``), and ``m_axis_tvalid`` has +110.9 ps behind ``hold7676``.

Sign-off of attempt 2 (eco-2)
-----------------------------

``make signoff-eco`` on this database gave::

    PASS  frozen       19 of 19 items passed, 303 s
    PASS  slack        78 of 78 items passed, 2472 s
    FAIL  routing      5 of 7 items passed, 4245 s
            fail rules/Corner_Spacing/M2: 4 in .../routing/violations.txt: _30171_ and _39749_ at 156.594 40.941 um, _30306_ and net9863 at 138.834 3.645 um, _30550_ and net4521 at 151.553 2.565 um and 1 more
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _16316_ and net9863 at 142.731 2.910 um
    FAIL  drc          3 of 5 items passed, 2330 s
            fail rule/M2.S.6: 4 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (138.83, 3.65) in pukaki_ans, ...
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (142.73, 2.91) in pukaki_ans
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 500 s
    SIGNOFF FAIL pukaki_ans_eco (not signed off): 28 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, record

Release 1.0 rebuilt beside it gave SIGNOFF PASS with 29 checks and every own check passing, as release-3 did.

The ECO meets its goals and its frozen table, and every other check passes, but five spots break the corner-to-corner spacing of M2 and M3 (20 nm). Each lies between the end of a wire that the scratch route laid and a corner of a held neighbour: for example ``net9863``'s M2 end at (138.830, 3.636) um and the M2 patch of ``_30306_`` at (138.838, 3.654) um, 8 nm apart in x and 18 nm in y. The technology LEF has this rule for M2 and M3 (``LEF58_CORNERSPACING ... SPACING 0.02``), and the router ended with 0 markers, so it did not check it against the neighbours' special wiring. Release 1.0's full route has none of these spots. The wiring written into the database is exactly the scratch route's (compared net by net), so the encoding is not the cause. A trial that grew the held M2 and M3 shapes by 2 nm left 17 markers that the router could not clear, and was not kept. Both misses stand in ``signoff/pending``.

Attempt 3: the router's own check, and the named neighbours as regular wiring (eco-3)
-------------------------------------------------------------------------------------

The edits are attempt 2's. What changed is how their routing is accepted (65fc441, 333ef89):

- After each scratch route, the stage writes the spliced database, in which every net is regular wiring again, and runs the detailed router's own check (``drt::check_drc``) over the changed nets' wiring and 1 um round it (``eco/route_check.tcl``). ``eco/route_markers.py`` reads the report, fails on any line that it cannot read or on a marker count that differs from the router's, and fails the round on any marker between a changed net and another net or cell. Markers within one changed net alone are listed and do not gate (see below).
- The held nets that such markers name stay regular wiring, with their own routed paths, in the next round's scratch design (``eco/def_wires.py hold --regular``). The router then applies every rule against them, its corner rule too, and the stage fails if it changes any of them (``eco/def_wires.py encode --regular``); the final DEF comparison holds every net but the ECO's to release 1.0's as before. The stage allows three rounds.

On eco-2's database the check fails as it should. It gives 23 markers in its window: eco-2's five corner-spacing spots, the same nets and places that sign-off's routing and drc checks reported, and four end-of-line markers within ``net4521`` alone::

    FAIL   route        5 markers between the ECO's wiring and other nets

The same check on release 1.0's own database, over the same window, gives 14 markers, none on a changed net: 13 end-of-line, metal-spacing and width markers within one net alone (four each in ``m_axis_tdata[38]_internal``, ``m_axis_tdata[57]_internal`` and ``net4619``, one in ``net3396``) and one end-of-line marker between ``_30807_`` and ``net3396``. Release 1.0 passed sign-off's routing and drc checks with all of them, which is why markers within one net are listed and do not gate. ``tests/eco/run.sh`` checks the gate on hand-written reports (``tests/cases/eco_markers/``): it refuses a corner marker against a held net, an unreadable report and a wrong count, and it refuses a held net that the router moved.

The stage on release 1.0's database (2026-12-24, 8 threads):

- round 1 is eco-2's route again (1.57 minutes) and fails the check on its five spots;
- round 2 keeps ``_16316_``, ``_30306_``, ``_30550_``, ``_39749_`` and ``m_axis_tdata[55]_internal`` as regular wiring (1.51 minutes, 0 router markers). They come back unchanged, and the check finds no marker between the changed nets and others; the four end-of-line markers within ``net4521`` remain;
- seven nets changed, on M1 to M5, and the DEF comparison passes; the stage took 7.7 minutes, peak 6.6 GB.

``signoff run signoff/pukaki_ans_eco.toml --only routing,drc --out build/signoff/eco_drc -j 4`` on this database (2026-12-24, beside the first stages of release-5)::

    PASS  routing      6 of 6 items passed, 1362 s
    PASS  drc          3 of 3 items passed, 3726 s
            note: the deck ran on 260 of the die's 1296 windows; --seed draws others
    SIGNOFF PARTIAL pukaki_ans_eco (not signed off): 2 passed

A first try of attempt 3, not kept, grew each named neighbour's corner by 2 nm in the scratch design, so that the router's 18 nm spacing would leave 20 nm at the true corner. Round 2 then cleared three spots, but ``net4521`` moved to the track on the other side of the same two wire ends, and in round 3, with both sides' corners grown, the router could not clear its last marker: a grown corner also bars a wire that passes it at 18 nm on the next track, which the rule allows and which is how release 1.0 reached that pin. The router's own corner rule, applied to regular neighbours, has no such side effect.

Release 1.1: make signoff and --release (release-5)
---------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 333ef89 with an empty build folder and an empty HOME, started 2026-12-24 04:23 UTC. Release 1.0's stages rebuilt its database with the same figures (detailed route 81.6 minutes, its ECO round 70.0 minutes at a peak of 43.6 GB, 3 h 1 min of wall time to ``8_eco.odb``); the ECO stage took 7.8 minutes (round 1 failed the router's check on eco-2's five spots, round 2 passed; 2.73 router minutes; 7 nets). ``signoff run signoff/pukaki_ans_eco.toml --release`` was started beside the two sign-off runs of ``make signoff``, and at 08:10 the kernel's out-of-memory killer ended both ECO runs (two python processes of about 10 GB each), while release 1.0's run went on. So ``make signoff`` ended after 4 h 33 min with::

    SIGNOFF PASS pukaki_ans: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make: *** [Makefile:45: signoff] Error 2

with every own check of release 1.0 passing (gate-scan, gate-bist, gate-reset, check-views, check-layout), and the ECO's layout check failing only because its sign-off run had left no IR results. Three sign-off runs side by side need more than this machine's 47 GB; two ran side by side without trouble.

``make signoff-eco SIGNOFF_FLAGS=--record`` then ran in the same clone (its stages were kept; it also built the ECO's views again, 12 minutes, because ``build/eco/views.inputs`` was newer than some of the views it had written; that was not traced), and beside it, from 08:57, ``signoff run signoff/pukaki_ans_eco.toml --release --out build/signoff/eco_release -j 6``. Both passed::

    PASS  frozen       19 of 19 items passed, 296 s
    PASS  routing      6 of 6 items passed, 4332 s
    PASS  drc          3 of 3 items passed, 2309 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 473 s
    SIGNOFF PASS pukaki_ans_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

    (--release)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pukaki_ans_eco: 31 passed; not applicable: antenna, rebuilt, levels

``make signoff-eco`` took 92 minutes. Its own checks on the ECO's database all pass: gate-scan, gate-bist (14 of 14 macros, 20,912 clk cycles) and gate-reset on the ECO's netlist, the read-back of every view with the LEF equal to release 1.0's (``make eco-lef``: ``diff`` prints nothing), check-layout (8.65% SLVT, 54.20% over the L, 16 chains with the longest hop 37.3 um, the arm's drop 0.69% on VDD and 0.68% on VSS), and eco-paths::

    PASS   tready       m_axis_tready setup at SS in func: 133.0 ps, at least 50 ps wanted (9_tready)
    PASS   tready       m_axis_tready hold at FF in func: 31.8 ps, at least 0 ps wanted (9_tready)

A ``make signoff`` whose every part ran in one go within 5 h 30 min was therefore not shown. Its stages and release 1.0's sign-off run took 4 h 33 min of wall time, and the first ECO sign-off run had started at 07:41, beside release 1.0's, when the third run was killed with it; its rerun took 92 minutes beside the --release run.

Release 1.1: one make signoff (release-6)
-----------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of b389e49 (the ECO's inputs as at 333ef89; only records changed since) with an empty build folder and an empty HOME, started 2026-12-24 11:07 UTC, with no other sign-off run beside it. It ended at 15:11 with exit status 0 after **4 h 03 min 36 s** of wall time (GNU time; 910% CPU, peak resident set 41.9 GB in release 1.0's ECO round). The timeline, from the stage times in ``build/flow/times.txt`` and the files' times:

====================================== ============== ==========
part                                   ended at (UTC) minutes
====================================== ============== ==========
release 1.0's stages to ``6_grt.odb``  11:26          18.4
detailed route                         12:32          66.0
release 1.0's ECO round (``8_eco``)    13:32          58.1 (peak 41.9 GB)
release 1.0's views                    13:38          5.0 and the mode timing
ECO stage ``9_tready``                 13:40          6.1 (2 rounds, 2.24 router minutes, 7 nets)
ECO's views                            13:46          6.3
release 1.0's sign-off run             14:57          77 (started 13:40)
ECO's sign-off run                     15:08          81 (started 13:47)
own checks, last (ECO's layout check)  15:11
====================================== ============== ==========

The two sign-off runs overlapped for 70 minutes; the least memory available, sampled every 17 s from 13:53 to 14:21, was 10.5 GB. Verdicts::

    SIGNOFF PASS pukaki_ans: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS pukaki_ans_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own check passed on both databases: gate-scan (16 chains, 1,992 shift cycles, 0 failing), gate-bist and gate-reset (``vvp exit 0``), the read-back of every view, check-layout (8.65% SLVT, 54.20% over the L, 16 chains of 986 to 988 flops with the longest hop 37.3 um, the arm's drop 0.69% on VDD and 0.68% on VSS), and on the ECO's database ``make eco-lef`` and eco-paths::

    PASS   lef          build/eco/views/pukaki_ans.lef equals build/flow/views/pukaki_ans.lef
    PASS   tready       m_axis_tready hold at FF in func: 31.8 ps, at least 0 ps wanted (9_tready)
    PASS   tready       m_axis_tready setup at SS in func: 133.0 ps, at least 50 ps wanted (9_tready)

``--record`` wrote ``runs/signoff.csv`` with the committed figures (``git diff`` empty). Release 1.0's ``8_eco.def`` and the ECO's ``9_tready.def`` are byte for byte those of release-5 (``cmp``), and the ECO stage kept the same five neighbours as regular wiring in its second round; only the router's minutes differ (2.24 against 2.73). Those minutes are wall time on a machine that other runs shared, so they vary between runs on identical inputs. The layout picture ``9_tready.png`` equals ``runs/eco/layout.png``.

``signoff run signoff/pukaki_ans_eco.toml --release --out build/signoff/eco_release -j 6`` started in the same clone at 15:04, once release 1.0's sign-off run had ended, so that two sign-off runs stood side by side at most. It ended at 16:35 with exit status 0 after 1 h 30 min 49 s (peak resident set 14.8 GB)::

    PASS  frozen       19 of 19 items passed, 353 s
    PASS  routing      6 of 6 items passed, 4885 s
    PASS  faults       5 of 5 items passed, 556 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pukaki_ans_eco: 31 passed; not applicable: antenna, rebuilt, levels

The views' rebuild that release-5 saw is traced: the GDS, netlist, chain and SPEF views are Tcl ``file copy`` copies, which keep their sources' times, older than ``views.inputs``, so each later make found them out of date and wrote every view again. Since 87b36e5 both views recipes touch the views (``touch -c``, which creates none) once all are written. In release-5's clone the next ``make eco-views`` wrote them once (7.3 minutes) and the one after did nothing (3 s). Release-6 ran at b389e49, before that change; in a single make each view is written once either way.

Before and after
----------------

Sign-off's figures (its own extraction) of release-5, unless the eco-paths session is named. Release-6 gave the same figures in both sign-off runs (``report.json``), except the router's minutes, 2.24 in release-6, and release 1.0's ECO round, 58.1 minutes in release-6:

=============================================== ======================= ===========================
figure                                          release 1.0 (release-5) release 1.1 (release-5)
=============================================== ======================= ===========================
``m_axis_tready`` worst setup, SS (eco-paths)   +8.8 ps                 +133.0 ps
setup WNS, SS (func and bist)                   +8.8 ps                 +97.0 ps
setup WNS, TT / FF (func)                       +166.5 / +254.3 ps      +263.2 / +331.3 ps
hold WNS, SS / TT / FF (all four modes)         +21.3 / +15.3 / +10.0   +21.3 / +15.3 / +10.0 ps
``nets_rerouted``                               18 changed, all nets    7
router minutes for the ECO round                70.0 (whole stage)      2.73 (two scratch rounds)
cells added, removed, moved, resized            n/a                     0, 0, 0, 0
sign-off                                        PASS (29)               PASS (30); --release PASS (31)
=============================================== ======================= ===========================

The Liberty views of the ECO differ from release 1.0's on ``m_axis_tready`` and are read back as release 1.0's are: each view's 397 port slacks lie within 0.6 ps of the block's.

Earlier sign-off runs (eco-2)
-----------------------------

Sign-off's figures of eco-2, before the corner spacing was fixed:

=============================================== ======================= ===========================
figure                                          release 1.0 (rebuilt)   release 1.1, eco-2
=============================================== ======================= ===========================
``m_axis_tready`` worst setup, SS (eco-paths)   +8.8 ps                 +131.9 ps
setup WNS, SS (func and bist)                   +8.8 ps                 +97.0 ps
setup WNS, TT / FF                              +166.5 / +254.3 ps      +262.2 / +330.3 ps
hold WNS, SS / TT / FF (all four modes)         +21.3 / +15.3 / +10.0   +21.3 / +15.3 / +10.0 ps
``nets_rerouted``                               18 changed, all nets    7
router minutes for the ECO round                67 (whole stage)        1.5 (scratch session)
cells added, removed, moved, resized            n/a                     0, 0, 0, 0
sign-off                                        PASS (29)               FAIL: routing, drc
=============================================== ======================= ===========================

The own checks of the ECO's database pass. ``make eco-check-layout`` gives release 1.0's figures (8.65% SLVT, 54.20% over the L, 16 chains with the longest hop 37.3 um, the arm's drop 0.69% on VDD). ``make eco-paths`` failed in the sign-off run because its two sessions with a slack bar crashed (their path objects were read after the exception that the block figure sets, and the make rule put the bar's variable where the shell took it for a command). With both fixed it passes, and it fails as it should on release 1.0's database::

    PASS   tready       m_axis_tready setup at SS in func: 131.9 ps, at least 50 ps wanted (9_tready)
    PASS   tready       m_axis_tready hold at FF in func: 32.6 ps, at least 0 ps wanted (9_tready)
    FAIL   tready       m_axis_tready setup at SS in func: 8.8 ps, at least 50 ps wanted (8_eco)

Its block figures at FF are +10.0 ps of hold in func, capture and bist and +11.7 ps in shift, on both databases. The ECO's views were built and read back like release 1.0's: the LEF abstract is byte for byte release 1.0's (``make eco-lef``), the gate-level scan, BIST and reset runs pass, and each Liberty view's 397 port slacks lie within 0.6 ps of the block's. The Liberty views differ from release 1.0's on ``m_axis_tready`` (setup and hold arcs by up to 120 ps at SS, pin capacitance 0.99 to 1.02 fF) and by up to 3.4 ps on the clock-to-output arcs of the ``m_axis`` outputs, whose flops' nets lie beside the rerouted wires.

Open
----

Nothing of issue 19's list: release-6's ``make signoff`` and its ``--release`` run on the ECO's configuration both passed.

ECO stage: only the changed nets are routed
===========================================

The flow's ECO stage (``flow/eco.tcl``, ``8_eco``) repairs timing on the extracted routed database and used to strip every signal net's wiring and route the block again from its guides. In release-6 that took 58.1 minutes at a peak of 41.9 GB for 18 changed nets. The stage now routes only the changed nets, in the scratch rounds of release 1.1's ECO, and keeps every other net's wiring as the routing stage left it.

The runs below started from release-6's stage results (built at b389e49), copied into a build folder of their own with every ``8_eco`` file and the views left out. ``make eco`` rewrote only ``eco.inputs``, and ``times.txt`` gained only ``8_eco`` lines, so no earlier stage ran again. Every run used 8 threads.

Cause
-----

The detailed router on a routed database revisits the whole block, however few nets lack wires. Release-1 tried that with its 279 changed nets, and it cost two whole-block iterations and stopped on untouched pins without an access point (DRT-1231). The stage was then changed to route everything again. Release 1.1's ECO (``eco/``) showed a third way: a scratch design in which every other net is fixed special wiring, a route of the changed nets alone, their wiring spliced back, and the router's own check on the spliced database after each round.

Fix
---

- The scratch rounds moved from ``eco/tready.tcl`` into a proc, ``route_changed_nets`` in ``eco/route_rounds.tcl``, which both the flow's stage and release 1.1's stage source.
- The router's check runs box by box. Over the whole block it held 23 GB before we stopped it, so the changed nets' wiring is grouped into boxes, and a box wider or taller than 30 um is cut into tiles, of which only those that the wiring reaches are checked (``eco/def_wires.py bbox --clusters --tile``).
- A net's signature holds its pins' shapes as well as their places. A buffer sized in place keeps its pins' names and place while the pins move within the cell. The old signature counted 18 changed nets, which was harmless while everything was routed again, but six nets would have kept wires that miss their pins (``net4416`` and ``net4417`` at ``place4416``, ``net5290`` and ``net5298`` at ``place5290``, ``net5637`` and ``net9863`` at ``hold9863``, which the setup repair made a BUFx4). Threshold swaps keep the shapes, which we checked in the kit's LEFs, and change no net.
- Fillers go in before the route, so that the router's check sees the database that is written.
- At the end, only the changed nets' wiring may differ from the edited database (``eco/def_wires.py compare``).
- The scratch route reads the stage's own global-route guides instead of routing globally in the scratch design (since eco-stage-3, below).
- After the extraction, the stage stops on any pin over the library's 320 ps slew (since eco-stage-4).
- The stage runs on the flow's 8 threads, and its input hash covers the ``eco/`` scripts that it sources.

First run (eco-stage-1)
-----------------------

The first run stopped after 15 minutes. It showed two faults, both fixed in c15e734:

- Its check covered five boxes, one of them 156 by 137 um round the long nets of ``place4416``, and that check alone held 31 GB (``times.txt``: 30,954,596 KB).
- The second round stopped on the clock net ``u_rans_coder.piece\[465\].entry_clk`` (rule ``CTS_NDR_164``), which was kept as regular wiring::

      def_wires: the router changed 1 nets that it was to keep: u_rans_coder.piece\[465\].entry_clk

  Its points and vias came back unchanged, but five pieces had lost their ``TAPER`` flag. A read and write of the same scratch DEF in OpenROAD keeps the flags, so the router drops them when it writes the net back. Only the changed nets are spliced into the database, so the database keeps that net as it was. The comparison now ignores ``TAPER`` and lists such nets.

Second run (eco-stage-2)
------------------------

The stage passed in 23.9 minutes. From ``make eco``::

    eco: 24 nets changed: _00562_, _01389_, _01733_, ..., net10174, net10175
    FAIL   route        7 markers between the ECO's wiring and other nets (build/flow/reports/eco_route_check_1.rpt)
    PASS   route        no marker between the ECO's wiring and other nets (build/flow/reports/eco_route_check_2.rpt)
    eco: router minutes 8.76
    eco: rounds 2: 4.34 4.42 minutes
    eco: check boxes 20
    eco: nets kept as regular wiring _00725_ _12693_ clknet_leaf_455_clk_regs net6558 u_rans_coder.piece\[465\].entry_clk
    PASS   wires        only the ECO's 24 nets differ from build/flow/scratch/edited.def

The repair made release-6's edits again: four threshold swaps and five sizings for slew, the setup repair's one resize (``hold9863`` from HB4xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_SL) and nine hold buffers. The first round's check found five corner-spacing spots on M2 and M3 between the new wiring and held neighbours, the same five in eco-stage-1's single boxes. Two of them lie where tiles overlap and are listed twice, which is why the report gives seven. The scratch router ended both rounds with 0 markers, after 39 and 40 in its first iteration. In the second round's window, 124 markers remain, none on a changed net and none naming a cell. They are 119 within one other net alone and five between two other nets.

Timing was taken with the flow's own reports, ``flow/views.tcl`` with ``VIEW=timing`` in each mode, as ``mode_timing`` runs them (timing-2).

Before and after
----------------

======================================== ========================= =========================
figure                                   release-6 ``8_eco``       eco-stage-2 and timing-2
======================================== ========================= =========================
changed nets                             18 (old signature)        24 (18 and 6 resized)
nets routed                              every signal net          24
router minutes                           whole stage 58.1          8.76 (two scratch rounds)
router markers at the end                0                         0, and 0 gating in the check
stage minutes                            58.1                      23.9
peak memory, largest process             41.9 GB                   9.3 GB
peak memory, all the stage's processes   not sampled               14.9 GB (sampled every 10 s)
setup WNS, func and bist, SS / FF        +7.3 / +255.2 ps          +1.5 / +247.7 ps
setup WNS, shift and capture, SS / FF    +2564.7 / +2685.5 ps      +2564.7 / +2685.4 ps
hold WNS, func, capture, bist, SS / FF   +21.3 / +10.0 ps          +21.2 / +10.3 ps
hold WNS, shift, SS / FF                 +36.2 / +11.7 ps          +35.7 / +11.1 ps
violating endpoints                      0                         0
======================================== ========================= =========================

Setup at SS lost 5.8 ps, on the known ``m_axis_tready`` paths (``u_packer.m_axis_tdata[53]``). We traced it to ``net5637``, the port's input buffer net, which is one of the six reshaped nets. Release-6's full route laid it on M4 and M5 (55 um, 24 vias), while the scratch route put it on M2 and M3 (58 um, 49 vias). In the extraction its resistance went from 1,426 to 2,620 ohm and its capacitance from 6.6 to 8.1 fF. The scratch route as a whole used 532 M2 to M3 vias for 730 um of wire, and in the second round its guides lay almost all on M1 to M3 (guide region sizes 118, 135 and 76, against 2 on M4 and 2 on M5). So the cause is the scratch session's own global route, which sees the held wiring as special nets.

Sign-off on eco-stage-2
-----------------------

``signoff run signoff/pukaki_ans.toml --only routing,timing --out build/signoff/eco_stage -j 6`` ran on eco-stage-2's database. Its timing group ended after 42 minutes::

    FAIL  electrical   13 of 25 items passed, 2496 s
            fail slew/func/SS: 42 pins over; worst _74534_/B 0.3596 ns (at most 0.32), _74535_/A2 0.3596 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 2498 s
    PASS  slack        78 of 78 items passed, 2501 s
    PASS  corners      17 of 17 items passed, 2501 s

Every slew item failed in the same way at every corner and mode. The pins are the loads of ``net5290`` (``place5290``, sized to BUFx8 for slew) and of nets near it, which release-6's sign-off passed. The scratch route moved 27 um of ``net5290`` from M4 to M2 and raised its resistance from 7,073 to 8,207 ohm. The flow's own extraction gives the same 42 pins and 359.6 ps. We stopped the run in its routing group, so it gave no routing verdict.

Guides from the stage (eco-stage-3 and eco-stage-4)
---------------------------------------------------

The stage now writes the guides of its incremental global route, which sees the whole design, and the scratch session reads them for its regular nets instead of routing globally (``eco/route_nets.tcl``, ``GUIDES``). Release 1.1's stage keeps its own global route, since its reconnections leave the database's guides stale. eco-stage-3 routed the 24 nets in two rounds (3.64 and 3.74 router minutes) with 553 vias for 688 um, against 808 for 730 um in eco-stage-2. ``net5637`` lay on M4 and M5 again (31 vias, 1,534 ohm), and ``net5290`` had 44 um on M4. The check's first round found three spots, and the second, with ``_00725_``, ``_40761_`` and the clock net above as regular wiring, passed. On its DEF and SPEF at SS, read in a session of their own with the func constraints, no pin was over 320 ps.

eco-stage-3 then stopped in its picture step with ``ERROR: Unknown option: --template`` from klayout, after its GDS was written. The same picture command ran cleanly by hand on its DEF, and the step is unchanged since eco-stage-2, where it passed. We did not find the cause. eco-stage-4 was the first run with the stage's own slew check. It repeated eco-stage-3's first round and ended during the second round's check, at 20:00. Both sessions were killed by hand, to keep the machine's memory for release-8's detailed route beside them. So no stage run has finished with the guides, and the figures of the table above are eco-stage-2's.

Tests
-----

``tests/eco/run.sh`` (``make eco-test``) covers the new parts on the hand-written DEF: one box a net, merged boxes, tiles that no wire reaches left out, a net missing from the DEF refused, and a kept net that came back without its ``TAPER`` accepted and listed. Each new test was seen to fail once with its condition taken out of ``eco/def_wires.py``. ``eco/route_check.tcl`` stopped on a ``BOX`` of five numbers. On release-6's ``8_eco.odb`` it gave the 14 markers of eco-3's window and 0 in a second box, in 38 s at 6.4 GB. The stage's gate failed as it should in the first round of eco-stage-2, on the five corner spots.

In release-8 (the stage on release 1.2's own database)
-------------------------------------------------------

Release-8's first ECO stage, at 9003c44, stopped before its first scratch route::

    eco: 74 nets changed: _00795_, _00814_, _01585_, ...
    route_nets: the nets without wires are not the ECO's 74 nets: scan_in[10], _00795_, ...

Four nets had lost their wires although their pins were as before: ``_01584_``, ``_11822_``, ``_11823_`` and ``_14572_``. ``_01584_`` is routed on M1 to M3 in ``7_final.def`` and has no wiring in the edited database, so the incremental global route stripped it. Its neighbour ``_01585_`` took a new hold buffer. Since f00df27 the stage lists every net that had wires at its start and has none after the incremental global route, and routes these with the changed nets::

    eco: 4 unchanged nets lost their wires in the incremental global route: _01584_, _11822_, _11823_, _14572_
    FAIL   route        2 markers between the ECO's wiring and other nets (build/flow/reports/eco_route_check_1.rpt)
    PASS   route        no marker between the ECO's wiring and other nets (build/flow/reports/eco_route_check_2.rpt)
    eco: router minutes 7.68
    eco: nets routed 78
    PASS   wires        only the ECO's 78 nets differ from build/flow/scratch/edited.def
    eco: no pin over the library's 320 ps slew on the extracted wiring

The stage took 21.4 minutes at a peak of 8.8 GB, with the picture step passing. That run is the first of the stage with the guides and the slew check to finish.

In release-9 (a second buffer for a crowded net)
------------------------------------------------

Release-9's ECO stage, at ae0399a, stopped in its slew step after 150 s. ``place5575``, a placement repair buffer, drives 80 loads within a box of 24 by 23 um, and the extraction gave 348.7 ps of slew at SS at its farthest loads. Four sizings took it to BUFx12 on SLVT and left 325.6 ps::

    eco: place5575 from BUFx10_ASAP7_75t_SL to BUFx12_ASAP7_75t_SL for slew
    Error: eco.tcl, 129 eco: slew 325.55 ps at a load of BUFx12_ASAP7_75t_SL place5575, which has no faster threshold or size

The loads are the wire's problem only in part, since the box is small. The net has too many of them for one buffer. Since 871d70c a buffer at the largest size whose loads still see too much slew gets a second buffer of its size, placed at the middle of the half of its loads that lie farthest from it, which takes that half. On release-9's ``7_final`` the stage then finished::

    eco: eco_split_10540 (BUFx12_ASAP7_75t_SL) takes 40 of the 80 loads of place5575 for slew
    eco: extracted setup WNS 65.7 ps, hold WNS -8.3 ps
    FAIL   route        4 markers between the ECO's wiring and other nets (build/flow/reports/eco_route_check_1.rpt)
    PASS   route        no marker between the ECO's wiring and other nets (build/flow/reports/eco_route_check_2.rpt)
    eco: router minutes 15.07
    eco: nets routed 72
    PASS   wires        only the ECO's 72 nets differ from build/flow/scratch/edited.def
    eco: no pin over the library's 320 ps slew on the extracted wiring

The stage took 34.5 minutes at a peak of 9.4 GB. The split was run once, on this database, and the step has no test of its own.

Not run or not checked
----------------------

- On release-6's database no run of the stage with the guides and the slew check finished. Release-8 ran it on release 1.2's database.
- Sign-off's routing check did not run to its end on any database of this change.
- The in-stage slew check has been seen to pass (release-8) but not to fail inside the stage. The same count (``sta::max_slew_violation_count`` at 320 ps) gave 42 on eco-stage-2's database and SPEF in a session of its own.
- Release 1.1's stage (``9_tready``) left main, and was not run with the shared proc.
- The 124 markers left in eco-stage-2's check window were not compared with the same boxes on ``7_final``.
- bcce855's hunk for ``flow/eco.tcl`` is on main since 8fb4124, together with bcce855's two-argument ``repair_hold_by_path`` in ``flow/hold.tcl``.

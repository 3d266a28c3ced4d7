# Runs

One row a run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) unless a corner is named, with 5% derate and the locked uncertainty. Each timing figure names its stage and parasitics: ideal clocks and placement estimates at placement, propagated clocks and placement estimates after the tree, global-route estimates at global route, and extracted SPEF after routing. Minutes and peak memory are the stage's own, from the run's log, where they were recorded. Area is standard-cell area without macros.

| run | date | stage reached | WNS func / bist (ps) | TNS (ps) | hold WNS (ps) | overflow | DRC | cell area (um2) | minutes | peak GB | record |
|---|---|---|---|---|---|---|---|---|---|---|---|
| synth-63 | 2026-12-21 | synthesis, 63 tree nodes | | | | | | | | | [synthesis.rst](synthesis.rst) |
| synth-31 | 2026-12-21 | synthesis, 31 tree nodes | | | | | | | | | [synthesis.rst](synthesis.rst) |
| bench-1 to bench-3 | 2026-12-21 | RTL bench, 9 of 9 runs | | | | | | | | | [bench.rst](bench.rst) |
| mutants-1 to mutants-3 | 2026-12-21 | mutants 22, 25, 26 of 30 | | | | | | | | | [bench.rst](bench.rst) |
| place-1 | 2026-12-21 | global placement | +80.0 / -1,022.8 | -95,753 (bist) | -6.9 | | | | | | [place.rst](place.rst) |
| place-2 | 2026-12-21 | global placement | +71.3 / +71.3 | 0 | -7.4 | 0 (congestion route) | | 9,723 | | | [place.rst](place.rst) |
| cts-1 | 2026-12-21 | scan stitch, clock tree, setup and hold repair | +22.9 / +22.9 (SS) | 0 | +10.0 (FF) | | | | | | [cts.rst](cts.rst) |
| route-1 | 2026-12-21 | global route done, detailed route stopped in iteration 1 | +5.4 (SS, at global route) | | +3.3 (FF, at global route) | 0 | 21,393 after iteration 0 | | | | [cts.rst](cts.rst), [route.rst](route.rst) |
| mutants-4 | 2026-12-21 | mutants 27 of 30, 18 of 20, with the run bist_fault | | | | | | | | | [bench.rst](bench.rst) |
| cts-2 | 2026-12-21 | clock tree with hold repair by path kind | +22.9 / +22.9 (SS) | 0 | +10.0 (FF) | | | | | | [cts.rst](cts.rst) |
| logic-1 | 2026-12-21 | sign-off logic checks on the cts-1 netlist: rtl fails, four pass | | | | | | | | | [logic.rst](logic.rst) |
| gate-1 | 2026-12-21 | own scan, BIST and reset simulations on the cts-1 netlist, all pass | | | | | | | | | [gate.rst](gate.rst) |
| scan-hops-1 | 2026-12-21 | chain planner trial, not kept | | | | | | | | | [scan_hops.rst](scan_hops.rst) |
| route-2 | 2026-12-21 | global route of cts-2, detailed route stopped by hand in iteration 1 | +1.3 (SS, at global route) | | +10.0 (FF, at global route) | 0 | 21,168 after iteration 0 | | | | [route.rst](route.rst) |
| route-3 | 2026-12-21 | the same in checkpointed stages: 6_grt, then the router's first pass (6_detail) | +1.3 (SS, at global route) | | +10.0 (FF, at global route) | 0 | 21,160 after the first pass | | | | [route.rst](route.rst) |
| route-4 | 2026-12-21 | router run again from route-3's first pass: stopped on DRT-1231; power and ir on that database (diagnostic) | | | | | ir fails, 2.41% | | | | [route.rst](route.rst) |
| cts-3 | 2026-12-21 | R3-1 netlist, placement at density 0.45 with one free site each side, clock tree | +32.4 / +32.4 (SS) | 0 | +10.0 (FF) | | | | | | [cts.rst](cts.rst) |
| gate-2 | 2026-12-21 | own scan, BIST and reset simulations on the cts-3 netlist, all pass | | | | | | | | | [gate.rst](gate.rst) |
| mutants-5 | 2026-12-21 | mutants 27 of 30, 18 of 20 on the R3-1 RTL | | | | | | | | | [bench.rst](bench.rst) |
| route-5 | 2026-12-21 | global route of cts-3 at adjustment 0.5, router stopped by hand after its first iteration | +13.8 (SS, at global route) | | +9.1 (FF, at global route) | 0 | 15,894 after the first iteration | | | | [route.rst](route.rst) |
| route-6 | 2026-12-21 | global route of cts-3 with M2 kept for pin access, router running at the session's end | +13.8 (SS, at global route) | | +8.0 (FF, at global route) | 0 | 14,990 after the first iteration | | | | [route.rst](route.rst) |
| route-7 | 2026-12-22 | route-6's global route, router to its end on 14 threads: 0 markers; ECO stage stopped in its router run | +23.5 (SS, extracted) | 0 | -14.8 (FF, extracted, before the ECO) | 0 | 0 (router) | | 152 (detailed route) | 39.4 | [route.rst](route.rst) |
| gate-3 | 2026-12-22 | own scan, BIST and reset simulations on the routed netlist, all pass | | | | | | | | | [gate.rst](gate.rst) |
| final7 | 2026-12-22 | every sign-off check on route-7's routed database before the ECO (diagnostic): drc, lvs, grid, ir pass; hold and 4 slew pins fail; rtl open | +23.5 (SS, extracted) | 0 | -14.8 (FF, capture) | 0 | drc pass | | | | [signoff.rst](signoff.rst) |
| calib-1 | 2026-12-22 | clock-wire estimate against route-7's extraction, per clock pin: M7 layer values leave -16.0 ps SS mean and 3.4 ps sigma between chain neighbours | | | | | | | | | [cts.rst](cts.rst) |
| cts-4 | 2026-12-22 | tree before the chains, chains ordered by leaf net, one hold repair after stitching with HB cells: 2,638 hold buffers, 0 on both path kinds | +53.1 (SS, after stitching, placement estimate) | 0 | +10.5 (FF, after stitching) | | | | 16 (tree), 7 (stitch) | | [cts.rst](cts.rst) |
| cts-4a | 2026-12-22 | macro clock buffers on the nearest tree net: macros 50 to 139 ps late, slew 0.26 ns; not kept | | | | | | | | | [cts.rst](cts.rst) |
| access-1 | 2026-12-22 | pin access points and first-pass markers by master on route-3 and route-7 | | | | | | | | | [route.rst](route.rst) |
| views-1 | 2026-12-22 | hand-off views from route-7's 7_final, each read back: LEF, GDS, SDC, chains pass; Liberty arcs optimistic by up to 20.2 ps | | | | | | | | | [views.rst](views.rst) |
| route-8 | 2026-12-22 | global route of cts-4 (no overflow); detailed route stopped by the session's end at 80% of its first iteration (7,692 markers, 26.5 min) | +62.3 (SS, at global route) | | -42.0 (FF, global-route estimate) | 0 | | | 5 (global route) | 33.2 (router, at 80%) | [route.rst](route.rst) |
| function-2 | 2026-12-22 | lock, design, bench, coverage and mutants after the APB and delay-line changes: all pass, 3 mutants survive | | | | | | | | | [bench.rst](bench.rst) |
| scan-hops-2 | 2026-12-22 | chain planner on release-1's flops with the mend limit at 30 um, offline: 9 hops over 40 um, as many as an offline run at 40 um (the stage's own run gave 5), longest 65.7 um; not kept | | | | | | | 12.5 (planner) | | [scan_hops.rst](scan_hops.rst) |
| calib-2 | 2026-12-22 | hold at global route against release-1's extraction: macro inputs up to 57.6 ps worse, other endpoints within 14.6 ps in 99% at FF | | | | | | | | | [route.rst](route.rst) |
| cts-5a to cts-5c | 2026-12-22 | macro clock feeds on release-1's placement: 80 um reach, repeaters, then repeaters aimed at the register mean (kept): macros -16 to +14 ps about the mean, feed slew at most 80 ps | +4.3 (SS, cts-5c, tree stage) | 0 | | | | | | | [cts.rst](cts.rst) |
| grt-9 | 2026-12-22 | cts-5c through stitch and global route with a second hold repair (15 ps): 269 more hold buffers | +32.2 (SS, at global route) | 0 | +15.1 (FF, global-route estimate) | 0 | | | | | [route.rst](route.rst) |
| release-1 | 2026-12-22 | `make signoff` from a clean checkout: GDS, views and every sign-off check; ECO stage stopped once and rerun routing the whole block; crossings, port_buffers and rtl fail or stay open | +61.8 (SS, extracted, 8_eco) | 0 | +5.6 (FF, extracted, 8_eco) | 0 | 0 (router), drc pass | 11,314 | 54.9 (detailed route), 66.8 (ECO) | 38.3 (detailed route), 42.1 (ECO) | [signoff.rst](signoff.rst), [route.rst](route.rst) |
| logic-2 | 2026-12-23 | rtl check alone on a scratch scan netlist with the BIST broadcast kept one flop an arm: pass, 7 of 7 items | | | | | | | | | [logic.rst](logic.rst) |
| views-2 | 2026-12-23 | release-1's output hold gap traced to late-only arcs and the kit's capacitance ranges; early library per corner: output hold within 1 ps but s_axis_tready (7 ps), resets compared as clocked inputs | | | | | | | | | [views.rst](views.rst) |
| scan-hops-3 | 2026-12-23 | planner with chain ends on the collar flops, scratch stitch on release-2's tree: 4 hops over 40 um (7 before), 3 forced by placement, longest 70.6 um, planner 23 s (13.4 min before) | +55.1 (SS, after stitching, placement estimate) | | +14.2 (FF, after stitching) | | | | 3.4 (stitch) | | [scan_hops.rst](scan_hops.rst) |
| scan-hops-4 | 2026-12-23 | collar groups out of scan reach moved at placement, scratch place, tree and stitch from release-2's grid database: 1 hop over 40 um (48.5 um) | +52.5 (SS, after stitching, placement estimate) | | +10.3 (FF, after stitching) | | | | 1.8 (place), 5.6 (tree), 3.0 (stitch) | | [scan_hops.rst](scan_hops.rst) |
| release-2 | 2026-12-23 | `make signoff` from a clean checkout, restarted once at placement: no ECO needed; electrical (one pin 0.8 ps over the slew limit) and the chain-order fault's clean run fail, rtl and crossings now pass | +14.8 (SS, extracted, 8_eco) | 0 | +5.9 (FF, extracted, 8_eco) | 0 | 0 (router), drc pass | 11,306 | 57.1 (detailed route), 2.6 (ECO) | 36.7 (detailed route) | [signoff.rst](signoff.rst) |
| release-2b | 2026-12-23 | release-2's clone from the ECO stage on, with the slew step and the chain-description item: SIGNOFF PASS, 29 checks; own checks fail on 7 scan hops and s_axis_tready's Liberty arcs | +15.9 (SS, sign-off run) | 0 | +5.9 (FF, extracted, 8_eco) | 0 | 0 (router), drc pass | 11,306 | 2.6 (ECO) | | [signoff.rst](signoff.rst) |
| mutants-6 | 2026-12-23 | bench checks BIST done on both sides of its stated clk edge: mutants 29 of 30, 19 of 20; survivors 17 and 106 shown unobservable by a monitor over the ten runs; gatesim 20 of 20 on release-2 with the new bench | | | | | | | | | [bench.rst](bench.rst) |
| scan-hops-5 | 2026-12-23 | planner hangs dead-end groups and their corridors as chain ends, in release-3's stitch: no hop over 40 um (longest 37.3 um on the final database) | +85.5 (SS, after the tree) | | | | | | | | [scan_hops.rst](scan_hops.rst) |
| views-3 | 2026-12-23 | a BUFx2 at each functional output pin; every view of release-3 read back, each Liberty view's 397 port slacks within 0.6 ps | | | | | | | | | [views.rst](views.rst) |
| release-3 | 2026-12-23 | `make signoff` from a clean checkout, restarted at the tree (output buffers' supplies) and at the ECO (slew sizing): SIGNOFF PASS, 29 checks; every own check passes | +8.8 (SS, extracted, sign-off) | 0 | +10.0 (FF, extracted, sign-off) | 0 | drc and lvs pass | 11,297 | 66.0 (detailed route), 58.8 (ECO), 151.6 (stages), 67 (sign-off) | 42.1 | [signoff.rst](signoff.rst) |
| ports-1 | 2026-12-23 | `make signoff` at 301047d on a new machine, equal to release-3 through global route and stopped in detailed routing; the m_axis_tready margin traced to port budgets read before the wire estimate and a hold cell at the port; fix in scratch at the stitch | +12.6 before, +69.1 after (SS, after stitching, placement estimate) | 0 | +15.0 (FF, after stitching) | | | | | | [signoff.rst](signoff.rst) |
| formal-1 | 2026-12-23 | SymbiYosys proof of the double-read property behind survivor 106 on the group buffer writer and reader, and of the release rule it assumes; two assumptions unproven; fault run fails as it should | | | | | | | | | [bench.rst](bench.rst) |
| release-4 | 2026-12-23 | `make signoff` with bcce855 in the ports-1 clone, from the tree on: stitch and global route as in scratch; stopped in the detailed route's second pass at the session's end (7,466 markers at 60%); no verdict, change taken out of main | +52.7 (SS, at global route) | 0 | +14.8 (FF, at global route) | 0 | 15,058 after the first pass | | 53.8 (first pass) | 36.5 | [signoff.rst](signoff.rst) |
| rebuild-1 | 2026-12-23 | `make final` from an empty build folder at 0ca2eff, then release 1.0's sign-off run: SIGNOFF PASS pukaki_ans, 29 passed, every own check passes | +8.8 (SS, sign-off) | 0 | +10.0 (FF, sign-off) | 0 | 0 (router) | 11,297 | 70.5 (detailed route), 67.3 (ECO stage) | 43.3 | [eco.rst](eco.rst) |
| clock-trace-1 | 2026-12-24 | macro clock paths on rebuild-1's 8_eco, estimate against extraction, read only: the tree stage timed its feeds as signal wires | | | | | | | | | [cts.rst](cts.rst) |
| eco-1 | 2026-12-24 | ECO stage 9_tready, both hold cells on m_axis_tvalid's load: 5 nets rerouted alone in 1.25 min; port +85.0 ps, under the 97.0 ps goal; sign-off stopped before it began | +85.0 (SS, stage extraction) | 0 | +10.0 (FF, stage extraction) | | 0 (scratch router) | 11,297 | 4.5 (stage) | 6.3 | [eco.rst](eco.rst) |
| eco-2 | 2026-12-24 | ECO stage 9_tready, hold9863 sharing the tdata enable: 7 nets rerouted alone in 1.5 min; sign-off FAIL on routing and drc (5 corner-spacing spots), all else, goals and frozen pass | +97.0 (SS, sign-off; port +131.9) | 0 | +10.0 (FF, sign-off) | | 0 (scratch router); 5 corner-spacing | 11,297 | 5.0 (stage) | 6.4 | [eco.rst](eco.rst) |
| eco-3 | 2026-12-24 | ECO stage 9_tready with the router's own check after each scratch route and the named neighbours kept as regular wiring: round 2 clean, 7 nets, 3.1 router minutes; sign-off's routing and drc checks pass on it (eco-2's five spots gone) | | | | | 0 between the ECO's nets and others (router's check) | 11,297 | 7.7 (stage) | 6.6 | [eco.rst](eco.rst) |
| release-5 | 2026-12-24 | `make signoff` from a clean checkout at 333ef89: release 1.0 SIGNOFF PASS (29), own checks pass; both ECO sign-off runs killed for memory beside a third run; `make signoff-eco` rerun in the clone: SIGNOFF PASS pukaki_ans_eco (30), own checks pass; `--release` on the ECO: SIGNOFF PASS (31) | +97.0 (SS, sign-off; port +133.0) | 0 | +10.0 (FF, sign-off) | 0 | routing and drc pass | 11,297 | 81.6 (detailed route), 70.0 (release 1.0 ECO), 7.8 (ECO stage), 273 (make signoff), 92 (make signoff-eco) | 43.6 | [eco.rst](eco.rst) |
| release-6 | 2026-12-24 | `make signoff` from a clean checkout at b389e49, in one go with no other sign-off run beside it: exit 0 after 4 h 04 min; SIGNOFF PASS pukaki_ans (29) and pukaki_ans_eco (30), every own check passing on both databases, figures and DEFs equal to release-5's; `--release` on the ECO after it: SIGNOFF PASS (31), 91 min | +97.0 (SS, sign-off; port +133.0) | 0 | +10.0 (FF, sign-off) | 0 | routing and drc pass | 11,297 | 66.0 (detailed route), 58.1 (release 1.0 ECO), 6.1 (ECO stage), 244 (make signoff) | 41.9 | [eco.rst](eco.rst) |
| power-1 | 2026-12-24 | power of release 1.1 divided by group, cell, net, unit, threshold and clock gate, from release-6's sign-off run of the ECO (read only): standard cells 16.80 mW of 99.42, the switching BUFx12 clock buffers 7.09 mW of that | | | | | | 11,297 | | | [power.rst](power.rst) |
| eco-stage-1 | 2026-12-24 | flow's ECO stage routing only its changed nets, on release-6's 7_final: stopped in round 2 on a clock net that the router wrote back without its TAPER flags; one check box of 156 by 137 um held 31 GB | | | | | | | 15.2 (stopped) | 31.0 | [eco_stage.rst](eco_stage.rst) |
| eco-stage-2 | 2026-12-24 | the same with tiled check boxes: 24 nets in two scratch rounds, 8.76 router minutes, 0 router markers, check passes in round 2; sign-off timing: electrical FAIL on 42 slew pins, slack PASS | +1.5 (SS, extracted, 8_eco) | 0 | +10.3 (FF, extracted, 8_eco) | | 0 (router) | | 23.9 (ECO) | 9.3 | [eco_stage.rst](eco_stage.rst) |
| eco-stage-3 | 2026-12-24 | eco-stage-2 with the stage's own guides in the scratch route: 24 nets, 553 vias against 808, check passes in round 2, no pin over 320 ps at SS; stopped in its picture step by a klayout error not traced | | | | | 0 (router) | | 21.6 (stopped) | 8.8 | [eco_stage.rst](eco_stage.rst) |
| eco-stage-4 | 2026-12-24 | eco-stage-3 with the stage's slew check: killed by hand during round 2's check, to keep the memory for release-8's detailed route | | | | | | | 20.5 (stopped) | 8.7 | [eco_stage.rst](eco_stage.rst) |
| cts-6a to cts-6e | 2026-12-24 | release 1.2's tree stage on release-6's placement, to global route: ports-1 and clock-trace-1 fixes (6a), then BUFx6f register leaves of 20 (6b, kept) or 30 sinks (6d, 6e) and a shorter gate tree (6c); standard-cell power 17.13 (release-6) to 14.63 mW (6b) on the estimate at global route | +61.7 (SS, at global route, cts-6b) | | +14.5 (FF, at global route, cts-6b) | 0 | | | | | [cts.rst](cts.rst) |
| release-7 | 2026-12-24 | `make signoff` from a clean checkout at 0731edd (release 1.2 with cts-6d's leaves of 30 sinks), stopped by hand in detailed route, because cts-6d's leaves put 71.3 ps of clock slew on register pins at TT on the global routes, over sign-off's 60 ps | +72.1 (SS, at global route) | | +14.8 (FF, at global route) | | | | | | [cts.rst](cts.rst) |
| release-8 | 2026-12-24 | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout at 7ca597f (release 1.2), fast-forwarded to 9003c44 (the ECO stage's guides and slew check) during detailed route; its ECO stage stopped on four nets that the incremental global route stripped, fixed in f00df27, and `make signoff` ran again in the same clone from the ECO stage: SIGNOFF FAIL on one clock pin at 60.063 ps against 60 ps at TT (u_gb4.compare_data) and on four stale pending rows; every goal met (standard cells 14.29 mW, total 96.90 mW); every own check passes | +99.1 (SS, sign-off) | 0 | +4.2 (FF, sign-off) | 0 | routing and drc pass | 11,173 | 74.5 (detailed route), 21.4 (ECO stage), 107 and 119 (the two makes) | 38.2 | [release.rst](release.rst) |
| clock-slew-1 | 2026-12-24 | ECO stage with a threshold swap for register clock pins over 57 ps at TT, on release-8's 7_final in a scratch copy: stopped, since u_gb4.compare_data's driver is already a BUFx16f on SLVT; reverted | | | | | | | | | [release.rst](release.rst) |
| function-7 | 2026-12-25 | lock, design, bench, coverage and mutants with the locked bench's short reset pulses and third BIST run: four runs fail on a2a4bc2, all pass on c595348 (asynchronous reset synchronizers, running cleared on edge D + 1); crossings passes on c595348's placed netlist | | | | | | | | | [bench.rst](bench.rst) |
| cts-7a | 2026-12-25 | tree stage to global route with registers off upper tree nets and wire repair nets moved to BUFx6f leaves of their own: worst register clock pin at TT on the global routes 52.9 ps (u_rans_coder.quotient_down[17]) against 87.5 ps (u_gb4.compare_data), none over 60 ps against 7 | +64.4 (SS, at global route) | | +14.7 (FF, at global route) | | | | | | [cts.rst](cts.rst) |
| release-9 | 2026-12-25 | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout at ae0399a (release 1.2 with c595348's reset and BIST mends and cts-7a's leaves); its ECO stage stopped on place5575's slew, fixed in 871d70c, and `make signoff` ran again in the same clone from the ECO stage: SIGNOFF FAIL on rtl (421 registers, one reset and 8 macro inputs, cause not traced) and on the stale clock slew row; every goal met (standard cells 14.40 mW, total 97.01 mW); check-layout fails on 3 scan hops over 40 um, the other own checks pass | +65.7 (SS, sign-off) | 0 | +10.7 (FF, sign-off) | 0 | routing and drc pass | 11,239 | 141.1 (detailed route), 34.5 (ECO stage), 188 and 140 (the two makes) | 39.1 | [release.rst](release.rst) |
| rtl-trace-1 | 2026-12-25 | rtl check alone on two copies of release-9's 8_eco.odb: with the QN net u_preset_sync.rst_sync renamed, pass 7 of 7 (638 s); with all seven RTL-named QN nets renamed, pass 7 of 7 (691 s); then on the scan netlist of main's synthesis with those names hidden (e3ae00a), pass 7 of 7 (601 s) | | | | | | | | | [logic.rst](logic.rst) |
| scan-hops-6 | 2026-12-25 | release-9's three hops traced offline on its stitch tables; the stitch stage of this flow on release-9's 4_cts.odb (reach step moves 3 flops in two rounds, one hop of 40.8 um left, none after f778a6e's retry on its tables); the ECO stage's new steps on release-9's 7_final without routing (38 scan connections, no hop over 40 um) | +46.7 (SS, stitch estimate) | | +14.8 (FF, stitch estimate) | | | | | | [scan_hops.rst](scan_hops.rst) |
| release-10 | 2026-12-25 | ECO on release-9's database: a fresh clone of a20badb with release-9's `build/flow`, `make -o build/flow/7_final.odb -o build/flow/7_final.spef -o build/flow/1_synth.v signoff SIGNOFF_FLAGS=--record` (ECO stage: seven RTL-named QN nets renamed, three compare_data flops moved 5.1 um into reach, 54 flops ordered again, 38 scan joins, 52 hold buffers, 131 nets routed): SIGNOFF PASS, 28 checks; every own check passes, longest scan hop 39.9 um; `--release` SIGNOFF PASS, 30 checks, lock and record compared | +65.7 (SS, sign-off) | 0 | +9.4 (FF bist, sign-off) | 0 | routing and drc pass | 11,240 | 48.9 (ECO stage), 219 (the make) | 9.9 | [release.rst](release.rst) |
| scan-hops-7 | 2026-12-26 | release-11's first start at e251646 stitched one hop of 210.0 um, the pclk path joined at the clk path's start because it ended on a synchronizer first stage; the join turns such ends inward (14d6d55): on that stage's tables offline, no hop over 40 um, longest 39.9 um, chains of 986 to 987 | -24.4 (SS, stitch estimate, first start) | | +14.9 (FF, stitch estimate, first start) | | | | 1.0 (planner, offline) | | [scan_hops.rst](scan_hops.rst) |
| release-11 | 2026-12-26 | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout at 14d6d55 (release 1.2 with the mends of issue 35 at their stages), after a first start at e251646 was stopped in global route on a 210 um stitch hop (scan-hops-7): stages to the ECO stage and the GDS view in one make, no hop over 40 um, ECO stage 29 hold buffers and 58 nets routed: SIGNOFF FAIL, 28 passed, electrical failed on port_buffers (scan_in[10] drives its first flop's SI with no buffer, mended in 68e6b0b, not built); every goal met (standard cells 14.40 mW, total 97.02 mW); every own check passes, longest scan hop 39.9 um; the make took 6 h 24 min | +48.2 (SS, sign-off) | 0 | +10.4 (FF, sign-off) | 0 at global route | 0 after detailed route; drc passes | 11,189 | 154.4 (detailed route), 20.5 (ECO stage), 384 (the make) | 38.2 | [release.rst](release.rst) |
| release-12 | 2026-12-26 | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout at 6b33387 (release 1.2 with each scan input buffered at the stitch stage), in one make of 3 h 16 min: no hop over 40 um, ECO stage 38 hold buffers and 77 nets routed: SIGNOFF FAIL, 26 passed; electrical failed only on the stale pending row of port_buffers (every port buffered), goals failed on setup at SS (+35.2 ps, goal +40 ps), routing's rules item stopped by the kernel for memory while a scratch build ran beside it; `--release` SIGNOFF FAIL, 28 passed, routing 6 of 6, the same electrical and goals items; every own check passes | +35.2 (SS, sign-off) | 0 | +10.4 (FF, sign-off) | 0 at global route | 0 after detailed route; drc passes | 11,190 | 67.2 (detailed route), 14.8 (ECO stage), 196 (the make) | 38.0 | [release.rst](release.rst) |
| eco-setup-1 | 2026-12-26 | 00ddf1e's ECO stage (threshold swaps on the worst path to +45 ps) in scratch on release-12's 7_final: one buffer from LVT to SLVT; `signoff run --only slack,power,goals`: slack 84 of 84, power passes, goals 8 of 11 with three not judged (their figures come from checks left out) | +45.7 (SS, sign-off) | 0 | +10.4 (FF, sign-off) | | | | 25 (ECO stage and views), 31 (the checks) | 7.3 | [release.rst](release.rst) |
| release-13 | 2026-12-26 | `make signoff SIGNOFF_FLAGS=--record` from a clean checkout at 3c8ac04 (release 1.2 with the ECO stage's setup step and an empty pending list), in one make of 3 h 26 min: no hop over 40 um, ECO stage one threshold swap for setup, 24 hold buffers and 76 nets routed: SIGNOFF PASS, 29 checks; `--release` SIGNOFF PASS, 30 checks, lock 3 of 3 and record 20 of 20; every goal met (standard cells 14.39 mW, total 97.01 mW); every own check passes, longest scan hop 39.9 um | +45.1 (SS, sign-off) | 0 | +10.0 (FF, sign-off) | 0 at global route | 0 after detailed route; drc passes | 11,190 | 66.5 (detailed route), 22.5 (ECO stage), 206 (the make) | 39.5 | [release.rst](release.rst) |
| function-8 | 2026-12-27 | the extra bench `tests/bench/tree_tb.sv` (run `tree`) reads back every tree node at every depth: it fails on the mutant at `ma_tree.v:204` (96 mismatches, nodes 15 to 30), which the main testbench passes; lock, design, bench, coverage and mutants pass on the committed RTL | | | | | | | | | [bench.rst](bench.rst) |

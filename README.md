# Pukaki-ANS

Pukaki-ANS is the lossless JPEG XL modular-mode entropy encoder of a camera processor. It takes one 12-bit raw channel on AXI4-Stream in 128x128 groups, predicts each sample through a meta-adaptive tree, codes the residuals with rANS, and sends each group's section of the codestream on a 64-bit AXI4-Stream, bit-exact to what a JPEG XL decoder reads. Firmware loads the tables over APB and writes the headers. The block is one flat ASAP7 level, `pukaki_ans`, with 14 SRAM macros, clocked at 800 MHz, in an L-shaped outline.

<img src="runs/release-13/units.png" alt="placement of release 1.2, coloured by unit" width="600">

The picture shows release 1.2's final database (release-13): the standard cells coloured by unit, the 14 macros in dark grey and the northeast notch in light grey. `scripts/unit_picture.tcl` draws it (`make picture`, as `build/flow/8_eco_units.png`). The plan with rows and pins by interface is `runs/release-13/plan.png`, and the routed layout is `runs/release-13/layout.png`. Release 1.0's pictures, which release 1.1 shares cell for cell, are `runs/signoff/units.png`, `runs/signoff/plan.png`, `runs/signoff/layout.png` and `runs/eco/layout.png`.

**Status: release 1.2, commit 3c8ac04, is signed off. One `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of 3c8ac04 (release-13, 2026-12-26) gave SIGNOFF PASS at `pukaki_ans` with 29 checks, and `--release` on its database gave SIGNOFF PASS with 30 checks.** Release-13 (`runs/release.rst`) ran with an empty HOME, in one make of 3 h 26 min. rtl passed 7 of 7 and gatesim 20 of 20, every goal below is met, and every own check passes on its database: gate-scan, gate-bist (14 of 14), gate-reset, the read-back of the views, and check-layout with 16 chains of 986 to 987 flops and no scan hop over 40 um. `signoff/pending` is empty. Release-12, the clean build of 6b33387 before the ECO stage's setup step (00ddf1e), gave SIGNOFF FAIL: setup at SS was +35.2 ps against the goal of +40 ps, `signoff/pending` still listed `port_buffers`, and its `routing` run was stopped for memory. Release 1.2 has c595348's two RTL mends (each reset clears its synchronizer at once, with a bypass in test mode, and the BIST engine clears running one clk edge after done) and cts-7a's register leaves.

Release 1.1, commit 333ef89, is signed off: a clean `make signoff` of that commit (release-6, 2026-12-24) gave SIGNOFF PASS at `pukaki_ans_eco` with 30 checks, and `--release` gave SIGNOFF PASS with 31 checks. It has the two RTL defects that c595348 mends: a `rst_n` or `presetn` pulse that no rising edge of its clock samples is lost, and a BIST status capture at the end of a run can read neither done nor running.

Main's flow builds release 1.2 with the two mends that release-10 took in by its ECO stage in the stages where their causes lie: synthesis gives no flop's QN net a name from the RTL (e3ae00a), and the placement and stitch stages run the scan reach step until the legalizer keeps every group within reach, with the repair of the scan order (e1f3bc5 to f778a6e) and the pclk path's join (14d6d55). The stitch stage also buffers each scan input (68e6b0b), and the ECO stage repairs setup on the extraction to +45 ps by threshold swaps (00ddf1e). The commits after 3c8ac04 change only the records and the README.

| release | commit | how it is rebuilt | verdicts |
|---|---|---|---|
| 1.2 | 3c8ac04 | `git checkout 3c8ac04`, then `make signoff` | SIGNOFF PASS `pukaki_ans`, 29 checks (release-13); `--release` SIGNOFF PASS, 30 checks; own checks pass |
| 1.2 (release-12) | 6b33387 | `git checkout 6b33387`, then `make signoff` | SIGNOFF FAIL `pukaki_ans`: 26 passed; failed setup goals (+35.2 ps), `electrical` on the stale pending row of `port_buffers`, `routing` stopped for memory; `--release` SIGNOFF FAIL, 28 passed, the same goals and pending row; own checks pass (release-12) |
| 1.2 (release-11) | 14d6d55 | `git checkout 14d6d55`, then `make signoff` | SIGNOFF FAIL `pukaki_ans`: 28 passed, `electrical` failed on `port_buffers` (`scan_in[10]`); `--release` SIGNOFF FAIL, 29 passed, the same item; own checks pass (release-11) |
| 1.2 (release-10) | ae0399a, then a20badb | `git checkout ae0399a`, `make build/flow/7_final.odb`; then `git checkout a20badb` and `make -o build/flow/7_final.odb -o build/flow/7_final.spef -o build/flow/1_synth.v signoff` | SIGNOFF PASS `pukaki_ans`, 28 checks (release-10); `--release` 30 checks |
| 1.1 | 333ef89 | `git checkout 333ef89`, then `make signoff` (builds release 1.0 and the ECO, and signs off both) | SIGNOFF PASS `pukaki_ans_eco`, 30 checks; `--release` 31 checks (release-6) |
| 1.0 | 0ea747e | `git checkout 0ea747e`, then `make signoff` | SIGNOFF PASS `pukaki_ans`, 29 checks (release-3); `--release` 30 checks |

The repository has no release tags, so each release is named by its commit. The history of each release's runs, the killed and repeated ones too, is in `runs/README.md`.

## Release 1.2 (main)

Release 1.2 recovers power in the standard cells and takes in the fixes that the earlier releases recorded for their next full build. The clock stays at 800 MHz, and the outline, the locked limits and every target of release 1.0 stay as they are.

- The register leaves of the clock tree are BUFx6f with up to 20 sinks within 50 um, where every level was BUFx12 (`flow/cts.tcl`, cts-6b in `runs/cts.rst`). In release 1.1, 1,002 switching BUFx12 drew 7.09 of the standard cells' 16.80 mW (`runs/power.rst`).
- Port budgets count from the mean clock arrival on each stage's estimate, and hold repair before routing keeps 30 ps of setup (bcce855, ports-1 in `runs/signoff.rst`).
- The macro clock feeds are clock nets from the start and aim at the register mean at the slow corner's midpoint (clock-trace-1 in `runs/cts.rst`).
- The ECO stage routes only the nets whose pins changed, in scratch rounds with the router's own check after each, where release 1.0 routed the whole block again (`runs/eco_stage.rst`).

Its goals, in `signoff/pukaki_ans.toml`, with release 1.1's figures (release-6) and those of release 1.2's builds:

| goal | bound | release 1.1 | release-8 | release-9 | release-10 (1.2) | release-11 (1.2, clean) | release-12 (1.2, clean) | release-13 (1.2, signed off) |
|---|---|---|---|---|---|---|---|---|
| standard-cell power, `power_mw - macro_power_mw` | at most 15.12 mW (90% of release 1.1) | 16.80 mW | 14.29 mW | 14.40 mW | 14.40 mW | 14.40 mW | 14.39 mW | 14.39 mW |
| total power, `power_mw` | below 99.42 mW | 99.42 mW | 96.90 mW | 97.01 mW | 97.02 mW | 97.02 mW | 97.01 mW | 97.01 mW |
| setup WNS at SS, func and bist | at least +40 ps | +97.0 ps | +99.1 ps | +65.7 ps | +65.7 ps | +48.2 ps | +35.2 ps: missed | +45.1 ps |
| hold WNS at FF, every mode | at least 0 | +10.0 ps | +4.2 ps | +10.7 ps | +9.4 ps (bist) | +10.4 ps (func, shift, capture) | +10.4 ps (func, shift, capture) | +10.0 ps (func, shift, capture) |
| `make signoff` from a clean checkout | within 4 h 30 min | 4 h 04 min, with release 1.1's two sign-off runs | about 3 h 45 min, not in one make (`runs/release.rst`) | 5 h 28 min in two makes, with detailed route at 141 min (`runs/release.rst`) | not a clean build: the ECO stage and sign-off on release-9's database took 3 h 39 min in one make | 6 h 24 min in one make, with detailed route at 154 min and the sign-off run at 2 h 28 min: missed | 3 h 16 min in one make, with detailed route at 67 min and the sign-off run at 1 h 19 min | 3 h 26 min in one make, with detailed route at 66 min and the sign-off run at 1 h 22 min |

Beside them, release 1.1 against release-8: cell area 11,297 and 11,173 um2, placed cells 62,131 and 61,703, hold buffers 2,839 and 2,743, clock tree buffers 2,867 and 2,535, SLVT 8.65% and 8.71%, static IR drop 2.24% and 2.20% (VDD) and 1.29% and 1.27% (VSS), and the macro clock pins -83.5 to -19.1 ps and -24.9 to +18.9 ps from the register mean at SS. The pictures of release-8's database are `runs/release-8/layout.png`, `units.png` and `plan.png`, and those of release-9's to release-13's are in `runs/release-9/` to `runs/release-13/`.

## Release 1.1

Release 1.1 is built from 333ef89, whose `make signoff` builds release 1.0 and then the ECO on it, with `make signoff-eco` for the ECO's part alone. Main no longer builds it.

| item | value |
|---|---|
| commit | 333ef89 (release 1.0's design, flow and constraints, with the ECO in `eco/` and its configuration `signoff/pukaki_ans_eco.toml`); built again at b389e49, whose ECO inputs are the same, by release-6 |
| change | metal-only ECO on release 1.0's final database: hold7676 onto `m_axis_tvalid`'s load alone, hold9863 sharing the tdata enable's loads (`eco/tready_edits.tcl`); no cell added, removed, moved or resized |
| `m_axis_tready` setup, SS | +133.0 ps (release 1.0: +8.8 ps) |
| setup / hold WNS | +97.0 ps at SS (release 1.0's worst path from elsewhere), +10.0 ps of hold at FF in every mode |
| nets rerouted | 7, routed alone in two scratch rounds, 2.73 router minutes; the router's own check after each round, with the neighbours that it names kept as regular wiring in the next |
| `make signoff` (release-6, one go, 4 h 04 min) | SIGNOFF PASS pukaki_ans: 29 passed; SIGNOFF PASS pukaki_ans_eco: 30 passed |
| `signoff run --release` (release-6) | SIGNOFF PASS pukaki_ans_eco: 31 passed |
| `make signoff-eco` (release-5) | SIGNOFF PASS pukaki_ans_eco: 30 passed |
| `signoff run --release` (release-5) | SIGNOFF PASS pukaki_ans_eco: 31 passed |
| own checks | gate-scan, gate-bist, gate-reset, check-views (LEF equal to release 1.0's), check-layout and eco-paths pass on the ECO's database |
| listed misses | none in `signoff/pending` |

## Release 1.0

Release 1.0 is built from 0ea747e.

| item | value |
|---|---|
| version | 1.0 |
| commit | 0ea747e (design, flow and constraints of the release database; the repository has no release tags, so each release is named by its commit) |
| `make signoff` (release-3) | SIGNOFF PASS pukaki_ans: 29 passed |
| `signoff run --release` | SIGNOFF PASS pukaki_ans: 30 passed |
| own checks | gate-scan, gate-bist, gate-reset, check-views and check-layout pass |
| listed misses | none |

Weaknesses that stand beside the pass, each in `runs/`: two mutant survivors that no port sequence shows (`runs/bench.rst`), where the property that hides survivor 106 is proven on the group buffer's writer and reader with two of its four assumptions unproven (formal-1); the setup margin of the `m_axis_tready` paths, 8.8 ps at SS, which ports-1 (`runs/signoff.rst`) traced to port budgets chosen before the wire estimate in the tree, stitch and global-route stages and to hold cells ahead of the port's buffer, with a fix that gave +96.3 ps at the stitch but is not in this release because no clean run of it has a verdict; the macro clock pins 19 to 84 ps ahead of the register mean at SS on the extraction, against the tree's estimate of within 18 ps, which clock-trace-1 (`runs/cts.rst`) traced to the tree stage timing its macro feeds as signal wires and comparing late arrivals with a midpoint mean, with a fix for the next full build; and an ECO repair that costs a whole router run (58.8 minutes in release-3 for 18 changed nets). Release 1.1's ECO routes only its own nets, in 2.7 minutes.

RTL freeze: the RTL was frozen at commit c3bdd64, and the outline with it: a 355.86 um square die less its northeast quarter, 94,977 um2 of die and 92,685 um2 of core in the L, 53.05% utilization over the L at the floorplan (`doc/plan.rst`, Outline). Later RTL changes need a reason from a report, a review finding or a failing test. Three were made since: commit 0317bfd loads the BIST pass bits one clk cycle before done, for review finding R3-1 (`doc/design_review.rst`), and commit 77dcada ends the APB handshake's release state at once, for the wait-state check of the testbench, and makes the predictor's delay line a plain register, for the rtl check (`runs/bench.rst`). Commit c595348 clears each reset synchronizer from its pin, with a bypass in test mode, and clears the BIST engine's running one clk edge after done, for the bench runs rst_n, presetn, bist and bist_fault (`runs/bench.rst`, function-7).

The figures below are from release-3 (`runs/signoff.rst`) unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| group time, full group | 90,000 cycles | 84,881 | bench run workload, in release-3's sign-off run |
| BIST, start to done | 30,000 cycles | done on clk edge 20,501 after Update-IR (RTL, checked on both sides); 20,912 to the status capture on the final netlist, 14 of 14 macros pass | bench run bist; gate-bist of release-3 |
| bit-exact output | djxl returns the samples | 6 of 6 cases exact | `make model` |
| cells | about 50,000 (estimate) | 55,800 standard cells in the flat synthesized netlist that the flow builds and sign-off reads (`synth_cells`); 58,194 in the count by unit, from a second synthesis run that keeps the hierarchy, so no logic is shared across units (`build/flow/cells_by_unit.txt`); `TREE_NODES` = 31 | release-3 |
| utilization | 53% over the L at the start | 53.05% at the floorplan; 54.20% on the final database | release-3, `make check-layout` |
| core clock, SS 0.63 V 100 C, func and bist | 1,250 ps | setup +8.8 ps in the sign-off run on the final database | release-3 |
| hold at FF, all four modes | closed | +10.0 ps on the extracted final database, with 9 ECO hold buffers | release-3 |
| shift hold never on a functional path | none | 0 of 2,830 hold buffers reach both kinds of pin at global route; the ECO's 9 are repaired in two passes by kind and were not counted | release-3 |
| SLVT share | at most 32% | 8.65% | release-3, `make check-layout` |
| static IR drop | 2.4% at the peak workload | 2.24% over the die (VDD), 1.29% (VSS), with power taken over the window in which both buffer halves work (99.4 mW); 0.69% and 0.68% in the southeast arm | release-3, ir and `make check-layout` |
| scan chains | 16, within two flops, hops under 40 um | 16 chains of 986 to 988 flops, 2 lockup latches; no hop over 40 um, longest 37.3 um | release-3 (`runs/scan_hops.rst`) |
| scan shift, BIST and reset on the netlist | pass | pass on the final netlist | release-3 |
| hand-off views read back | pass | pass; each Liberty view's 397 port slacks within 0.6 ps of the block's | release-3 (`runs/views.rst`) |
| coverage of lines and branches | 90% | passes | release-3 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 19 of 20; two survivors that no port sequence shows (`runs/bench.rst`), survivor 106's hiding property proven in part | mutants-6, formal-1 and release-3 |
| routing, DRC, LVS | clean | router 0 markers; drc and lvs pass | release-3 |

`runs/README.md` lists every run. `signoff/pending` lists every open item with its figure.

## Build and test

The test command is

    make test

It runs the model's proofs and the djxl decode of every case, the formal proofs of `tests/formal/` with their fault run, `signoff run signoff/pukaki_ans.toml --only lock,design,bench,coverage,mutants` (whose coverage and mutant checks also run the tree read-back of `tests/bench/`), the test of the ECO stage's wiring tool, the scan order's repair on a small placement, the reset edge check, the flow through global placement with its floorplan check, and `signoff run --early` on the placed database. CI runs it through `.ci/run`.

`make signoff` takes the design from a clean checkout to GDS and through its ECO stage, builds the hand-off views and the pictures, and runs `signoff run signoff/pukaki_ans.toml` with every check. The gate-level simulations and the views' read-back run beside the sign-off run, and the layout check after it, because it reads the IR results. None of it is part of CI. `build/flow/times.txt` gives each stage's minutes and peak memory. Every stage writes a checkpoint under `build/flow/` and runs again only when the content of its inputs changes. `make views` builds the hand-off views alone: GDS, the LEF abstract of the L, Liberty at SS, TT and FF (one session a corner, each with an early library to read with `read_liberty -min`), the netlist with its chain description, SPEF and one SDC a mode. A second make does not write the views again.

The longest stages are detailed route (66 minutes on 14 threads at a peak of 37.7 GB in release-6) and the sign-off run (77 minutes in release-6). The ECO stage took 58 minutes at a peak of 41.9 GB when it routed the whole block again (release-6), and 23.9 minutes at 9.3 GB routing only its 24 changed nets on release-6's routed database (eco-stage-2). Three sign-off runs at once ran out of the machine's 47 GB, and two side by side did not.

`scripts/power_breakdown.py` divides a sign-off run's power by group, cell, net, unit, threshold and clock gate (`runs/power.rst`), and `scripts/power_estimate.tcl` estimates a stage database's standard-cell power at TT with a sign-off run's workload activity, to judge a change before routing (`runs/cts.rst`).

The project's own checks cover what the sign-off command does not measure:

| target | checks |
|---|---|
| `make gate-scan` | a shift through all 16 chains of the final netlist in Icarus, against the chain description |
| `make gate-bist` | BIST on all 14 macros of the final netlist, started and read through the TAP |
| `make gate-reset` | a four-state Icarus run in which no control output is unknown after reset |
| `make check-layout` | SLVT share, utilization over the L, clock arrivals and skew, port register offsets, chain lengths and hops, and the southeast arm's IR drop from sign-off's results |
| `make formal` | SymbiYosys proofs on the group buffer's writer and reader: no word read twice in one full period without a write between, and the release rule that it assumes; then the same proofs on a writer that ignores the first flag, which must fail |
| `make check-views` | each hand-off view read back: LEF and GDS against the DEF, Liberty against the netlist's ports and the block's port timing, each SDC on the final netlist, and the chain description |
| `make reset-edges` | an Icarus run of the RTL that counts the clock edges from the fall of `rst_n` to `s_axis_tready` and `m_axis_tvalid` low, and from the fall of `presetn` to `pready` low, against the interface's first edge |
| `make scan-order` | the scan order's repair (`scripts/scan_chains.py`) on a small placement written in the test: a column of flops behind one neck flop, run through in a bad order, must come out with no hop over 40 um and chain lengths within two flops, and a flop out of reach of every other must be left with its hops, reported; a second clock's path that ends on a synchronizer first stage must join the first where its flops lie, with no hop over 40 um and no first stage beside the join |
| `make eco-test` | the ECO stage's wiring tool on a hand-written DEF, including a DEF with another net moved, which it must refuse, and the gate on the router's check (`eco/route_markers.py`) on hand-written reports, including a corner marker against a held net, which it must refuse |

Tools used, all installed on the build machine: `signoff` (the project's sign-off), Yosys, OpenROAD, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout, Python 3 with NumPy (the chain planner), GNU time (peak memory of each stage) and `djxl` from Debian's `libjxl-tools`; `.ci/run` installs the last two when they are missing. The ASAP7 platform of OpenROAD-flow-scripts is read in place from `$FLOW_HOME`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog, one module per file; `pukaki_ans.v` is the top |
| `tb/` | the testbench and the project's own models of the three memory macros |
| `model/` | the reference model, the firmware's table generator and JPEG XL writer, and the proofs |
| `tests/cases/` | vectors written by `model/make_cases.py` |
| `tests/bench/` | a second testbench of `pukaki_ans`, run by the coverage and mutant checks: every tree node read back at every depth |
| `constraints/` | one SDC per mode (`func`, `shift`, `capture`, `bist`) over a shared file |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | the floorplan check, the scan chain planner and tracer, and the own gate-level and layout checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `eco/` | the ECO stage's scratch route of the changed nets: the DEF wiring tool, the scratch route, the router's check and its gate. Release 1.1's metal-only ECO (`eco/tready*.tcl`, `eco/eco.mk`, with `signoff/pukaki_ans_eco.toml`) stays beside them for reference, and runs at 333ef89. Release-10's ECO steps on release-9's database (`eco/release10.tcl`: the flop-name step, the scan reach step and the scan order's repair) ran inside `flow/eco.tcl` from a20badb to 838ace3, and release-10 ran them at a20badb. The Makefile includes neither, and CI runs neither |
| `doc/` | the plan, the interface, the design review and the integration notes |
| `runs/` | the run table and a record of each run that decided something |

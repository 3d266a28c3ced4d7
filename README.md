# Pukaki-ANS

Pukaki-ANS is the lossless JPEG XL modular-mode entropy encoder of a camera processor. It takes one 12-bit raw channel on AXI4-Stream in 128x128 groups, predicts each sample through a meta-adaptive tree, codes the residuals with rANS, and sends each group's section of the codestream on a 64-bit AXI4-Stream, bit-exact to what a JPEG XL decoder reads. Firmware loads the tables over APB and writes the headers. The block is one flat ASAP7 level, `pukaki_ans`, with 14 SRAM macros, clocked at 800 MHz, in an L-shaped outline.

![layout](runs/route/layout.png)

**Status: not signed off.** The design is routed: the detailed router converged to 0 markers in route-7 (2.5 hours on 14 threads), and the GDS and final netlist of that routing pass sign-off's drc, lvs and grid checks in a diagnostic run (`runs/signoff.rst`). The ECO stage, which repairs the hold misses that extraction shows (up to 14.8 ps), did not finish within the session, because its router run visits the whole block again. So `make signoff` has not yet reached its verdict, and the hand-off views are not built.

RTL freeze: the RTL was frozen at commit c3bdd64, and the outline with it: a 355.86 um square die less its northeast quarter, 94,977 um2 of die and 92,685 um2 of core in the L, 53.05% utilization over the L at the floorplan (`doc/plan.rst`, Outline). Later RTL changes need a reason from a report, a review finding or a failing test. One was made since: commit 0317bfd loads the BIST pass bits one clk cycle before done, for review finding R3-1 (`doc/design_review.rst`). Its netlist has 9,706 um2 of cells after scan and 53.04% over the same outline.

| target | limit | measured | run |
|---|---|---|---|
| group time, full group | 90,000 cycles | 84,881 | bench run workload (`runs/bench.rst`) |
| BIST, start to done | 30,000 cycles | 20,688 (RTL); 20,912 to the status capture on the clock tree's netlist | bench run bist; gate-1 (`runs/gate.rst`) |
| bit-exact output | djxl returns the samples | 6 of 6 cases exact | `make model` |
| cells | about 50,000 (estimate) | 58,075 at synthesis, `TREE_NODES` = 31 | route-5 (`runs/route.rst`) |
| utilization | 53% over the L at the start | 53.04% at the floorplan; 55.11% after global routing | route-5; `make check-layout` on route-6's global route |
| core clock, SS 0.63 V 100 C, func and bist | 1,250 ps | WNS +32.4 ps after the clock tree, +13.8 ps at global route, +23.5 ps on the extracted routing | cts-3, route-6, route-7 (`runs/cts.rst`, `runs/route.rst`) |
| hold at FF, all four modes | closed | +10.0 ps after the clock tree, +8.0 ps at global route; -14.8 ps on the extracted routing, which the unfinished ECO stage repairs | cts-3, route-6, route-7 |
| shift hold never on a functional path | none | 25 of 14,094 hold buffers reach both kinds of pin | cts-3 |
| SLVT share | at most 32% | 7.44% after global routing | `make check-layout` on route-6's global route |
| static IR drop | 2.4% at the peak workload | 2.13% over the die (VDD), 1.24% (VSS); 0.70% in the southeast arm; on route-7's routed database, 40 bumps | final7 (`runs/signoff.rst`) |
| scan chains | 16, within two flops, hops under 40 um | 16 of 986 or 987 flops, 2 lockup latches; 2 hops over 40 um, longest 67.3 um | cts-3 (`runs/cts.rst`) |
| scan shift, BIST and reset on the netlist | pass | pass on the routed netlist before the ECO, BIST pass bits in the first capture that shows done | gate-3 (`runs/gate.rst`) |
| coverage of lines and branches | 90% | passes | CI |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | mutants-4 (`runs/bench.rst`) |
| routing, DRC, LVS, routed timing | clean | router 0 markers (541,698 um); drc and lvs pass on its GDS; setup +23.5 ps at SS, hold -14.8 ps before the ECO | route-7 (`runs/route.rst`), final7 (`runs/signoff.rst`) |

`runs/README.md` lists every run. `signoff/pending` lists every open item with its figure.

## Build and test

The test command is

    make test

It runs the model's proofs and the djxl decode of every case, `signoff run signoff/pukaki_ans.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its floorplan check, and `signoff run --early` on the placed database. CI runs it through `.ci/run`.

`make signoff` takes the design from a clean checkout to GDS and through its ECO round, builds the hand-off views, runs `signoff run signoff/pukaki_ans.toml` with every check, and then the project's own checks. It takes hours and is not part of CI. Every stage writes a checkpoint under `build/flow/` and runs again only when the content of its inputs changes. `make views` builds the hand-off views alone: GDS, the LEF abstract of the L, Liberty at SS, TT and FF (one session a corner), the netlist with its chain description, SPEF and one SDC a mode.

The project's own checks cover what the sign-off command does not measure:

| target | checks |
|---|---|
| `make gate-scan` | a shift through all 16 chains of the final netlist in Icarus, against the chain description |
| `make gate-bist` | BIST on all 14 macros of the final netlist, started and read through the TAP |
| `make gate-reset` | a four-state Icarus run in which no control output is unknown after reset |
| `make check-layout` | SLVT share, utilization over the L, clock arrivals and skew, port register offsets, chain lengths and hops, and the southeast arm's IR drop from sign-off's results |

Tools used, all installed on the build machine: `signoff` (the project's sign-off), Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy (the chain planner) and `djxl` from Debian's `libjxl-tools`, which `.ci/run` installs when it is missing. The ASAP7 platform of OpenROAD-flow-scripts is read in place from `$FLOW_HOME`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog, one module per file; `pukaki_ans.v` is the top |
| `tb/` | the testbench and the project's own models of the three memory macros |
| `model/` | the reference model, the firmware's table generator and JPEG XL writer, and the proofs |
| `tests/cases/` | vectors written by `model/make_cases.py` |
| `constraints/` | one SDC per mode (`func`, `shift`, `capture`, `bist`) over a shared file |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | the floorplan check, the scan chain planner and tracer, and the own gate-level and layout checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the plan, the interface, the design review and the integration notes |
| `runs/` | the run table and a record of each run that decided something |

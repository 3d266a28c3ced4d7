Placement of the trial netlist
==============================

``make place`` on the full RTL (``TREE_NODES`` = 31): Yosys synthesis, scan flop swap, the L floorplan, the power grid to M9, global placement and legalization, then timing at SS 0.63 V 100 C with 5% derate, the locked uncertainty and ideal clocks, one OpenROAD session a mode.

First run: BIST broadcast merged across the die
-----------------------------------------------

func met, bist did not::

    mode bist
    setup_wns_ps -1022.8
    setup_tns_ps -95753.5
    setup_violations 486

    u_gb3.test_data$_DFF_P_/QN (fakeram7_2048x39)  u_gb0.u_macro/wd_in[38] (fakeram7_2048x39)  -1022.78
    u_gb3.test_data$_DFF_P_/QN (fakeregfile_128x64) u_lb.u_macro/wdata_in[63] (fakeregfile_128x64) -744.72

Every collar registers the engine's broadcast, and the engine repeats its broadcast registers for each arm. These registers are equal by design, so flat synthesis merged each set into one flop, and the one left in GB3's collar drove the write data of every macro in the northwest arm. The fix is in ``flow/synth.tcl``: the registers of ``mbist`` and of the three wrappers are split to single bits and marked keep before the generic pass. Other equal registers in the design can still be merged.

Second run
----------

================= ============ ============
figure            first run    second run
================= ============ ============
func setup WNS    +80.0 ps     +71.3 ps
bist setup WNS    -1,022.8 ps  +71.3 ps
bist TNS          -95,753 ps   0
hold WNS          -6.9 ps      -7.4 ps
================= ============ ============

The worst setup path in both modes now runs from ``u_tokenizer.token_cluster[3]`` through the 16-to-1 piece-table mux to ``u_rans_coder.read_data``, at +71 to +84 ps, and the paths into the macros in bist have +345 ps. The hold misses are pixel inputs that go straight to their pin registers and are left for hold repair after the clock tree.

Floorplan figures (``build/flow/reports/floorplan.txt``): die side 355.86 um, of which the macros need at least 342.06 um, cell area after scan 9,723 um2 and macros 38,942 um2, utilization over the L 53.05% at the floorplan and 53.30% after placement. Northwest arm GB0 to GB3 mirrored (pins east), southeast arm WS0 to WS2 and GB4 to GB7 unmirrored (pins west) with 4.02 um channels, LB at the inner corner, AT0 and AT1 back to back in the southwest quarter.

Threshold mix after placement: 35.2% LVT, 54.5% RVT, 10.3% SLVT (limit 32%). A global route for congestion only (the two nets with over 1,000 pins left out) used 7.1% of the resources with no overflow. ``signoff run --early`` on this database passes lock, taps, exceptions, constrained and sdc.

Not done here: scan chains are not stitched, so the chain check is not judged; shift and capture are not timed by the flow, because OpenSTA leaves the registers behind clock gates untimed while their test enable is held at 1.

.. image:: place/layout.png

Third placement (route-5 build)
-------------------------------

The picture above is now the placement of the R3-1 netlist at a target density of 0.45, with one free site kept each side of every cell (``make place``, written by ``flow/image.py``). The coder's piece tables fill the southwest quarter around AT0 and AT1, and the tree, predictor and line-buffer logic reach up toward the inner corner. Legalization moved cells by up to 15.1 um and lengthened the wire by 4% (365,843 to 378,904 um of HPWL).

Hand-off views and fault trials on route-7 (views-1)
====================================================

The views were built from route-7's routed database before its ECO stage (``7_final``) with ``CHECKPOINT=7_final`` in a scratch copy of the project, and read back with ``scripts/check_views.tcl`` and ``scripts/check_views.py``. ``make views`` builds them from ``8_eco``, which no run has made yet.

``flow/views.tcl`` writes the abstract's supply pins from the database's M8 and M9 straps, where ``write_abstract_lef`` gave M9 only. The abstract session also copies the GDS, the netlist, the chain description and one SPEF a corner. The kit has one set of extraction rules, so the three SPEF files hold the same extraction. The chain description from the tracer gives the order, the lengths, the ports, the lockup latches and the parity.

Read-back
---------

.. list-table::
   :header-rows: 1

   * - view
     - read back with
     - result
   * - LEF
     - OpenROAD against the DEF
     - pass: SIZE 355.860 by 355.860 equals the die, obstructions over the L (94,977 um2) on M1 to M9 with the notch free, 223 pins equal to the DEF's (129 west, 76 south, 16 on the notch's west edge), VDD and VSS on every M8 and M9 strap (34 a net a layer)
   * - LEF with scan_out[3] removed
     - the same
     - fails as it should: ``DEF pin scan_out[3] is not in the LEF``
   * - GDS
     - KLayout
     - pass: one top cell, box equal to the die, all 221 signal pins labelled, file equal to ``7_final.gds``
   * - Liberty SS and FF, pins
     - OpenSTA
     - pass: the 221 netlist ports are pins with the same directions
   * - Liberty SS and FF, arcs
     - port slacks through the model against the routed block, 5 ps tolerance
     - fail (below)
   * - Liberty TT
     - built
     - not read back
   * - SDC of each mode
     - the final netlist, each object looked up alone
     - pass, three clocks each
   * - SDC with a register renamed
     - the same
     - fails as it should: ``get_pins u_apb_regs.u_sync.stage9[1]$_DFF_P_/CLK matches nothing``
   * - netlist and chains
     - ``scripts/gate/chains.py``
     - pass: 16 chains, 15,779 flops, 2 lockup latches, each scan cell on one chain

The Liberty arcs were compared under plain constraints (func periods, zero port delays, no driver, 5 fF loads, propagated clocks, no uncertainty or derate), 397 slacks at each corner. Input setup and hold agree within 0.1 ps apart from the resets, and output setup within 5 ps apart from ``s_axis_tready`` (+6.2 ps at SS, +7.3 ps at FF). Output hold through the model is up to 20.2 ps better than the block's at SS and 10.4 ps at FF (``m_axis_tvalid``, 112 and 104 ports over 5 ps), which would hide hold misses at the chip. The reset ports differ by hundreds of picoseconds (``rst_n`` and ``presetn``) and by 19.8 ns (``trst_n``), since the block times them with ``set_max_delay -ignore_clock_latency``, which the model's arcs may not express. With the derates left on the block, both output sides differed by 17 to 23 ps at FF, which suggests that ``write_timing_model`` leaves the derates out of the arcs. That was not confirmed, and the output hold gap was not traced.

The LEF and Liberty views are not committed, so there is no ``[[rebuilt]]`` entry. They come from the ECO database, and the Liberty views fail their own read-back.

Fault trials
------------

``signoff run signoff/pukaki_ans.toml --only faults -j 2`` ran the four ``[[fault]]`` entries in the scratch copy, pointed at route-7's netlist. Each command passed on the clean copy, and each fault was caught:

=================== ================================================== ==========================================================
entry               bad input                                          seen
=================== ================================================== ==========================================================
scan_in_crossed     reader of scan_in[3] moved to scan_in[4]           chain 3: 526 of 1004 bits wrong
macro_read_bit_low  readers of GB3's read bit 0 tied low               status 7fef, 13 of 14 macros pass
reset_port_cut      reader of rst_n tied high                          five control outputs X in 160 of 160 samples
chain_order_swapped positions 10 and 11 of chain 3 swapped             ``differs from the traced chains``
=================== ================================================== ==========================================================

The clean gate runs took 393 s (scan), about 400 s (BIST) and 16 s (reset). The chain entry lifts the hop limit to 70 um, because the clean database has the known long hops (scan_hops in ``signoff/pending``). ``scripts/ir_arm.py`` has no entry, because its input comes from the sign-off run that judges the faults. By hand, on a copy of final7's node voltages with one southeast pin set to 0.680 V, it failed with ``VDD drop 2.86% ... limit 2.40%``, and the clean copy passed. The floorplan check was not tried as a fault entry. Its make target refuses a rotated ``u_gb0`` on every run.

Release-1: views from the ECO database
--------------------------------------

``make views`` built every view from release-1's ``8_eco`` in 5.2 minutes, one session for the abstract, one a corner for the Liberty and one a mode for the SDC. ``make check-views`` ran beside the sign-off run. The LEF, the GDS, the SDC of every mode and the chain description pass their read-back, as on route-7 (16 chains, 15,779 flops, 2 lockup latches). The Liberty views' pins match the netlist's 221 ports at every corner, and their arcs fail:

=========== ======================== ======================== ==========================
corner      outputs whose hold       hold, model less block   reset inputs (setup)
            differs by over 5 ps
=========== ======================== ======================== ==========================
SS          112                      +8.9 to +18.3 ps         up to 19.8 ns
TT          112                      +6.0 to +13.1 ps         up to 19.9 ns
FF          110                      +5.1 to +9.9 ps          up to 19.9 ns
=========== ======================== ======================== ==========================

Input setup and hold, and output setup apart from the resets, agree within 5 ps. The model's output hold is longer than the block's at every corner, which would hide hold misses at the chip, and the gap grows with the corner's delays, about 2 to 4% of the block's 300 to 520 ps. The resets are timed in the block with ``set_max_delay -ignore_clock_latency``. Neither gap has been traced, and both stay listed (``signoff/pending``, views_liberty).

Early library (views-2)
-----------------------

We traced release-1's output hold gap on its ``8_eco`` at SS, reading each path at the check's load:

================== ============================ ============================ ============ ==========
port               block early, clock at flop   block late, clock at flop    model arc    early arc
                   and at port (ps)             and at port (ps)             (ps)         (ps)
================== ============================ ============================ ============ ==========
m_axis_tdata[0]    382.9, 525.0                 394.9, 541.0                 539.8        523.8
prdata[0]          411.1, 522.4                 419.9, 535.1                 534.2        521.7
irq                409.0, 509.2                 417.2, 521.2                 521.0        509.6
================== ============================ ============================ ============ ==========

``write_timing_model`` builds every clock-to-output arc from the late arrivals alone, and OpenSTA uses the one table for setup and hold. The block's early arrivals are shorter because the kit's input pins carry capacitance ranges (BUFx12 A: 0.869 to 1.162 fF), and early analysis loads each net with the low end. With the ranges taken out of scratch copies of the SS libraries, early and late arrivals came out equal to the old late ones, which confirms the cause. About three quarters of the gap lies in the clock tree (12.0 of 16.0 ps for ``m_axis_tdata[0]``). Derates, clock slew, CRPR and the source latency play no part, and the table interpolation is within 1.6 ps.

``flow/views.tcl`` now writes a second library a corner, ``pukaki_ans_CORNER_min.lib``, to be read with ``read_liberty -min``. It is the same model with each clock-to-output table moved by the block's early less late arrival of that port, clock edge and transition, measured as the model is built (no port load, no derate). The session stops if an arc has no early arrival. The shifts were -24.4 to -8.9 ps at SS, -16.7 to -6.1 at TT and -13.1 to -4.3 at FF. The main library is unchanged.

A Liberty arc can't hold a bound that ignores the clock's latency, so the model times each reset as a clocked input. With the reset bounds taken off the block, the model's reset slacks equal the block's within 0.1 ps at every corner (``rst_n`` 1,591.9 ps, ``presetn`` 10,370.9 ps, ``trst_n`` 19,955.6 ps at SS). The chip takes the reset bounds from the SDC views. ``scripts/check_views.tcl`` now reads the early library and compares the resets that way.

On release-1's database, the read-back then gives:

=========== =================== ============================ ===================
corner      outputs whose hold  hold, model less block       other differences
            differs by over 5 ps                             over 5 ps
=========== =================== ============================ ===================
SS          1                   -6.9 to +1.0 ps              s_axis_tready setup
TT          1                   -7.3 to +0.6 ps              s_axis_tready setup
FF          1                   -7.8 to +0.4 ps              s_axis_tready setup
=========== =================== ============================ ===================

``s_axis_tready`` is the one port left. Its model arc is about 7 ps short on both sides (setup +6.8, +7.2 and +7.6 ps optimistic, hold about 7 ps pessimistic). Its last buffer drives 22.8 fF over a long wire, 31.1 ps at SS, and we read OpenSTA's model writer as scaling only the driver's delay with the load, not the wire's. That reading was not confirmed by a run. A buffer at the port would leave the long wire inside the block, and that is not tried yet. The early library's transition tables are the late ones, and its arcs were checked only at the check's load of 5 fF.

Views of release-3 (views-3)
----------------------------

``make views`` built every view from release-3's ``8_eco`` in 5.9 minutes, and ``make check-views`` read them back beside the sign-off run. Every read-back passes. The LEF, the GDS and the SDC of every mode pass as before, and the chain description holds 16 chains, 15,793 flops and 2 lockup latches. The Liberty pins match the netlist's 221 ports at every corner, and the arcs now pass as well (SS and TT, then FF)::

    PASS   liberty    397 port slacks of the model equal the block's within 5.0 ps, largest difference +0.6 ps (prdata[28] setup)
    PASS   liberty    397 port slacks of the model equal the block's within 5.0 ps, largest difference -0.6 ps (prdata[28] hold)

The port slacks, model less block, compared with release-2's views, which the views-2 flow built:

=========== =========================== =========================== ============================== ==========================
corner      ``s_axis_tready`` setup and ``s_axis_tready`` setup and largest other, release-2       largest other, release-3
            hold, release-2 (ps)        hold, release-3 (ps)        (ps)                           (ps)
=========== =========================== =========================== ============================== ==========================
SS          +5.6, -5.7                  +0.2, -0.2                  +1.8 (``m_axis_tdata[35]``)    +0.6 (``prdata[28]``)
TT          +6.1, -6.2                  +0.2, -0.2                  +1.7 (``m_axis_tdata[35]``)    +0.6 (``prdata[28]``)
FF          +6.5, -6.5                  +0.2, -0.2                  +1.6 (``m_axis_tdata[18]``)    -0.6 (``prdata[28]``)
=========== =========================== =========================== ============================== ==========================

The figures are from each run's ``build/flow/reports/views/pukaki_ans_CORNER.ports.tsv``. On release-1 the same port was +6.8 to +7.6 ps off in setup (views-2).

On release-2 the last buffer of ``s_axis_tready`` drove a long wire to the pin, and the model's arcs left part of that wire's delay out. The tree stage now puts a BUFx2 of its own at every functional output pin and keeps it out of buffer removal (``flow/cts.tcl``, 112 buffers on release-3), so a long output wire lies between two cells of the block and its delay is inside the arcs. The gap closing at every corner agrees with our reading that the model writer scales only the driver's delay with the load, though the writer itself was not examined. views_liberty is no longer listed in ``signoff/pending``.

The early library's transition tables are still the late ones, and the arcs were again compared only at the check's load of 5 fF.

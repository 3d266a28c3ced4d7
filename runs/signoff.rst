Sign-off on the routed database (final7)
========================================

``make signoff`` stops at the ECO stage in this session (``runs/route.rst``, route-7), so we ran every sign-off check on the routing stage's own outputs instead: ``7_final.odb``, ``7_final.gds`` and ``1_synth.v``, from a copy of ``signoff/pukaki_ans.toml`` that names those two files and keeps the name ``pukaki_ans``, so that ``signoff/pending`` applies (``signoff run ... -j 10``). This is a diagnostic run. Its database lacks the ECO's 204 hold buffers, and the copy was made before the lock's outline goal was taken into the limits, so its lock check failed on that file.

The checks:

============ ======== ===========================================================================
check        result   lines
============ ======== ===========================================================================
size         pass     2 of 2 items
structure    pass     7 of 7 items, the two lockup latches listed
design       pass     14 of 14 items
bench        pass     15 of 15 items
coverage     pass     3 of 3 items
placement    pass     4 of 4 items
equiv        pass     6 of 6 items, compared with scan_en = 0 and test_mode = 0
gatesim      pass     20 of 20 items
mutants      pass     2 of 2 items, the same five survivors as mutants-5
grid         pass     7 of 7 items
lvs          pass     7 of 7 items; the macros are black boxes and asap7 has no LVS deck, so the
                      GDS's metal and vias were traced to the cells' pins
crossings    pass     13 of 13 items; trst_n listed as other, not verified
rtl          open     445 of 15,885 registers and 96 of 879 macro inputs, the pending row's figure
drc          pass     3 of 3 items
macros       pass     15 of 15 items
power        pass     4 of 4 items
parasitics   pass     3 of 3 items
electrical   fail     12 of 25 items: slew at macro_clock_9/A 0.367 ns and place4737/A 0.357 ns
                      (at most 0.32) at SS, 4 pins in all
slack        fail     66 of 78 items: hold only, worst -14.8 ps (capture, FF), -11.5 ps at SS
corners      pass     17 of 17 items
ir           pass     2 of 2 items
exceptions   pass     3 of 3 items
constrained  pass     33 of 33 items
clocks       pass     44 of 44 items
sdc          pass     40 of 40 items
routing      pass     6 of 6 items
goals        pass     2 of 2 items
record       fail     no row in runs/signoff.csv
============ ======== ===========================================================================

The routed GDS is clean in sign-off's drc and lvs checks, which no earlier run had reached. Setup passes in every mode and corner. Sign-off's hold figures equal the flow's own extracted ones (``runs/route.rst``)::

    fail hold/func/SS: -0.011527 ns (at least 0), u_ma_tree.stage_pair[173]$_DFF_P_/QN to u_ma_tree.g_node[6].word[4]$_DFF_P_/SI; 47 of 32938 endpoints miss, by 0.2123 ns in all
    fail hold/capture/FF: -0.014814 ns (at least 0), u_config_bridge.ack_rdata[18]$_DFFE_PP_/QN to u_apb_regs.prdata[18]$_SDFF_PP0_/D; 54 of 32945 endpoints miss, by 0.2795 ns in all
    fail hold/bist/FF: -0.01088 ns (at least 0), u_gb5.test_write$_DFF_P_/QN to u_gb5.u_macro/we_in; 42 of 33021 endpoints miss, by 0.1576 ns in all

These are the misses that the ECO stage repairs, and that stage did not finish. The slew misses sit on the input of one macro clock buffer that the clock tree stage adds (``macro_clock_9``) and on one placement buffer. Their cause was not traced in this session.

Static IR now passes with the 40 bumps of the corrected feed (``flow/pdn.tcl``), 75 VDD and 72 VSS points::

    PASS  ir           2 of 2 items passed, 5135 s
    PASS   ir_arm       VDD drop 0.70% (4.9 mV) at (330.8, 173.6) FILLER_635_6085/VDD, limit 2.40%; ... 2.13% worst over the die
    PASS   ir_arm       VSS rise 0.68% (4.8 mV) at (342.5, 91.6) u_gb7.u_macro/VSS, limit 2.40%; ... 1.24% worst over the die

The worst drop over the die fell from 2.41% (route-4, on route-3's placement with 33 bumps) to 2.13%. The placement changed between the two runs as well, so the share of each change is not known. The power window that the closure issue asks for is not set yet, so power is still averaged over the whole workload run.

The run ended after 2 hours 2 minutes on 10 jobs. routing passed 6 of 6 items and goals 2 of 2 (die area 126,640 um2 as sign-off rounds it, against the outline goal), levels and faults had nothing to judge, and record failed because ``runs/signoff.csv`` has no row yet (only ``make signoff`` runs with ``--record``)::

    figures: ... power_mw=96.034 period_ns=1.25 setup_slack_ns=0.024785 hold_slack_ns=-0.014814 ...
    SIGNOFF FAIL pukaki_ans (not signed off): 24 passed; failed: lock, slack, electrical, record; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

The lock failure is the copy's stale limits file, described above. So on this database slack and electrical are the only design misses, and both have pending rows.

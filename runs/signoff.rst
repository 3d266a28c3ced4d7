Sign-off on the routed database (final7)
========================================

``make signoff`` stops at the ECO stage in this session (``runs/route.rst``, route-7), so we ran every sign-off check on the routing stage's own outputs instead: ``7_final.odb``, ``7_final.gds`` and ``1_synth.v``, from a copy of ``signoff/pukaki_ans.toml`` that names those two files and keeps the name ``pukaki_ans``, so that ``signoff/pending`` applies (``signoff run ... -j 10``). This is a diagnostic run. Its database lacks the ECO's 204 hold buffers, and the copy was made before the lock's outline goal was taken into the limits, so its lock check failed on that file.

Checks that had ended when this record was written:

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
============ ======== ===========================================================================

The routed GDS is clean in sign-off's drc and lvs checks, which no earlier run had reached.

source flow/common.tcl
# common.tcl holds every other stage to 8 threads; the router takes what the Makefile gives it.
set_thread_count $::env(THREADS)

read_db $build/6_grt.odb
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

# DETAILED ROUTE
# One run of the router, to its last iteration. A second run from saved wires is no shortcut here: from
# route-3's first pass it repeated pin access and track assignment, and stopped in its first iteration on a
# flop pin without an access point (DRT-1231, runs/route.rst). Each iteration writes its marker count to the
# log, and a report every fourth iteration shows where the markers lie while it runs.
detailed_route -output_drc $reports/detail_drc.rpt -drc_report_iter_step 4 -verbose 1

write_checkpoint 6_detail

source flow/common.tcl

read_db $build/6_grt.odb
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

# FIRST PASS
# The router's first pass takes about 80 minutes here, so it is a stage of its own and its wires are kept.
# The routing stage goes on from them.
detailed_route -droute_end_iter 0 -output_drc $reports/detail_drc.rpt -verbose 1

write_checkpoint 6_detail

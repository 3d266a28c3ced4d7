source flow/common.tcl

read_db $build/6_detail.odb
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

# The detailed router ran to its end in the previous stage (flow/detail_route.tcl). Markers that it left
# are counted below and judged by sign-off's routing check.

# The kit's technology file has no antenna rules, so this normally finds nothing.
set drc_report $reports/detail_drc.rpt
file delete $reports/route_drc.rpt
if {[check_antennas -report_file $reports/route_antennas.rpt]} {
    repair_antennas -iterations 5
    set drc_report $reports/route_drc.rpt
    detailed_route -output_drc $drc_report -verbose 1
    check_antennas -report_file $reports/route_antennas.rpt
}

# FILL
# Every row is filled once the wires are in: the router's first pass ran a quarter faster without the fill.
# Only plain fillers are used, since a decap's metal beside finished wires can break their spacing. The
# taps stay.
set fill_cells {}
# Each threshold has its own implant, so every flavour of filler is offered.
foreach vt $vt_list {
    foreach name {FILLERxp5 FILLER} { lappend fill_cells ${name}_ASAP7_75t_[string map {VT ""} $vt] }
}
# Fillers close the free sites that the padding kept, so the padding goes before they are placed and checked.
set_placement_padding -global -left 0 -right 0
filler_placement $fill_cells
check_placement -verbose

# The router writes its report even when it leaves nothing, so a missing report is an error.
set channel [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "route: $markers router markers"
global_connect
write_checkpoint 6_route
# Markers left here go to the ECO stage, and the layout check of signoff judges what remains.
set channel [open $reports/route_markers.txt w]
puts $channel $markers
close $channel

# PARASITICS
# Extraction drops the router's patches, so it comes after the checkpoint.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route.spef

source flow/common.tcl
source flow/hold.tcl

read_db $build/5_cts.odb
define_corners slow fast
foreach corner {slow fast} kit {SS FF} {
    foreach lib [concat [kit_libs $kit] $macro_libs] { read_liberty -corner $corner $lib }
}
set ::clock_tree_built 1
read_constraints func
source $platform/setRC.tcl
set_dont_use $dont_use

# GLOBAL ROUTE
# M8 and M9 carry only the chip grid.
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_global_routing_layer_adjustment M2-$top_signal_layer 0.25
# The detailed router computes pin access itself after the repair below; a pass here took 8.5 minutes more.
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose

# REPAIR AT GLOBAL ROUTE
# The functional constraints hold the memory collars on their functional side. Their BIST side is repaired
# in the same pass, so the case analysis on the BIST select is taken off.
unset_case_analysis [get_pins u_mbist.bist_select*/QN]
# The crossings between clk and pclk keep the capture constraints' hold margin, as in the tree stage.
foreach {from to} {clk pclk pclk clk} {
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold 108 -from [get_clocks $from] -to [get_clocks $to]
}
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_hold_by_path 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "route: func and bist %s at global route, setup WNS %.1f ps, hold WNS %.1f ps" $corner $setup $hold]
}

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# The kit's technology file has no antenna rules, so this normally finds nothing.
if {[check_antennas -report_file $reports/route_antennas.rpt]} {
    repair_antennas -iterations 5
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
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
filler_placement $fill_cells
check_placement -verbose

set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set channel [open $reports/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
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

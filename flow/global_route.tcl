source flow/common.tcl
source flow/hold.tcl

read_db $build/5_stitch.odb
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
# M2 is kept mostly for reaching the cells' pins, and the guides go up. With half of every layer left to
# the detailed router, M2 still held 22% of the wire, and its end-of-line and short markers led the first
# pass's 15,894 (route-5, runs/route.rst). M5 to M7 carried 23% of it, and global routing used under a
# tenth of their tracks.
set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-$top_signal_layer 0.2
# The detailed router computes pin access itself after the repair below; a pass here took 8.5 minutes more.
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose

# REPAIR AT GLOBAL ROUTE
# Hold was repaired in the stitch stage on placement estimates, and is repaired again here on the global
# routes for what those estimates missed. Release-1 went into detailed routing with hold misses on the
# global routes (-23.2 ps at FF), mostly at the macros' inputs, and its extraction missed at 69 endpoints
# (-27.7 ps), which cost the ECO stage a whole router run.
# The functional constraints hold the memory collars on their functional side. Their BIST side is repaired
# in the same pass, so the case analysis on the BIST select is taken off. The constraints are read again
# on the global routes, so that the port budgets count from the mean arrival on them.
estimate_parasitics -global_routing
read_constraints func
unset_case_analysis [get_pins u_mbist.bist_select*/QN]
# The crossings between clk and pclk keep the capture constraints' hold margin, as in the stitch stage.
foreach {from to} {clk pclk pclk clk} {
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold 108 -from [get_clocks $from] -to [get_clocks $to]
}
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
# The margin covers 99% of the global routes' error against the extraction at the endpoints within 80 ps
# of a hold miss on release-1, apart from the macros' inputs (14.6 ps at FF, calib-2, runs/route.rst). The
# macros' inputs erred by up to 57.6 ps. Their clock pins hung on unbuffered feeds of up to 336 um.
repair_hold_by_path 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "global_route: func and bist %s at global route, setup WNS %.1f ps, hold WNS %.1f ps" $corner $setup $hold]
}

report_hold_buffers global_route [ord::get_db_block]

global_connect
write_checkpoint 6_grt

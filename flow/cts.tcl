source flow/common.tcl
source flow/hold.tcl

read_db $build/3_place.odb
define_corners slow fast
foreach corner {slow fast} kit {SS FF} {
    foreach lib [concat [kit_libs $kit] $macro_libs] { read_liberty -corner $corner $lib }
}
read_constraints func
source $platform/setRC.tcl
# Clock wires are estimated with M7's values. Against route-7's extraction, each clock pin's arrival came out
# 16 ps late at SS and 4 ps late at FF on average with M7, and 46 and 24 ps late with M5, and the skew
# between consecutive flops of a chain was off by 2.2 ps (one sigma) at FF against 3.0 (runs/cts.rst).
set_wire_rc -clock -layer M7
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder gives the SRAMs a macro tree of their own that runs far ahead of their flops, and hold
# repair then runs out of buffers. Their clock pins are taken off here and hung on the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set name [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net isSpecial] || [string match {*\[*} $name]} continue
        if {![get_property [get_pins [$inst getName]/$name] is_clock]} continue
        lappend macro_clocks $iterm [$net getName]
        $iterm disconnect
    }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off the tree"

# CLOCK TREE
set clock_buffer BUFx12_ASAP7_75t_L
# With two corners loaded the builder finds no master for its dummy loads (CTS-0118), so it places none.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable -repair_clock_nets \
    -dont_use_dummy_load

# CONSTRAINTS WITH THE TREE
# Port budgets follow the mean clock arrival, so the constraints are read again once the tree exists.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# MACROS ON THE REGISTER TREE
# Each macro gets a buffer of its own beside its clock pin, fed from the net of the tree whose arrival
# plus the wire to the macro comes nearest to the mean arrival at the inputs of the tree's last buffers,
# so that the macro is clocked about when the registers are. The wire is estimated on M5 (Elmore).
proc tree_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set last 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                set last 1
            }
        }
        lappend nets $current $last
    }
    return $nets
}

proc driver_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
        return [list 0.0 $x $y]
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    list [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] arrival_max_rise] $x $y
}

set dbu [$block getDbUnitsPerMicron]
set feeds {}
set macro_index 0
foreach {iterm net_name} $macro_clocks {
    set candidates {}
    set last_inputs {}
    foreach {net last} [tree_nets [$block findNet $net_name]] {
        lassign [driver_arrival $net] arrival x y
        lappend candidates $net $arrival $x $y
        if {$last} { lappend last_inputs $arrival }
    }
    set target [expr {[tcl::mathop::+ {*}$last_inputs] / [llength $last_inputs]}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    set best_error inf
    foreach {net arrival x y} $candidates {
        set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set wire [expr {0.5 * 19.3e-3 * 0.1716 * $length * $length + 0.2 * 0.1716 * $length}]
        set error [expr {abs($arrival + $wire - $target)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    lappend feeds $iterm $best $pin_x $pin_y
}
foreach {iterm source pin_x pin_y} $feeds {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] macro_clock_$macro_index]
    set net [odb::dbNet_create $block macro_clock_net_$macro_index]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    incr macro_index
}
estimate_parasitics -placement
foreach {iterm net_name} $macro_clocks {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    puts [format "cts: %s clocked at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
puts [format "cts: registers of clk clocked at %.1f ps on average" [mean_clock_arrival clk slow]]

# CLOCK BALANCE
# In shift and capture clk and pclk come in phase from one test clock, and the small pclk tree would run
# far ahead of clk's. Buffers at the pclk root bring its mean arrival to clk's at the slow corner.
set pclk_net [[$block findBTerm pclk] getNet]
lassign [[$block findBTerm pclk] getFirstPinLocation] found port_x port_y
# Every pclk register moves by the same amount, so one of them is watched while buffers are added.
set lag [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival pclk slow]}]
set watched [lindex [all_registers -clock pclk -clock_pins] 0]
set start [get_property $watched arrival_max_rise]
set step 0.0
set added 0
while {$lag > max($step / 2, 10.0) && $added < 40} {
    insert_buffer -net [$pclk_net getName] -buffer_cell $clock_buffer -buffer_name pclk_balance_$added \
        -location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}]]
    estimate_parasitics -placement
    set arrival [get_property $watched arrival_max_rise]
    set step [expr {$arrival - $start}]
    set lag [expr {$lag - $step}]
    set start $arrival
    incr added
}
puts [format "cts: %d buffers at the pclk root, mean arrival of clk less pclk %.1f ps slow, %.1f ps fast" $added \
    [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival pclk slow]}] \
    [expr {[mean_clock_arrival clk fast] - [mean_clock_arrival pclk fast]}]]

# REPAIR
# The functional constraints hold the memory collars on their functional side. Their BIST side is repaired
# in the same pass, so the case analysis on the BIST select is taken off. Hold is repaired once, after the
# chains are stitched (flow/stitch.tcl).
unset_case_analysis [get_pins u_mbist.bist_select*/QN]
# Hold repair can't work on a net that a port drives, so every input gets a buffer first. Clock inputs
# and those held by case analysis are left alone.
buffer_ports -inputs
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
require_clean_setup $reports/cts_check_setup.rpt
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "cts: func and bist %s, setup WNS %.1f ps, hold WNS %.1f ps" $corner $setup $hold]
}
report_register_skew cts

write_checkpoint 4_cts

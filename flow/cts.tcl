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
# The leaves drive about 20 register clock pins each through a BUFx6f, which takes half a BUFx12's energy
# a transition. With a BUFx12 on every 10 registers, the toggling leaves and the tree above them drew most
# of release 1.1's clock power.
set leaf_buffer BUFx6f_ASAP7_75t_L
# With two corners loaded the builder finds no master for its dummy loads (CTS-0118), so it places none.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_buffer $leaf_buffer -sink_clustering_size 20 -sink_clustering_max_diameter 50 -dont_use_dummy_load

# REGISTERS OFF THE LEAVES
# The builder leaves a few registers on nets that also drive tree buffers, some behind its wire repair
# buffers at the end of a long wire, where the clock slew at TT can pass sign-off's 60 ps. The registers of
# such nets, and those of any leaf with a pin over 60 ps at the slow corner on this estimate, move to leaf
# buffers of their own, each shared by up to 20 registers within leaf_reach of the first.
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set register_pins [dict create]
foreach pin [all_registers -clock_pins] { dict set register_pins [[sta::sta_to_db_pin $pin] getName] $pin }
set stray_nets [dict create]
set checked_nets [dict create]
foreach pin [dict values $register_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    if {![dict exists $checked_nets [$net getName]]} {
        dict set checked_nets [$net getName] 1
        set driver [$net getFirstOutput]
        set leaf [expr {$driver eq "NULL" || ![string match wire* [[$driver getInst] getName]]}]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![dict exists $register_pins [$iterm getName]]} { set leaf 0 }
        }
        if {!$leaf} { dict set stray_nets [$net getName] $net }
    }
    if {[get_property $pin slew_max] > 60.0} { dict set stray_nets [$net getName] $net }
}

set leaf_reach 25.0
set new_leaves 0
set moved_registers 0
dict for {net_name net} $stray_nets {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![dict exists $register_pins [$iterm getName]]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [dict get $register_pins [$iterm getName]] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    while {[llength $loads]} {
        lassign [lindex $loads 0] seed seed_x seed_y
        set group {}
        set rest {}
        foreach load $loads {
            lassign $load pin x y
            if {[llength $group] < 20 && abs($x - $seed_x) + abs($y - $seed_y) <= $leaf_reach} {
                lappend group $load
            } else {
                lappend rest $load
            }
        }
        set loads $rest
        set pins [lmap load $group { lindex $load 0 }]
        set centre_x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
        set worst [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
        # The tool appends a serial number to each name.
        insert_buffer -load_pins $pins -buffer_cell $leaf_buffer -buffer_name register_leaf_ \
            -net_name register_leaf_net_ -location [list $centre_x $centre_y]
        set leaf_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
        $leaf_net setSigType CLOCK
        puts [format "cts: %s on %s takes %d registers with %s, worst slew %.1f ps before" \
            [[[$leaf_net getFirstOutput] getInst] getName] $net_name [llength $pins] [get_full_name [lindex $pins 0]] $worst]
        incr new_leaves
        incr moved_registers [llength $pins]
    }
}
estimate_parasitics -placement
puts "cts: $moved_registers registers on [dict size $stray_nets] nets moved to $new_leaves leaves of their own"

# CONSTRAINTS WITH THE TREE
# Port budgets follow the mean clock arrival, so the constraints are read again once the tree exists, and
# once more after the estimate, because the register that the budgets count from is chosen as they are
# read. Without wire parasitics, release-3 chose one 34 ps ahead of the mean (runs/signoff.rst).
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
read_constraints func

# MACROS ON THE REGISTER TREE
# Each macro gets a buffer of its own beside its clock pin, fed from the pin of the tree whose arrival plus
# the feed's delay comes nearest to the registers' mean arrival. A feed longer than feed_span gets
# repeaters. Fed from a tree net by arrival alone, with no repeater, release-1's macros were clocked up to
# 59 ps after the registers through feeds of up to 336 um, with up to 313 ps of slew against the kit's
# 320 ps, and the tree's pins near the macros are too late to feed them (cts-5a, runs/cts.rst).
# Arrivals here are the slow corner's midpoint of early and late, the figure of the mean, the port budgets
# and the layout check. With both corners loaded the pin properties mix the corners, so the midpoint is
# taken from sdc.tcl's own code. The late arrival lay 23 to 25 ps above it at the macros (clock-trace-1).
proc slow_arrival {pin} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    sta::time_sta_ui [dict get $times clk slow]
}

proc tree_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
        lappend nets $current
    }
    return $nets
}

proc pin_arrivals {net} {
    set arrivals {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || ![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend arrivals [slow_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] $x $y
    }
    return $arrivals
}

# From the tap to the macro pin a feed takes 61 ps plus 0.34 ps a micron at the slow midpoint, fitted on
# 30 feeds estimated as clock wires, 9 ps rms. The segment count adds little once the length is in.
proc feed_delay {length} {
    global feed_span
    set segments [expr {max(1, int(ceil($length / $feed_span)))}]
    list $segments [expr {61.0 + 0.34 * $length}]
}

proc driver_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
        return [list 0.0 $x $y]
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    list [slow_arrival [get_pins [$inst getName]/[[$driver getMTerm] getName]]] $x $y
}

proc choose_feeds {target} {
    global macro_clocks candidates dbu
    set feeds {}
    foreach {iterm net_name} $macro_clocks {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set best {}
        set best_error inf
        foreach {net arrival x y} [dict get $candidates $net_name] {
            set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            lassign [feed_delay $length] segments delay
            set error [expr {abs($arrival + $delay - $target)}]
            if {$error < $best_error} {
                set best [list $net $x $y $segments $arrival]
                set best_error $error
            }
        }
        lappend feeds $iterm $best $pin_x $pin_y
    }
    return $feeds
}

# New nets are SIGNAL nets, which the estimate gives signal wire values. Release 1.0's feeds were timed so
# at the tree and stitch stages and as clock wires from global route on, up to 43.5 ps apart.
proc insert_feeds {feeds} {
    global block feed_buffer tap_arrivals
    set tap_arrivals {}
    set repeaters 0
    set macro_index 0
    foreach {iterm source pin_x pin_y} $feeds {
        lassign $source net tap_x tap_y segments tap_arrival
        # Repeaters stand evenly along the feed, across first and then up or down.
        set span_x [expr {$pin_x - $tap_x}]
        set span_y [expr {$pin_y - $tap_y}]
        set total [expr {abs($span_x) + abs($span_y)}]
        for {set step 1} {$step <= $segments} {incr step} {
            if {$step == $segments} {
                set name macro_clock_$macro_index
                set x $pin_x
                set y $pin_y
            } else {
                set name macro_clock_${macro_index}_repeater_$step
                set run [expr {$total * $step / double($segments)}]
                if {$run <= abs($span_x)} {
                    set x [expr {round($tap_x + ($span_x < 0 ? -$run : $run))}]
                    set y $tap_y
                } else {
                    set x $pin_x
                    set y [expr {round($tap_y + ($span_y < 0 ? -1 : 1) * ($run - abs($span_x)))}]
                }
                incr repeaters
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $feed_buffer] $name]
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net $output
        }
        $iterm connect $net
        dict set tap_arrivals $macro_index [list $tap_arrival $segments $total]
        incr macro_index
    }
    return $repeaters
}

proc remove_feeds {} {
    global block
    foreach inst [$block getInsts] {
        if {[string match macro_clock_* [$inst getName]]} { odb::dbInst_destroy $inst }
    }
    foreach net [$block getNets] {
        if {[string match macro_clock_* [$net getName]]} { odb::dbNet_destroy $net }
    }
}

set feed_span 100.0
set feed_buffer BUFx12_ASAP7_75t_L
set candidates {}
foreach {iterm net_name} $macro_clocks {
    if {[dict exists $candidates $net_name]} continue
    set found {}
    foreach net [tree_nets [$block findNet $net_name]] {
        lappend found $net {*}[driver_arrival $net]
        foreach {arrival x y} [pin_arrivals $net] { lappend found $net $arrival $x $y }
    }
    dict set candidates $net_name $found
}

# The first segment of each feed loads the register tree and delays every register below its tap, by
# 15 ps on the mean of release 1.0's tree. So the feeds are placed once to learn the mean that they leave,
# taken off, and placed again aiming at that mean from the same candidates.
set bare_mean [mean_clock_arrival clk slow]
insert_feeds [choose_feeds $bare_mean]
estimate_parasitics -placement
set loaded_mean [mean_clock_arrival clk slow]
remove_feeds
set repeaters [insert_feeds [choose_feeds $loaded_mean]]
puts [format "cts: register mean %.1f ps without the feeds and %.1f ps with the first ones, aimed at the latter" \
    $bare_mean $loaded_mean]
puts "cts: $repeaters repeaters on the macro feeds"
estimate_parasitics -placement
set macro_index 0
foreach {iterm net_name} $macro_clocks {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lassign [dict get $tap_arrivals $macro_index] tap_arrival segments total
    puts [format "cts: %s clocked at %.1f ps, macro_clock_%d tap at %.1f ps, %.1f um, %d segments, input slew %.1f ps" \
        [get_full_name $pin] [slow_arrival $pin] $macro_index $tap_arrival [expr {$total / double($dbu)}] $segments \
        [get_property [get_pins macro_clock_$macro_index/A] slew_max]]
    incr macro_index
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
# and those held by case analysis are left alone. The scan inputs drive nothing yet and get theirs when the
# chains are stitched (flow/stitch.tcl).
buffer_ports -inputs
# Each functional output is driven by a buffer of its own at its pin, so that any long wire lies between
# two cells of the block, where the timing views' arcs include it. The timing model scales only the last
# driver's delay with the load: on release-2, s_axis_tready's net ran 100 um from a placement repair
# buffer, past an internal load, to the pin, and its Liberty arcs were 5.6 to 6.5 ps off the block's
# (runs/views.rst). The buffers are kept out of repair's buffer removal. The scan outputs get theirs
# when the chains are stitched (flow/stitch.tcl).
set output_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set output_buffers {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* $port]} continue
    set internal [$bterm getNet]
    if {$internal eq "NULL"} { error "cts: output $port has no net" }
    $bterm disconnect
    if {[$internal getName] eq $port} { $internal rename "${port}_internal" }
    set port_net [odb::dbNet_create $block $port]
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block $output_buffer_master "output_buffer_[llength $output_buffers]"]
    [$buffer findITerm A] connect $internal
    [$buffer findITerm Y] connect $port_net
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    lappend output_buffers [$buffer getName]
}
# Later global connections skip cells marked dont_touch, so the supplies are connected first.
global_connect
set_dont_touch [get_cells $output_buffers]
puts "cts: [llength $output_buffers] output buffers at their pins"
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

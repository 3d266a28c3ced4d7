source flow/common.tcl
source flow/hold.tcl
source scripts/scan_chains.tcl

read_db $build/4_cts.odb
define_corners slow fast
foreach corner {slow fast} kit {SS FF} {
    foreach lib [concat [kit_libs $kit] $macro_libs] { read_liberty -corner $corner $lib }
}
set ::clock_tree_built 1
read_constraints func
source $platform/setRC.tcl
# The clock wires' estimate as in the tree stage (flow/cts.tcl)
set_wire_rc -clock -layer M7
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_dont_use $dont_use
# The port budgets' reference register is chosen on the estimated arrivals, as in the tree stage. The first
# read gives the estimate its clock nets.
estimate_parasitics -placement
read_constraints func

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# SCAN REACH
# The placement's reach step (flow/place.tcl) runs again on the tree stage's placement, since the order below
# can only join flops that some hop within the limit reaches.
set reach_moved [reach_scan_flops $block $build/scan_reach_stitch_flops.txt $build/scan_reach_stitch_moves.txt]
puts "stitch: [llength $reach_moved] scan flops moved to within reach"

# FLOPS AND PORTS
set flop_table [open $build/scan_flops.tsv w]
set clock_of [dict create]
set skipped 0
foreach {inst clock} [scan_flops $block] {
    if {$clock eq "none"} { error "stitch: no clock port found behind [$inst getName]" }
    if {$clock eq $unscanned_clock} {
        incr skipped
        continue
    }
    # A chain is ordered for rising edges only; a falling-edge flop would take its neighbour's new bit.
    if {![string match SDFH* [[$inst getMaster] getName]]} { error "stitch: [$inst getName] is not a rising-edge scan flop" }
    dict set clock_of [$inst getName] $clock
    lassign [instance_centre $inst] x y
    puts $flop_table [format "%s %.3f %.3f %s %d %s" [$inst getName] $x $y $clock [first_stage $inst $clock] \
        [[[$inst findITerm CLK] getNet] getName]]
}
close $flop_table
puts "stitch: [dict size $clock_of] scan flops, $skipped on $unscanned_clock left out"

set port_table [open $build/scan_ports.tsv w]
for {set k 0} {$k < $chain_count} {incr k} {
    foreach {side port} [list in "scan_in\[$k\]" out "scan_out\[$k\]"] {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} { error "stitch: port $port is missing" }
        set box [$bterm getBBox]
        puts $port_table [format "%s %s %.3f %.3f" $side $port \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
close $port_table

# ORDER
# Consecutive flops share a leaf net of the built tree wherever they can, so that a shift hop sees almost
# no skew. Ordered by place alone, cts-3 needed 10,624 hold buffers on scan paths.
puts [exec python3 scripts/scan_chains.py $build/scan_flops.tsv $build/scan_ports.tsv $build/scan_plan.txt \
    --chains $chain_count --by-leaf 2>@ stderr]

# CONNECT
set test_mode [[$block findBTerm test_mode] getNet]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set released_nets [dict create]

proc place_between {inst a b} {
    lassign $a x0 y0
    lassign $b x1 y1
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    $inst setLocation [expr {round(($x0 + $x1) / 2.0 * $dbu)}] [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
    $inst setPlacementStatus PLACED
}

set plan [open $build/scan_plan.txt]
set chains [split [string trim [read $plan]] \n]
close $plan
set lockups 0
set chain -1
lappend chains "chain end end"
foreach line $chains {
    # Instance names carry backslashes, so lines are split on blanks and never read as Tcl lists.
    lassign [split $line] first second third
    if {$first eq "chain"} {
        if {$chain >= 0} {
            # Scan outputs stay low in mission mode, so each is gated by test_mode. A buffer stands between
            # the gate and the port, which sign-off's port check wants for every output (release-1).
            set bterm [$block findBTerm $port_out]
            set old [$bterm getNet]
            if {$old ne "NULL"} {
                $bterm disconnect
                if {[$old getName] eq $port_out} { $old rename "${port_out}_released" }
                dict set released_nets [$old getName] $old
            }
            set out_net [odb::dbNet_create $block $port_out]
            $bterm connect $out_net
            set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
            set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
            [$gate findITerm A] connect $net
            [$gate findITerm B] connect $test_mode
            [$gate findITerm Y] connect $gated_net
            set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$index"]
            [$buffer findITerm A] connect $gated_net
            [$buffer findITerm Y] connect $out_net
            set box [$bterm getBBox]
            set port_xy [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
            place_between $gate $port_xy $port_xy
            place_between $buffer $port_xy $port_xy
        }
        if {$second eq "end"} break
        incr chain
        set port_in $second
        set port_out $third
        regexp {\[(\d+)\]} $port_in -> index
        set bterm [$block findBTerm $port_in]
        set port_net [$bterm getNet]
        if {$port_net eq "NULL"} {
            set port_net [odb::dbNet_create $block $port_in]
            $bterm connect $port_net
        }
        # A buffer stands between each scan input and its chain's first flop, which sign-off's port check
        # wants for every input. The tree stage buffers the inputs before the chains exist, and in release-11
        # scan_in[10] drove its first flop's SI alone, since hold repair put no buffer on it.
        set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$index"]
        set net [odb::dbNet_create $block "scan_in_buffered_$index"]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
        set box [$bterm getBBox]
        set port_xy [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        place_between $buffer $port_xy $port_xy
        set previous {}
        set previous_clock {}
        continue
    }
    set inst [$block findInst $first]
    set clock $second
    if {$previous ne {} && $clock ne $previous_clock} {
        # The latch is open while its source clock is low, so the shift crossing gains half a cycle of hold.
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${index}_$lockups"]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set net [odb::dbNet_create $block "scan_lockup_${index}_${lockups}_q"]
        [$latch findITerm Q] connect $net
        place_between $latch [instance_centre $previous] [instance_centre $inst]
        incr lockups
    }
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if {$old ne "NULL"} {
        $scan_input disconnect
        dict set released_nets [$old getName] $old
    }
    $scan_input connect $net
    set net [output_net $block $inst QN "[$inst getName]_scan_q"]
    set previous $inst
    set previous_clock $clock
}
puts "stitch: [expr {$chain + 1}] chains, $lockups lockup latches"

# Tie cells that only fed scan inputs or scan outputs
foreach net [dict values $released_nets] {
    if {[llength [$net getBTerms]] > 0} continue
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads } else { lappend drivers [$iterm getInst] }
    }
    if {$loads > 0} continue
    foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}

# LEGALIZE
# scan_en, test_mode and the BIST select are constant in every mode, so repair would leave their nets
# unbuffered. The case analysis is taken off here so that they get buffer trees like any other net.
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis [get_pins u_mbist.bist_select*/QN]
estimate_parasitics -placement
repair_design
detailed_placement
set_case_analysis 0 [get_ports {scan_en test_mode}]

# HOLD
# Hold is repaired once, at both corners, before routing. The margin covers the estimate's error: against
# route-7's extraction, the skew between consecutive flops of a chain was off by up to 14.8 ps at FF in
# 999 of 1,000 hops with the clock wires estimated as here (runs/cts.rst). The BIST select is left free, so
# that the collars' BIST side is repaired in the same pass.
# In capture clk and pclk are related, and the capture constraints allow 100 ps of skew between them on
# top of the 8 ps of hold uncertainty. The functional constraints leave these crossings without a hold
# check, so it is put back here with the capture margin. Their bound of one clk period leaves room.
foreach {from to} {clk pclk pclk clk} {
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold 108 -from [get_clocks $from] -to [get_clocks $to]
}
estimate_parasitics -placement
report_register_skew stitch
repair_hold_by_path 15
detailed_placement
check_placement -verbose
estimate_parasitics -placement
require_clean_setup $reports/stitch_check_setup.rpt
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "stitch: func and bist %s, setup WNS %.1f ps, hold WNS %.1f ps" $corner $setup $hold]
}
report_hold_buffers stitch $block

# CHECK
lassign [trace_scan_chains $block $build/chains_stitch.txt $chain_count] faults long_hops
# Hops over the limit are listed without stopping the flow; they are for the placement to resolve.
set hop_report [open $reports/stitch_scan_hops.rpt w]
foreach hop $long_hops {
    puts $hop_report $hop
    puts "stitch: $hop"
}
close $hop_report
foreach fault $faults { puts "stitch: $fault" }
if {[llength $faults] > 0} { error "stitch: [llength $faults] chain faults, see above" }

write_checkpoint 5_stitch

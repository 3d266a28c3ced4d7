source flow/common.tcl
source flow/hold.tcl
source scripts/scan_chains.tcl
set_thread_count $::env(THREADS)

read_db $build/7_final.odb
define_corners slow fast
foreach corner {slow fast} kit {SS FF} {
    foreach lib [concat [kit_libs $kit] $macro_libs] { read_liberty -corner $corner $lib }
}
source $platform/setRC.tcl
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_dont_use $dont_use
# The port budgets follow the clock arrival, so the constraints come after the extracted parasitics, as in
# the timing reports. Read before them, the budgets took the estimate's arrival (setup 47.0 ps for 23.5).
foreach corner {slow fast} { read_spef -corner $corner $build/7_final.spef }
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]

# The functional constraints hold the memory collars on their functional side. Their BIST side is repaired
# in the same pass, so the case analysis on the BIST select is taken off.
unset_case_analysis [get_pins u_mbist.bist_select*/QN]
# The crossings between clk and pclk keep the capture constraints' hold margin, as in the tree stage.
foreach {from to} {clk pclk pclk clk} {
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold 108 -from [get_clocks $from] -to [get_clocks $to]
}

# Each net's pins, their places and their shapes, to find the nets that an edit touches. A buffer sized in
# place keeps its pins' names and place, but their shapes move within the cell, so its nets count as changed.
# A threshold swap keeps the shapes and changes no net.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation] [$inst getOrient]\
            [pin_shapes [$iterm getMTerm]]"
    }
    return [lsort $pins]
}
proc pin_shapes {mterm} {
    global shapes_by_pin
    set key [[$mterm getMaster] getName]/[$mterm getName]
    if {![dict exists $shapes_by_pin $key]} {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                lappend shapes [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        dict set shapes_by_pin $key $shapes
    }
    return [dict get $shapes_by_pin $key]
}
set shapes_by_pin [dict create]
proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} { dict set signatures [$net getName] [net_signature $net] }
    }
    return $signatures
}
set before [net_signatures $block]
set wired {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { lappend wired [$net getName] }
}
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set incremental 0

# SLEW
# Routing can leave a pin just over the library's slew limit: release-2's sign-off found place4095/A at
# 320.8 ps for 320 at SS. The driver of each pin within 5% of the limit takes the next faster threshold of
# the same cell, whose footprint and pins are the same, so no wire changes. A buffer that is already on
# the fastest threshold takes the next size instead, and only the nets at its pins are routed again:
# release-3's place4416 drives 184 um of wire, which left 339 ps at its load on SLVT.
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
set_max_transition 304 [current_design]
set swapped 0
set sized {}
set split {}
set dbu [$block getDbUnitsPerMicron]
for {set round 1} {1} {incr round} {
    set text ""
    tee -variable text { report_check_types -max_slew -violators }
    set drivers [dict create]
    foreach {line pin_name slew} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $text] {
        set found [get_pins -quiet $pin_name]
        if {![llength $found]} { error "eco: slew report names $pin_name, which is not found" }
        set net [get_nets -of_objects $found]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set name [get_full_name [get_cells -of_objects $pin]]
            if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} { dict set drivers $name $slew }
        }
    }
    set edits 0
    foreach name [lsort [dict keys $drivers]] {
        set master [get_property [get_cells $name] ref_name]
        if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
            set new_master $stem[dict get {R L L SL} $vt]
            replace_cell [get_cells $name] $new_master
            puts "eco: $name from $master to $new_master for slew"
            incr swapped
            incr edits
            continue
        }
        set size [expr {[regexp {^(BUFx[0-9]+f?)_ASAP7_75t_SL$} $master -> family] ? [lsearch $buffer_sizes $family] : -1}]
        if {$size >= 0 && $size + 1 < [llength $buffer_sizes]} {
            if {!$incremental} {
                remove_fillers
                global_route -start_incremental
                set incremental 1
            }
            set new_master [lindex $buffer_sizes [expr {$size + 1}]]_ASAP7_75t_SL
            replace_cell [get_cells $name] $new_master
            puts "eco: $name from $master to $new_master for slew"
            lappend sized $name
            incr edits
        } elseif {$size >= 0 && [llength $split] < 8} {
            # A buffer at the largest size whose loads still see too much slew drives too many of them. A
            # second buffer of its size beside it takes the loads that lie farthest from it.
            if {!$incremental} {
                remove_fillers
                global_route -start_incremental
                set incremental 1
            }
            set driver [$block findInst $name]
            lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
            set loads {}
            foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
                lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
            }
            set far [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
            set centre_x [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / double([llength $far]) / $dbu}]
            set centre_y [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / double([llength $far]) / $dbu}]
            # The tool appends a serial number to each name.
            insert_buffer -load_pins [lmap load $far { lindex $load 3 }] -buffer_cell $master -buffer_name eco_split_ \
                -net_name eco_split_net_ -location [list $centre_x $centre_y]
            set added [[[sta::sta_to_db_pin [lindex $far 0 3]] getNet] getFirstOutput]
            lappend split [[$added getInst] getName]
            lappend sized [[$added getInst] getName]
            puts "eco: [[$added getInst] getName] ($master) takes [llength $far] of the [llength $loads] loads of $name for slew"
            incr edits
        } elseif {[dict get $drivers $name] > 320} {
            error "eco: slew [dict get $drivers $name] ps at a load of $master $name, which has no faster threshold or size"
        } else {
            puts "eco: $name ($master) leaves [dict get $drivers $name] ps, within the library's 320 ps"
        }
    }
    if {!$edits} break
    if {$round > 6} { error "eco: slew still over 304 ps at [dict size $drivers] drivers after six rounds" }
}
puts "eco: $swapped drivers moved to a faster threshold, [expr {[llength $sized] - [llength $split]}] buffers sized up and [llength $split] added for slew"

# SETUP
# The stages before this one repair setup to zero on estimated wires, and this is the first stage on the
# extraction. The goal of signoff/pukaki_ans.toml is +40 ps at SS in func and bist. The extraction came out
# 44.7 ps better than the global-route estimate in release-11 and 33.6 ps in release-12, which gave +35.2 ps,
# under the goal. Until setup reaches the goal and 5 ps, the cell on the worst path with the longest
# stage delay takes the next faster threshold of the same cell, which keeps its footprint and pins, so no
# wire changes. Flops keep theirs. repair_timing's own threshold move (-sequence vt_swap) stopped in the
# global router's callback on release-12's database, so the swap is done here, as in the slew step.
set setup_goal 45.0
set setup_swaps 0
while {[set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]] < $setup_goal} {
    if {$setup_swaps >= 200} {
        puts [format "eco: setup %.1f ps after 200 threshold swaps, which is where the step stops" $wns]
        break
    }
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set best ""
    set best_delay 0.0
    set input_arrival ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "input"} {
            set input_arrival $arrival
            continue
        }
        if {$input_arrival eq ""} continue    ;# the startpoint's output
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set delay [expr {$arrival - $input_arrival}]
        if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt] && ![regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]
                && $delay > $best_delay} {
            set best [get_full_name $cell]
            set best_delay $delay
            set best_master $stem[dict get {R L L SL} $vt]
        }
    }
    if {$best eq ""} {
        puts [format "eco: setup %.1f ps, and no cell on the worst path has a faster threshold" $wns]
        break
    }
    puts [format "eco: %s from %s to %s for setup (%.1f ps, stage %.1f ps)" $best \
        [get_property [get_cells $best] ref_name] $best_master $wns $best_delay]
    replace_cell [get_cells $best] $best_master
    incr setup_swaps
}
puts "eco: $setup_swaps cells moved to a faster threshold for setup"

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: extracted setup WNS %.1f ps, hold WNS %.1f ps" $setup_wns $hold_wns]


set channel [open $reports/route_markers.txt]
set route_markers [string trim [read $channel]]
close $channel
puts "eco: $route_markers markers left by the routing stage"

if {$setup_wns < 0 || $hold_wns < 0} {
    # REPAIR
    if {!$incremental} {
        remove_fillers
        global_route -start_incremental
        set incremental 1
    }
    if {$setup_wns < 0} { repair_timing -setup -setup_margin 0 -repair_tns 100 }
    repair_hold_by_path 10 0
    # Only new and resized cells are legalized. Unlocked, the legalizer moved cells all over a trial
    # database, and 55,778 nets would have been routed again.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
} elseif {$incremental} {
    # SIZED BUFFERS
    # Only the sized buffers are legalized.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getName] in $sized || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

# The router runs only after a repair or a sizing. Markers alone don't start it: the routing stage ran the
# router to its last iteration, and a second run on its wires repeats the full first pass (route-4,
# runs/route.rst).
if {$incremental} {
    # CHANGED NETS
    set changed {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
        lappend changed $name
    }
    puts "eco: [llength $changed] nets changed: [join $changed {, }]"
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

    # The incremental global route strips the wires of some nets near the edits whose pins stay as they were
    # (release-8: four scan and data nets beside new hold buffers), so these are routed with the changed ones.
    set stripped {}
    foreach name $wired {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] eq "NULL" && $name ni $changed} { lappend stripped $name }
    }
    puts "eco: [llength $stripped] unchanged nets lost their wires in the incremental global route: [join $stripped {, }]"
    lappend changed {*}$stripped

    # FILL
    # Fillers close the free sites that the padding kept, so the padding goes before they are placed and
    # checked. They go in before the route, so that the router's check sees the database that is written.
    set fill_cells {}
    foreach vt $vt_list {
        foreach name {FILLERxp5 FILLER} { lappend fill_cells ${name}_ASAP7_75t_[string map {VT ""} $vt] }
    }
    set_placement_padding -global -left 0 -right 0
    filler_placement $fill_cells
    check_placement -verbose
    global_connect

    # ROUTING OF THE CHANGED NETS
    # Every other net keeps its wires, and the changed nets are routed alone in scratch rounds as in release
    # 1.1's ECO. The detailed router on this database revisits the whole block however few nets lack wires:
    # release-1's 279 changed nets took two whole-block iterations and stopped on untouched pins without an
    # access point (DRT-1231), and a reroute of every signal net took release-6 58.1 minutes at 41.9 GB.
    if {[llength $changed]} {
        set scratch $build/scratch
        source eco/route_rounds.tcl
        file mkdir $scratch
        write_guides $scratch/eco.guide
        route_changed_nets $block $changed eco $scratch $scratch/eco.guide
        foreach line [split [string trim [exec cat $reports/eco_routed.txt]] \n] {
            if {![string match "net *" $line]} { puts "eco: $line" }
        }

        # Only the changed nets' wiring may differ from the edited database.
        write_def $scratch/final.def
        set status [catch { exec python3 eco/def_wires.py compare $scratch/edited.def --final $scratch/final.def \
            --route $scratch/route.txt --lef $tech_lef } result]
        puts $result
        if {$status} { error "eco: the DEF differs from the edited database beyond the changed nets" }
        file delete $scratch/final.def
    }
} else {
    puts "eco: no net changed, the database is kept as it is with $route_markers markers"
}
global_connect

# DATABASE, NETLIST AND CHAINS
write_checkpoint 8_eco
# The notch's routing obstructions would be streamed as metal, so the DEF for the GDS goes without them.
foreach obstruction [[ord::get_db_block] getObstructions] { odb::dbObstruction_destroy $obstruction }
write_def $build/8_eco.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $build/8_eco.v
lassign [trace_scan_chains $block $build/chains.txt] faults long_hops
# Hops over the limit are listed without stopping the flow; they are for the placement to resolve.
set hop_report [open $reports/eco_scan_hops.rpt w]
foreach hop $long_hops {
    puts $hop_report $hop
    puts "eco: $hop"
}
close $hop_report
foreach fault $faults { puts "eco: $fault" }
if {[llength $faults] > 0} { error "eco: [llength $faults] chain faults, see above" }

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_eco.spef

# SLEW ON THE NEW WIRING
# The slew step ran on 7_final's extraction, and new wiring can add to it: eco-stage-2's scratch route left
# 42 pins over the library's 320 ps at SS on place5290's loads, up to 359.6 ps, which only sign-off found.
# So the stage reads its own extraction and stops on any pin over 320 ps.
foreach corner {slow fast} { read_spef -corner $corner $build/8_eco.spef }
set_max_transition 320 [current_design]
report_check_types -max_slew -violators
set over [sta::max_slew_violation_count]
if {$over} { error "eco: $over pins over the library's 320 ps slew on the extracted wiring" }
puts "eco: no pin over the library's 320 ps slew on the extracted wiring"

# GDS
# The lyt's LEF paths count from the DEF's folder. The fakeram macros have no layout in the kit, so their
# cells stay empty, which the merge allows only for names given in GDS_ALLOW_EMPTY.
set layer_tech $build/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
    --output $layer_tech --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs --reference-dir $build
set cell_gds [lmap vt $vt_list { string cat $platform/gds/asap7sc7p5t_28_[string map {VT ""} $vt]_220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build/8_eco.def -rd in_files=[join $cell_gds] -rd seal_file= \
    -rd out_file=$build/8_eco.gds -rd tech_file=$layer_tech -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py \
    >@ stdout 2>@ stderr

# PICTURE
exec klayout -zz -r flow/layout_image.py -rd in_def=$build/8_eco.def -rd image=$build/8_eco.png \
    -rd lefs=[join [concat $tech_lef $cell_lefs $macro_lefs] ,] 2>@ stderr

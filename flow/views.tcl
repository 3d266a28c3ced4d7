source flow/common.tcl

# One view a session: VIEW=abstract with the GDS, netlist, chains and SPEF copies, VIEW=liberty with CORNER,
# VIEW=sdc with MODE, or VIEW=timing with MODE, which also serves an earlier CHECKPOINT.
set view $::env(VIEW)
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "8_eco"}]
set views $build/views
set corners {SS TT FF}
file mkdir $views
read_db $build/$checkpoint.odb

if {$view eq "abstract"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # SUPPLY PINS
    # The abstract gives the supplies on M9 alone. The chip grid meets the block on M8 and M9, so every strap
    # of both layers becomes pin metal.
    set supply_pins {}
    foreach net_name {VDD VSS} use {POWER GROUND} {
        lappend supply_pins "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
        foreach layer {M8 M9} {
            lappend supply_pins "      LAYER $layer ;"
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                    set corners_um [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
                    lappend supply_pins [format "        RECT %g %g %g %g ;" {*}$corners_um]
                }
            }
        }
        lappend supply_pins "    END" "  END $net_name"
    }

    # NOTCH
    # The abstract covers the bounding square on every layer, so each obstruction is cut back to the L and
    # the notch stays free for the chip.
    set die [$block getDieArea]
    set side_x [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
    set side_y [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
    set notch [list [expr {$side_x / 2}] [expr {$side_y / 2}] $side_x $side_y]
    set channel [open $views/$design.lef]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set obstruction 0
    set supply ""
    foreach line $lines {
        if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> supply]} continue
        if {$supply ne ""} {
            if {[regexp "^\\s*END\\s+$supply\\s*\$" $line]} { set supply "" }
            continue
        }
        if {[regexp {^\s*OBS\s*$} $line]} {
            set obstruction 1
            lappend kept {*}$supply_pins
        }
        if {!$obstruction || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
                || $x1 <= [lindex $notch 0] || $y1 <= [lindex $notch 1]} {
            lappend kept $line
            continue
        }
        lassign $notch nx0 ny0 nx1 ny1
        set pieces [list [list $x0 $y0 $x1 [expr {min($y1, $ny0)}]] [list $x0 [expr {max($y0, $ny1)}] $x1 $y1] \
            [list $x0 [expr {max($y0, $ny0)}] [expr {min($x1, $nx0)}] [expr {min($y1, $ny1)}]] \
            [list [expr {max($x0, $nx1)}] [expr {max($y0, $ny0)}] $x1 [expr {min($y1, $ny1)}]]]
        foreach piece $pieces {
            lassign $piece px0 py0 px1 py1
            if {$px1 - $px0 > 1e-6 && $py1 - $py0 > 1e-6} { lappend kept [format "%sRECT %g %g %g %g ;" $indent {*}$piece] }
        }
    }
    if {!$obstruction} { error "no OBS section in $views/$design.lef" }
    set channel [open $views/$design.lef w]
    puts -nonewline $channel [join $kept \n]
    close $channel

    # GDS, NETLIST, CHAINS AND PARASITICS
    # The ECO stage traces its chains into chains.txt, every other stage into CHECKPOINT.chains.txt. The kit
    # has one set of extraction rules, so each corner's SPEF is the same extraction under the corner's name.
    set chains [expr {$checkpoint eq "8_eco" ? "$build/chains.txt" : "$build/$checkpoint.chains.txt"}]
    file copy -force $build/$checkpoint.gds $views/$design.gds
    file copy -force $build/$checkpoint.v $views/$design.v
    file copy -force $chains $views/$design.chains.txt
    foreach corner $corners { file copy -force $build/$checkpoint.spef $views/${design}_$corner.spef }
    exit
}

set ::clock_tree_built 1
if {$view eq "liberty"} {
    set corner $::env(CORNER)
    read_libs $corner

    # The port's driving cell would be counted into every arc of the model, so it is left out here.
    rename ::set_driving_cell ::kept_set_driving_cell
    proc ::set_driving_cell {args} {}
    read_constraints func
    rename ::set_driving_cell {}
    rename ::kept_set_driving_cell ::set_driving_cell

    if {[file exists $build/$checkpoint.spef]} {
        read_spef $build/$checkpoint.spef
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
    }
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

    # EARLY LIBRARY
    # write_timing_model takes every clock-to-output arc from the late arrivals alone, while the early
    # analysis loads each net with the low end of the kit's pin capacitance ranges, so the block's early
    # clock-to-output is shorter and hold through the model would be optimistic. The early library, read
    # with read_liberty -min, moves each such arc by the early less the late arrival of its port, clock
    # edge and transition, found as the model was found, with no port load and no derate.
    unset_timing_derate
    set_load 0 [all_outputs]
    worst_slack -max    ;# brings the arrivals up to date
    set clock_ports [dict create]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] [get_name $clock] }
    }
    set shifts [dict create]
    foreach port [all_outputs] {
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach rf {rise fall} {
            set arrivals [dict create]
            foreach side {min max} {
                set paths [$vertex path_iterator $rf $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) clk_src } [$path tag] -> clock edge]} continue
                    set time [sta::time_sta_ui [$path arrival]]
                    set key [list $clock $edge $side]
                    if {[dict exists $arrivals $key]} { set time [tcl::mathfunc::$side $time [dict get $arrivals $key]] }
                    dict set arrivals $key $time
                }
                $paths finish
            }
            dict for {key late} $arrivals {
                lassign $key clock edge side
                if {$side ne "max" || ![dict exists $arrivals [list $clock $edge min]]} continue
                dict set shifts [get_full_name $port] $clock $edge $rf [expr {[dict get $arrivals [list $clock $edge min]] - $late}]
            }
        }
    }

    set channel [open $views/${design}_$corner.lib]
    set lines [split [read $channel] \n]
    close $channel
    set early {}
    set moved {}
    lassign {} pin related type table
    foreach line $lines {
        regsub {^library \(\S+\)} $line "library (${design}_${corner}_min)" line
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        if {[regexp {^\s*timing\(\)} $line]} { lassign {} related type table }
        regexp {related_pin : "([^"]+)"} $line -> related
        regexp {timing_type : (\w+)} $line -> type
        regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
        if {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}
                && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
            set key [list $pin [dict get $clock_ports $related] [expr {$type eq "rising_edge" ? "^" : "v"}] [string range $table 5 end]]
            if {![dict exists $shifts {*}$key]} { error "no early arrival at $pin from $related $type" }
            set shift [dict get $shifts {*}$key]
            lappend moved $shift
            set line $head[join [lmap value [split $values ,] { format %.5f [expr {$value + $shift}] }] ,]$tail
        }
        lappend early $line
    }
    set channel [open $views/${design}_${corner}_min.lib w]
    puts -nonewline $channel [join $early \n]
    close $channel
    puts [format "early library: %d clock-to-output tables moved by %.1f to %.1f ps" [llength $moved] \
        [tcl::mathfunc::min {*}$moved] [tcl::mathfunc::max {*}$moved]]
    exit
}

if {$view eq "timing"} {
    set mode $::env(MODE)
    define_corners slow fast
    foreach corner {slow fast} kit {SS FF} {
        foreach lib [concat [kit_libs $kit] $macro_libs] { read_liberty -corner $corner $lib }
    }
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M7
    if {[file exists $build/$checkpoint.spef]} {
        foreach corner {slow fast} { read_spef -corner $corner $build/$checkpoint.spef }
    } else {
        estimate_parasitics -placement
    }
    read_constraints $mode

    set summary [open $reports/${checkpoint}_$mode.txt w]
    puts $summary "$checkpoint $mode"
    puts $summary [format "%-6s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set values {}
        foreach side {max min} {
            lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts $summary [format "%-6s %10.1f %12.1f %10.1f %12.1f" $corner {*}$values]
    }
    puts $summary "violating endpoints: [sta::endpoint_violation_count max] setup, [sta::endpoint_violation_count min] hold"
    foreach side {max min} {
        puts $summary "\n$side slack_ps  startpoint -> endpoint"
        foreach path [find_timing_paths -path_delay $side -group_path_count 15 -endpoint_path_count 1 -sort_by_slack] {
            puts $summary [format "%8.1f  %s -> %s" [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    close $summary
    exit
}

set mode $::env(MODE)
read_libs SS
if {[file exists $build/$checkpoint.spef]} {
    read_spef $build/$checkpoint.spef
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
read_constraints $mode
write_sdc -no_timestamp $views/${design}_$mode.sdc

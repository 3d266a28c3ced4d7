# Usage: ITEM=abstract|liberty|sdc [CORNER=SS] [MODE=func] [CHECKPOINT=8_eco] openroad -exit scripts/check_views.tcl
# VIEWS names another views folder, LEF another abstract, which must then fail where it differs.
source flow/common.tcl
source flow/checks.tcl

proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }

set item $::env(ITEM)
set checkpoint [setting CHECKPOINT 8_eco]
set views [setting VIEWS $build/views]
set failed 0

proc verdict {status text} {
    global item failed
    puts [format "%-6s %-10s %s" $status $item $text]
    if {$status eq "FAIL"} { set failed 1 }
}

proc report_all {problems passed} {
    foreach problem [lrange $problems 0 19] { verdict FAIL $problem }
    if {[llength $problems] > 20} { verdict FAIL "[expr {[llength $problems] - 20}] more" }
    if {![llength $problems]} { verdict PASS $passed }
}

proc finish {} { exit [expr {$::failed ? 1 : 0}] }

# The netlist's ports as {name direction}, bus bits expanded
proc netlist_ports {path} {
    set channel [open $path]
    set ports {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name]} {
            if {$high eq ""} {
                lappend ports [list $name $direction]
            } else {
                for {set bit $low} {$bit <= $high} {incr bit} { lappend ports [list "$name\[$bit\]" $direction] }
            }
        }
        if {[regexp {^\s*(wire|endmodule)\y} $line]} break
    }
    close $channel
    return $ports
}

# Which clock times each port: the interfaces of doc/interface.rst
proc port_clock {name} {
    foreach {clock patterns} {pclk {paddr* psel penable pwrite pwdata* prdata* pready pslverr irq presetn}
            tck {tms tdi tdo trst_n}} {
        foreach pattern $patterns { if {[string match $pattern $name]} { return $clock } }
    }
    return clk
}

# The same plain constraints for the block and for its model: func periods, no port budget, no driver,
# 5 fF on every output. Derates and uncertainty stay out of both: write_timing_model leaves the derates
# out of the arcs, so the chip derates the model as it does its own cells. The
# model carries its clock insertion as clock tree path arcs, which count only on a propagated clock.
proc port_constraints {} {
    foreach {clock period} {clk 1250 pclk 10000 tck 40000} {
        if {![llength [get_clocks -quiet $clock]]} { create_clock -name $clock -period $period [get_ports $clock] }
        set_clock_uncertainty 0 [get_clocks $clock]
    }
    set_propagated_clock [all_clocks]
    foreach port [all_inputs -no_clocks] {
        set_input_delay 0 -clock [port_clock [get_full_name $port]] $port
    }
    foreach port [all_outputs] {
        set_output_delay 0 -clock [port_clock [get_full_name $port]] $port
    }
    set_load 5 [all_outputs]
}

# {port {setup_ps hold_ps}} for every port that a timed path starts or ends at
proc port_slacks {} {
    set slacks {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set values {}
        foreach side {max min} {
            set path [lindex [find_timing_paths -path_delay $side -[expr {[get_property $port direction] eq "input" ? "from" : "to"}] $port -group_path_count 1] 0]
            lappend values [expr {$path eq "" ? "" : [get_property $path slack]}]
        }
        if {[lindex $values 0] ne "" || [lindex $values 1] ne ""} { dict set slacks [get_full_name $port] $values }
    }
    return $slacks
}

# ABSTRACT AGAINST THE DEF
# The LEF is read by OpenROAD; the DEF's die, pins and M8 and M9 straps are read from its text.
if {$item eq "abstract"} {
    set lef [setting LEF $views/$design.lef]
    set def [setting DEF $build/$checkpoint.def]
    read_lef $tech_lef
    if {[catch { read_lef $lef } message]} { verdict FAIL "OpenROAD can't read $lef: $message"; finish }
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} { verdict FAIL "$lef has no macro $design"; finish }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    proc micron {value} { expr {$value / double($::dbu)} }
    proc key {layer x0 y0 x1 y1} { format "%s %.3f %.3f %.3f %.3f" $layer $x0 $y0 $x1 $y1 }

    set channel [open $def]
    set def_dbu 0
    set die {}
    set section ""
    set pins [dict create]
    set straps [dict create]
    while {[gets $channel line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu]} continue
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            set die [lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($def_dbu)} }]
            continue
        }
        if {[regexp {^(PINS|SPECIALNETS) } $line -> section]} continue
        if {[regexp {^END (PINS|SPECIALNETS)} $line -> ended]} {
            set section ""
            if {$ended eq "SPECIALNETS"} break
            continue
        }
        if {$section eq "PINS"} {
            if {[regexp {^\s*- (\S+) \+ NET \S+ (\+ SPECIAL )?\+ DIRECTION (\S+) \+ USE (\S+)} $line -> pin special direction use]} {
                dict set pins $pin direction $direction
                dict set pins $pin use $use
                dict set pins $pin shapes {}
                set pending {}
            } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
                lappend pending [list $layer $x0 $y0 $x1 $y1]
            } elseif {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> px py orient]} {
                if {$orient ne "N"} { verdict FAIL "pin $pin is placed $orient, which this check does not turn" }
                set shapes {}
                foreach shape $pending {
                    lassign $shape layer x0 y0 x1 y1
                    lappend shapes [key $layer {*}[lmap value [list [expr {$px + $x0}] [expr {$py + $y0}] [expr {$px + $x1}] [expr {$py + $y1}]] { expr {$value / double($def_dbu)} }]]
                }
                dict set pins $pin shapes $shapes
                set pending {}
            }
        } elseif {$section eq "SPECIALNETS"} {
            if {[regexp {^\s*- (\S+) } $line -> net]} continue
            if {[regexp {(?:ROUTED|NEW) (M8|M9) (\d+) .*\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)} $line -> layer width x0 y0 x1 y1] && $width > 0} {
                if {$x1 eq "*"} { set x1 $x0 }
                if {$y1 eq "*"} { set y1 $y0 }
                set half [expr {$width / 2}]
                if {$x0 == $x1} {
                    set box [list [expr {$x0 - $half}] [expr {min($y0, $y1)}] [expr {$x0 + $half}] [expr {max($y0, $y1)}]]
                } else {
                    set box [list [expr {min($x0, $x1)}] [expr {$y0 - $half}] [expr {max($x0, $x1)}] [expr {$y0 + $half}]]
                }
                dict lappend straps $net [key $layer {*}[lmap value $box { expr {$value / double($def_dbu)} }]]
            }
        }
    }
    close $channel
    if {![llength $die] || ![dict size $pins]} { verdict FAIL "no DIEAREA or no PINS in $def"; finish }

    # Outline
    lassign $die dx0 dy0 dx1 dy1
    set width [micron [$master getWidth]]
    set height [micron [$master getHeight]]
    set origin [$master getOrigin]
    if {abs($width - ($dx1 - $dx0)) > 1e-3 || abs($height - ($dy1 - $dy0)) > 1e-3 || [lindex $origin 0] != 0 || [lindex $origin 1] != 0} {
        verdict FAIL [format "SIZE %.3f BY %.3f, origin %s, against the DEF's die %s" $width $height $origin $die]
    } else {
        verdict PASS [format "SIZE %.3f BY %.3f equals the DEF's die" $width $height]
    }

    # Obstructions: the L covered on every routing layer, nothing over the notch
    set notch [list [expr {($dx0 + $dx1) / 2}] [expr {($dy0 + $dy1) / 2}] $dx1 $dy1]
    set l_area [expr {($dx1 - $dx0) * ($dy1 - $dy0) - ($dx1 - [lindex $notch 0]) * ($dy1 - [lindex $notch 1])}]
    set covered [dict create]
    set problems {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        set rect [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
        if {[overlap $rect $notch]} { lappend problems "obstruction on $layer at $rect reaches into the notch" }
        lassign $rect x0 y0 x1 y1
        set area [expr {[dict exists $covered $layer] ? [dict get $covered $layer] : 0.0}]
        dict set covered $layer [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] ne "ROUTING" || ![regexp {^M\d$} [$layer getName]]} continue
        set name [$layer getName]
        set area [expr {[dict exists $covered $name] ? [dict get $covered $name] : 0}]
        if {abs($area - $l_area) > 1e-2} { lappend problems [format "obstructions on %s cover %.1f um2 of the L's %.1f um2" $name $area $l_area] }
    }
    report_all $problems [format "obstructions cover the L (%.0f um2) on every routing layer and leave the notch free" $l_area]

    # Signal and supply pins
    set problems {}
    set sides {}
    lassign $notch half_x half_y
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {![dict exists $pins $name]} { lappend problems "pin $name is not in the DEF"; continue }
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [key [[$box getTechLayer] getName] [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
            }
        }
        set type [$mterm getSigType]
        if {$type ne [dict get $pins $name use]} { lappend problems "pin $name is $type, the DEF gives [dict get $pins $name use]" }
        if {[$mterm getIoType] ne [dict get $pins $name direction]} { lappend problems "pin $name is [$mterm getIoType], the DEF gives [dict get $pins $name direction]" }
        if {$type in {POWER GROUND}} {
            set expected [expr {[dict exists $straps $name] ? [dict get $straps $name] : {}}]
            set missing [lmap shape $expected { expr {$shape in $shapes ? [continue] : $shape} }]
            set extra [lmap shape $shapes { expr {$shape in $expected ? [continue] : $shape} }]
            if {![llength $expected]} { lappend problems "the DEF has no M8 or M9 strap of $name" }
            if {[llength $missing]} { lappend problems "$name lacks [llength $missing] of the DEF's [llength $expected] M8 and M9 straps, first [lindex $missing 0]" }
            if {[llength $extra]} { lappend problems "$name has [llength $extra] shapes that are no M8 or M9 strap of the DEF, first [lindex $extra 0]" }
            foreach layer {M8 M9} {
                if {![llength [lsearch -all -glob $shapes "$layer *"]]} { lappend problems "$name has no pin shape on $layer" }
            }
            continue
        }
        if {[lsort $shapes] ne [lsort [dict get $pins $name shapes]]} {
            lappend problems "pin $name is at [join $shapes {, }], the DEF gives [join [dict get $pins $name shapes] {, }]"
        }
        lassign [lrange [lindex $shapes 0] 1 end] x0 y0 x1 y1
        if {[string match s_axis_* $name]} {
            set side [expr {abs($x1 - $half_x) < 0.01 && $y0 >= $half_y ? "inner east" : ""}]
        } elseif {[string match m_axis_* $name]} {
            set side [expr {$y0 < 0.01 && $x1 <= $half_x ? "south" : ""}]
        } else {
            set side [expr {$x0 < 0.01 && $y1 <= $half_y ? "west" : ""}]
        }
        if {$side eq ""} { lappend problems [format "pin %s at (%.3f, %.3f) is off its side" $name $x0 $y0] } else { dict incr sides $side }
    }
    foreach name [dict keys $pins] {
        if {[$master findMTerm $name] eq "NULL"} { lappend problems "DEF pin $name is not in the LEF" }
    }
    set counts [join [lmap {side count} $sides { string cat "$count $side" }] ", "]
    report_all $problems "[llength [$master getMTerms]] pins equal the DEF's ($counts; VDD and VSS on every M8 and M9 strap)"
    finish
}

# BLOCK TIMING AT THE PORTS
# The routed database at one corner, read as the Liberty view was written, with the plain port constraints.
if {$item eq "flat"} {
    set corner [setting CORNER SS]
    read_db $build/$checkpoint.odb
    read_libs $corner
    read_spef $build/$checkpoint.spef
    set ::clock_tree_built 1
    foreach command {set_driving_cell set_input_delay set_output_delay} {
        rename ::$command ::kept_$command
        proc ::$command {args} {}
    }
    read_constraints func
    foreach command {set_driving_cell set_input_delay set_output_delay} {
        rename ::$command {}
        rename ::kept_$command ::$command
    }
    # A Liberty arc can't hold a bound that ignores the clock's latency, so the model times each reset as a
    # clocked input, and the chip takes the reset bounds from the SDC views. The block is compared likewise.
    unset_path_exceptions -setup -from [get_ports {rst_n presetn trst_n}]
    set_clock_latency -source 0 [all_clocks]
    unset_timing_derate
    port_constraints
    set channel [open $::env(OUT) w]
    dict for {port values} [port_slacks] { puts $channel "$port $values" }
    close $channel
    exit
}

# LIBERTY
# OpenSTA reads the view and its early library, a wrapper of the netlist's ports links to its cell, and each
# port's worst setup and hold slack through the model must equal the routed block's within the tolerance.
if {$item eq "liberty"} {
    set corner [setting CORNER SS]
    set lib [setting LIB $views/${design}_$corner.lib]
    set early_lib [setting MIN_LIB $views/${design}_${corner}_min.lib]
    set tolerance [setting TOLERANCE 5.0]    ;# ps
    if {[catch { read_liberty $lib } message]} { verdict FAIL "OpenSTA can't read $lib: $message"; finish }
    if {[catch { read_liberty -min $early_lib } message]} { verdict FAIL "OpenSTA can't read $early_lib: $message"; finish }
    set cell [lindex [get_lib_cells -quiet */$design] 0]
    if {$cell eq ""} { verdict FAIL "$lib has no cell $design"; finish }

    set ports [netlist_ports $views/$design.v]
    set problems {}
    set listed [dict create]
    foreach port $ports {
        lassign $port name direction
        dict set listed $name 1
        set pin [get_lib_pins -quiet [get_name $cell]/$name]
        if {![llength $pin]} {
            set pin [get_lib_pins -quiet "[get_name $cell]/[regsub {\[\d+\]$} $name {}]"]
            if {![llength $pin]} { lappend problems "netlist port $name is not a pin of $lib"; continue }
        }
        set lib_direction [get_property [lindex $pin 0] direction]
        if {$lib_direction ne $direction} { lappend problems "$name is $lib_direction in $lib, $direction in the netlist" }
    }
    foreach pin [get_lib_pins -quiet [get_name $cell]/*] {
        set name [get_name $pin]
        if {![dict exists $listed $name] && ![llength [lsearch -glob [dict keys $listed] "$name\\\[*"]]} {
            lappend problems "pin $name of $lib is not a port of the netlist"
        }
    }
    report_all $problems "[llength $ports] netlist ports are pins of $lib with their directions"
    if {[llength $problems]} finish

    set out [setting OUT $reports/views/${design}_$corner.ports.tsv]
    file mkdir [file dirname $out]
    set wrapper [file rootname $out].wrapper.v
    set channel [open $wrapper w]
    set names [lsort -unique [lmap port $ports { regsub {\[\d+\]$} [lindex $port 0] {} }]]
    puts $channel "module wrapper ([join $names {, }]);"
    foreach name $names {
        set bits [lsearch -all -inline -index 0 -glob $ports "$name\\\[*"]
        set direction [lindex [lsearch -inline -index 0 -glob $ports $name*] 1]
        puts $channel [expr {[llength $bits] ? "  $direction \[[expr {[llength $bits] - 1}]:0\] $name;" : "  $direction $name;"}]
    }
    puts $channel "  $design model ([join [lmap name $names { string cat ".$name" "($name)" }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_lef $tech_lef
    read_lef $views/$design.lef
    read_verilog $wrapper
    link_design wrapper
    port_constraints
    set model [port_slacks]

    set flat_table $out
    exec env ITEM=flat CORNER=$corner OUT=$flat_table.flat CHECKPOINT=$checkpoint THREADS=2 \
        openroad -no_init -no_splash -threads 2 -exit [info script] > $flat_table.flat.log 2>@1
    set channel [open $flat_table.flat]
    set flat [dict create]
    foreach line [split [string trim [read $channel]] \n] { dict set flat [lindex $line 0] [lrange $line 1 2] }
    close $channel

    set problems {}
    set compared 0
    set worst 0.0
    set table [open $flat_table w]
    puts $table "port\tside\tblock_ps\tmodel_ps\tdifference_ps"
    foreach port [lsort [concat [dict keys $flat] [dict keys $model]]] {
        if {[info exists done($port)]} continue
        set done($port) 1
        foreach side {setup hold} index {0 1} {
            set block_slack [expr {[dict exists $flat $port] ? [lindex [dict get $flat $port] $index] : ""}]
            set model_slack [expr {[dict exists $model $port] ? [lindex [dict get $model $port] $index] : ""}]
            if {$block_slack eq "" && $model_slack eq ""} continue
            if {$block_slack eq "" || $model_slack eq ""} {
                lappend problems "$port $side: [expr {$block_slack eq "" ? "only the model" : "only the block"}] has a path"
                continue
            }
            set difference [expr {$model_slack - $block_slack}]
            puts $table [format "%s\t%s\t%.1f\t%.1f\t%+.1f" $port $side $block_slack $model_slack $difference]
            incr compared
            if {abs($difference) > abs($worst)} { set worst $difference; set worst_at "$port $side" }
            if {abs($difference) > $tolerance} {
                lappend problems [format "%s %s: model %.1f ps, block %.1f ps" $port $side $model_slack $block_slack]
            }
        }
    }
    close $table
    if {!$compared} { lappend problems "no port path to compare" }
    report_all $problems [format "%d port slacks of the model equal the block's within %.1f ps, largest difference %+.1f ps (%s)" \
        $compared $tolerance $worst $worst_at]
    finish
}

# SDC ON THE FINAL NETLIST
# Each object named in the view must exist, one name at a time, so a list that is partly matched fails too.
if {$item eq "sdc"} {
    set mode [setting MODE func]
    set sdc [setting SDC $views/${design}_$mode.sdc]
    read_lefs
    read_libs SS
    read_verilog $views/$design.v
    link_design $design
    set unmatched {}
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query ::checked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set options {}
            set patterns {}
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {[string match -* $word]} {
                    lappend options $word
                    if {$word in {-of_objects -filter -hsc}} { lappend options [lindex $args [incr index]] }
                } else {
                    lappend patterns {*}$word
                }
            }
            foreach pattern $patterns {
                if {![llength [::checked_QUERY -quiet {*}$options $pattern]]} { lappend ::unmatched "QUERY $pattern" }
            }
            uplevel 1 [list ::checked_QUERY {*}$args]
        }]
    }
    if {[catch { read_sdc $sdc } message]} { verdict FAIL "$sdc: $message" }
    set counts [lmap command {all_clocks all_inputs all_outputs} { llength [$command] }]
    report_all [lmap query $unmatched { string cat "$sdc: $query matches nothing on $views/$design.v" }] \
        [format "%s read on the final netlist, every object matched (%d clocks)" $sdc [lindex $counts 0]]
    finish
}

verdict FAIL "no item $item, only abstract, liberty or sdc"
finish

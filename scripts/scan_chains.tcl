proc scan_cell_kind {master} {
    switch -glob -- $master {
        SDF* { return flop }
        DLLx* { return latch }
        BUF* - HB* - CKBUF* { return buffer }
        INV* - CKINV* { return inverter }
        ICG* { return gate }
        default { return other }
    }
}

proc instance_centre {inst} {
    set box [$inst getBBox]
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc net_driver {net} {
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {}
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq {}} { return none }
        lassign $driver type object
        if {$type eq "port"} { return $object }
        set inst [$object getInst]
        switch [scan_cell_kind [[$inst getMaster] getName]] {
            buffer - inverter { set net [[$inst findITerm A] getNet] }
            gate { set net [[$inst findITerm CLK] getNet] }
            default { return none }
        }
    }
    return none
}

# A flop whose D comes straight from a port or from a register of another clock
proc first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq {}} { return 0 }
        lassign $driver type object
        if {$type eq "port"} { return 1 }
        set source [$object getInst]
        set master [$source getMaster]
        if {[$master isBlock]} {
            foreach pin [$source getITerms] {
                if {[regexp {clk$} [[$pin getMTerm] getName]]} { return [expr {[clock_root $pin] ne $clock}] }
            }
            return 0
        }
        set kind [scan_cell_kind [$master getName]]
        if {$kind in {buffer inverter}} {
            set net [[$source findITerm A] getNet]
            continue
        }
        set clock_pin [$source findITerm CLK]
        if {$clock_pin eq "NULL"} { return 0 }
        return [expr {[clock_root $clock_pin] ne $clock}]
    }
    return 0
}

proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[scan_cell_kind [[$inst getMaster] getName]] ne "flop"} continue
        lappend flops $inst [clock_root [$inst findITerm CLK]]
    }
    return $flops
}

# The next chain element after a net: a scan input, a lockup latch or the scan output port
proc chain_next {net port_out} {
    set found {}
    set queue [list $net 0]
    for {set depth 0} {$depth < 64 && [llength $queue] > 0} {incr depth} {
        set next {}
        foreach {current inversions} $queue {
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq $port_out} { lappend found port $bterm $inversions }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                switch [scan_cell_kind $master] {
                    flop {
                        if {$pin eq "SI"} { lappend found flop $inst $inversions }
                    }
                    latch {
                        if {$pin eq "D"} { lappend found latch $inst $inversions }
                    }
                    buffer {
                        lappend next [[$inst findITerm Y] getNet] $inversions
                    }
                    inverter {
                        lappend next [[$inst findITerm Y] getNet] [expr {$inversions + 1}]
                    }
                    other {
                        if {[string match scan_out_gate* [$inst getName]] && $pin eq "A"} {
                            lappend next [[$inst findITerm Y] getNet] $inversions
                        }
                    }
                }
            }
        }
        set queue {}
        foreach {current inversions} $next {
            if {$current ne "NULL"} { lappend queue $current $inversions }
        }
    }
    return $found
}

# Trace every chain from its scan input and write the description. Returns the faults of structure and,
# apart, the hops longer than max_hop.
proc trace_scan_chains {block file {chains 16} {max_hop 40.0} {max_spread 2}} {
    set faults {}
    set long_hops {}
    set on_chain [dict create]
    set lengths {}
    set channel [open $file w]
    puts $channel "# chain scan_in scan_out flops lockups inversions parity"
    puts $channel "# then each cell: position, instance, clock, inversions from scan_in to its state (mod 2)"
    for {set k 0} {$k < $chains} {incr k} {
        set port_in "scan_in\[$k\]"
        set port_out "scan_out\[$k\]"
        set bterm [$block findBTerm $port_in]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend faults "$port_in: no port or net"
            continue
        }
        set net [$bterm getNet]
        set inversions 0
        set cells {}
        set flops 0
        set lockups 0
        set previous {}
        set previous_clock {}
        set crossing_open 0
        while 1 {
            set found [chain_next $net $port_out]
            if {[llength $found] != 3} {
                lappend faults "$port_in: [expr {[llength $found] ? "fork" : "break"}] after [llength $cells] cells"
                break
            }
            lassign $found kind object extra
            incr inversions $extra
            if {$kind eq "port"} break
            set name [$object getName]
            if {[dict exists $on_chain $name]} {
                lappend faults "$port_in: $name is on a chain twice"
                break
            }
            dict set on_chain $name $k
            set clock [clock_root [$object findITerm CLK]]
            if {$kind eq "latch"} {
                incr lockups
                set crossing_open 1
                lappend cells [list $name $clock [expr {$inversions % 2}] latch]
                set net [[$object findITerm Q] getNet]
                continue
            }
            if {$previous ne {}} {
                lassign [instance_centre $previous] x0 y0
                lassign [instance_centre $object] x1 y1
                set hop [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                if {$hop > $max_hop} {
                    lappend long_hops [format "%s: hop of %.1f um from %s to %s" $port_in $hop [$previous getName] $name]
                }
                if {$clock ne $previous_clock && !$crossing_open} {
                    lappend faults "$port_in: $previous_clock to $clock at $name without a lockup latch"
                }
            }
            set crossing_open 0
            lappend cells [list $name $clock [expr {$inversions % 2}] flop]
            incr flops
            set previous $object
            set previous_clock $clock
            incr inversions
            set net [[$object findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend faults "$port_in: $name has no QN net"
                break
            }
        }
        if {$previous ne {} && [first_stage $previous $previous_clock]} {
            lappend faults "$port_in: ends on the synchronizer first stage [$previous getName]"
        }
        lappend lengths $flops
        puts $channel "chain $k $port_in $port_out $flops $lockups $inversions [expr {$inversions % 2 ? "odd" : "even"}]"
        set position 0
        foreach cell $cells {
            lassign $cell name clock parity kind
            puts $channel [format "  %5d %s %s %d%s" $position $name $clock $parity [expr {$kind eq "latch" ? " lockup" : ""}]]
            if {$kind eq "flop"} { incr position }
        }
    }
    close $channel

    foreach {inst clock} [scan_flops $block] {
        if {$clock ne $::unscanned_clock && ![dict exists $on_chain [$inst getName]]} {
            lappend faults "[$inst getName] ($clock) is on no chain"
        }
    }
    if {[llength $lengths] > 0} {
        set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        if {$spread > $max_spread} { lappend faults "chain lengths differ by $spread flops" }
    }
    return [list $faults $long_hops]
}

# SCAN REACH
# Moves of the groups of scan flops that lie beyond reach of the rest (scripts/scan_reach.py), applied with
# the legalizer on the moved flops alone, again until no group is left or rounds run out, since the
# legalizer can take a move back: in release-9 it put the compare_data flops of GB5 to GB7 back beside
# their macros' edge, 40.6 um from the nearest other flop. Returns the moved instances.
proc reach_scan_flops {block table moves {reach 36.0} {rounds 4} {before_move ""}} {
    set dbu [$block getDbUnitsPerMicron]
    set moved {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set channel [open $table w]
        foreach inst [$block getInsts] {
            if {[scan_cell_kind [[$inst getMaster] getName]] ne "flop"} continue
            if {[clock_root [$inst findITerm CLK]] eq $::unscanned_clock} continue
            lassign [instance_centre $inst] x y
            puts $channel [format "%s %.3f %.3f" [$inst getName] $x $y]
        }
        close $channel
        puts [exec python3 scripts/scan_reach.py $table $moves --reach $reach 2>@ stderr]
        set channel [open $moves]
        set lines [split [string trim [read $channel]] \n]
        close $channel
        if {[llength $lines] == 0 || [lindex $lines 0] eq ""} { return $moved }
        if {$before_move ne ""} { uplevel #0 $before_move }
        set round_moved {}
        foreach line $lines {
            lassign [split $line " "] name dx dy
            set inst [$block findInst $name]
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
            lappend round_moved $inst
            if {$inst ni $moved} { lappend moved $inst }
        }
        legalize_only $block $round_moved
    }
    error "scan reach: groups of scan flops still beyond $reach um after $rounds rounds"
}

# The legalizer on the given instances alone, every other placed instance locked where it is
proc legalize_only {block insts} {
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst in $insts || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    foreach inst $insts { $inst setPlacementStatus PLACED }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Name, centre, clock, synchronizer first stage and clock net of each scan flop, for scripts/scan_chains.py
proc write_scan_flop_table {block file} {
    set channel [open $file w]
    foreach {inst clock} [scan_flops $block] {
        if {$clock eq $::unscanned_clock} continue
        lassign [instance_centre $inst] x y
        puts $channel [format "%s %.3f %.3f %s %d %s" [$inst getName] $x $y $clock [first_stage $inst $clock] \
            [[[$inst findITerm CLK] getNet] getName]]
    }
    close $channel
}

# The flop, latch or port that drives a scan input, through buffers and inverters
proc scan_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq {}} { return {} }
        lassign $driver type object
        if {$type eq "port"} { return "port $object" }
        set inst [$object getInst]
        if {[scan_cell_kind [[$inst getMaster] getName]] in {buffer inverter}} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return "cell [$inst getName]"
    }
    return {}
}

# CONNECTIONS OF A NEW ORDER
# Each flop whose scan input is not fed by its new predecessor is joined to that flop's QN net, the first of
# a chain to the net that fed the old first flop from scan_in, and each scan_out gate to the new last flop.
# Buffers and inverters left with no load, hold buffers of the old hops, are taken out. Lockup latches stay,
# since the order changes no clock crossing. Returns the count of scan inputs joined anew.
proc restitch_scan_chains {block plan old_chains} {
    # The pin that the port feeds at each chain's first flop, from the traced chains
    set port_nets [dict create]
    set channel [open $old_chains]
    foreach line [split [read $channel] \n] {
        set fields [regexp -all -inline {\S+} $line]
        if {[lindex $fields 0] eq "chain"} {
            set port [lindex $fields 2]
            set first 1
            continue
        }
        if {[llength $fields] >= 4 && [lindex $fields 0] ne "#" && $first} {
            set inst [$block findInst [lindex $fields 1]]
            dict set port_nets $port [$inst findITerm [expr {[lindex $fields 4] eq "lockup" ? "D" : "SI"}]]
            set first 0
        }
    }
    close $channel

    set channel [open $plan]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    lappend lines "chain end end"
    set joined 0
    set released {}
    set repeaters {}
    set previous {}
    foreach line $lines {
        lassign [split $line] first second third
        if {$first eq "chain"} {
            if {$previous ne {}} {
                set gate [$block findInst "scan_out_gate_$index"]
                set pin [$gate findITerm A]
                if {[scan_source $pin] ne "cell [$previous getName]"} {
                    # The new last flop takes over the repeaters to the port at the one nearest to it.
                    set pin [nearest_tap $pin $previous input]
                    lappend released [$pin getNet]
                    $pin disconnect
                    lappend repeaters {*}[join_with_repeaters $block \
                        [output_net $block $previous QN "[$previous getName]_scan_q"] $pin \
                        [instance_centre $previous] [instance_centre [$pin getInst]]]
                    incr joined
                }
            }
            if {$second eq "end"} break
            regexp {\[(\d+)\]} $second -> index
            set port $second
            set previous {}
            continue
        }
        set inst [$block findInst $first]
        if {$inst eq "NULL"} { error "restitch: $first of the plan is not in the database" }
        # A flop after a lockup latch keeps it: the latch feeds the flop, and its own input is the predecessor's.
        set pin [$inst findITerm SI]
        set source [scan_source $pin]
        set wanted [expr {$previous eq {} ? "port $port" : "cell [$previous getName]"}]
        if {[string match "cell scan_lockup_*" $source]} {
            set latch [$block findInst [lindex $source 1]]
            set pin [$latch findITerm D]
            set source [scan_source $pin]
        }
        if {$source ne $wanted} {
            lappend released [$pin getNet]
            $pin disconnect
            if {$previous eq {}} {
                # The new first flop is fed by the repeater from the port that lies nearest to it.
                set feed [nearest_tap [dict get $port_nets $port] $inst output]
                lassign [net_driver $feed] kind object
                if {$kind eq "pin"} {
                    set from [instance_centre [$object getInst]]
                } else {
                    set box [[$block findBTerm $object] getBBox]
                    set dbu [$block getDbUnitsPerMicron]
                    set from [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
                }
                lappend repeaters {*}[join_with_repeaters $block $feed $pin $from [instance_centre $inst]]
            } else {
                $pin connect [output_net $block $previous QN "[$previous getName]_scan_q"]
            }
            incr joined
        }
        set previous $inst
    }

    # Buffers and inverters of the old hops that drive nothing now, back to the old predecessor
    while {[llength $released]} {
        set net [lindex $released 0]
        set released [lrange $released 1 end]
        if {[llength [$net getBTerms]] > 0} continue
        set loads 0
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads } else { set driver [$iterm getInst] }
        }
        if {$loads > 0 || $driver eq {}} continue
        if {[scan_cell_kind [[$driver getMaster] getName]] ni {buffer inverter}} continue
        set input [[$driver findITerm A] getNet]
        puts "restitch: [$driver getName] drives nothing now and is taken out"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        if {$input ne "NULL"} { lappend released $input }
    }
    if {[llength $repeaters]} { legalize_only $block $repeaters }
    return $joined
}

# A new join of a chain's end to its port's path: buffers of the kind that repair_design puts on long wires,
# one for each 45 um, evenly between the two points. Returns the buffers.
proc join_with_repeaters {block net pin from to {spacing 45.0}} {
    global scan_repeater_count
    if {![info exists scan_repeater_count]} { set scan_repeater_count 0 }
    lassign $from x0 y0
    lassign $to x1 y1
    set count [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / $spacing)}]
    set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    set dbu [$block getDbUnitsPerMicron]
    set added {}
    for {set k 1} {$k <= $count} {incr k} {
        set name "scan_repeater_$scan_repeater_count"
        incr scan_repeater_count
        set buffer [odb::dbInst_create $block $master $name]
        set x [expr {$x0 + ($x1 - $x0) * $k / double($count + 1)}]
        set y [expr {$y0 + ($y1 - $y0) * $k / double($count + 1)}]
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm Y] connect $net
        lappend added $buffer
    }
    $pin connect $net
    if {$count} { puts [format "restitch: %d repeaters over %.1f um to [[$pin getInst] getName]" $count \
        [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] }
    return $added
}

# The buffers and inverters that feed a pin from a flop or port and feed nothing else, nearest the pin first.
# A new flop at a chain's end takes over this path at the repeater nearest to it (side input: the pin to
# connect), and a new first flop is fed from it (side output: the net to connect to), so that a long path to
# a port keeps its repeaters. Without repeaters the pin itself or its net is the tap.
proc nearest_tap {pin flop side} {
    set path {}
    set net [$pin getNet]
    while {[llength $path] < 256} {
        set driver [net_driver $net]
        if {$driver eq {} || [lindex $driver 0] eq "port"} break
        set inst [[lindex $driver 1] getInst]
        if {[scan_cell_kind [[$inst getMaster] getName]] ni {buffer inverter}} break
        set loads [llength [lsearch -all -not [lmap iterm [$net getITerms] { $iterm isInputSignal }] 0]]
        if {$loads != 1 || [llength [$net getBTerms]] > 0} break
        lappend path $inst
        set net [[$inst findITerm A] getNet]
    }
    lassign [instance_centre $flop] fx fy
    set best [expr {$side eq "input" ? $pin : [$pin getNet]}]
    lassign [instance_centre [$pin getInst]] bx by
    set best_distance [expr {abs($bx - $fx) + abs($by - $fy)}]
    set tap [[$pin getInst] getName]
    foreach inst $path {
        lassign [instance_centre $inst] x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [expr {$side eq "input" ? [$inst findITerm A] : [[$inst findITerm Y] getNet]}]
            set tap [$inst getName]
        }
    }
    puts [format "restitch: %s joins the port's path at %s, %.1f um away, of %d repeaters" [$flop getName] $tap \
        $best_distance [llength $path]]
    return $best
}

proc output_net {block inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

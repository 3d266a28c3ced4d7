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

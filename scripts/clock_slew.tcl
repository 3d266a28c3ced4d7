source flow/common.tcl

set checkpoint $::env(CHECKPOINT)
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 50.0}]
read_db $build/$checkpoint.odb
read_libs TT
set ::clock_tree_built 1
read_constraints func
source $platform/setRC.tcl
set_wire_rc -clock -layer M7
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
# Checkpoints from global route on are timed on their global routes.
if {$checkpoint in {4_cts 5_stitch}} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

# REGISTER CLOCK PINS
set clock_pins [all_registers -clock_pins]
set register_pins [dict create]
foreach pin $clock_pins { dict set register_pins [[sta::sta_to_db_pin $pin] getName] 1 }

# A leaf net drives register clock pins alone, from a buffer of the tree and not from a wire repair buffer.
proc describe_net {net} {
    global register_pins
    set driver [$net getFirstOutput]
    set cell [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
    set driver_name [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
    set loads 0
    set leaf [expr {![string match wire* $driver_name]}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {![dict exists $register_pins [$iterm getName]]} { set leaf 0 }
    }
    list $driver_name $cell $loads [expr {$leaf ? "leaf" : "upper"}]
}

set worst 0.0
set worst_pin none
set over 0
set over_sixty 0
set upper_pins 0
set rows {}
foreach pin $clock_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] eq "NULL"} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > 60.0} { incr over_sixty }
    lassign [describe_net [$iterm getNet]] driver cell loads kind
    if {$kind eq "upper"} { incr upper_pins }
    if {$slew > $limit || $kind eq "upper"} {
        if {$slew > $limit} { incr over }
        lappend rows [list $slew [get_full_name $pin] $driver $cell $loads $kind [[$iterm getNet] getName]]
    }
}

# REPORT
puts [format "clock_slew: %s at TT, worst register clock pin %.3f ps at %s" $checkpoint $worst $worst_pin]
puts [format "clock_slew: %d of %d pins over %.0f ps, %d over 60 ps, %d on upper tree nets" \
    $over [llength $clock_pins] $limit $over_sixty $upper_pins]
foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row slew pin driver cell loads kind net
    puts [format "clock_slew: %7.3f ps %s driven by %s (%s) on %s, %d loads, %s" $slew $pin $driver $cell $net $loads $kind]
}

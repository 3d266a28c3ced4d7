source flow/common.tcl

# Clock arrival at every register pin of a checkpoint, one corner a session: METHOD=spef reads the
# checkpoint's SPEF, METHOD=global estimates from its global routes, and METHOD=stock or a layer name
# estimates the clock wires from the placement.
set corner $::env(CORNER)
set method $::env(METHOD)
set checkpoint $::env(CHECKPOINT)
read_db $build/$checkpoint.odb
read_libs $corner
set ::clock_tree_built 1
read_constraints func
source $platform/setRC.tcl
if {$method eq "spef"} {
    read_spef $build/$checkpoint.spef
} elseif {$method eq "global"} {
    estimate_parasitics -global_routing
} else {
    if {$method ne "stock"} { set_wire_rc -clock -layer $method }
    estimate_parasitics -placement
}
set out [open $::env(OUT) w]
foreach pin [all_registers -clock_pins] {
    puts $out "[get_full_name $pin] [get_property $pin arrival_max_rise]"
}
close $out

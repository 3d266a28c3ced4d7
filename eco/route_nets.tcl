# Usage: SCRATCH=DEF ROUTE=NETS ROUTED=DEF DRC=REPORT THREADS=N [GUIDES=FILE] openroad -no_init -no_splash -exit eco/route_nets.tcl
source flow/common.tcl
set_thread_count $::env(THREADS)

# SCRATCH DESIGN
# Every net but the ECO's is special wiring here (eco/def_wires.py hold), which neither router touches, except
# the held nets that a corner marker named in an earlier round: they stay regular wiring, which the routers see
# fully and must leave as it is (the ECO stage checks that). The session starts from the DEF, since from the database the router crashes on such nets ('signoff help closing', ECOs).
read_lefs
read_def $::env(SCRATCH)
# The flow's layers for signal and clock nets (flow/detail_route.tcl)
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

set block [ord::get_db_block]
# Held nets that a corner marker named stay regular wiring here (eco/def_wires.py hold --regular): they have wires.
set to_route {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend to_route [$net getName]
    }
}
puts "route_nets: [llength $to_route] nets to route: [join $to_route {, }]"
# Only the ECO's nets may be routed: any other net without wires would be an open of the start database.
set channel [open $::env(ROUTE)]
set listed [lsort [split [string trim [read $channel]] \n]]
close $channel
if {[lsort $to_route] ne $listed} {
    error "route_nets: the nets without wires are not the ECO's [llength $listed] nets: [join $to_route {, }]"
}

# GUIDES
# The scratch design's own global route sees the held wiring as blockage and lays most guides on M1 to M3. In
# the flow's ECO stage (eco-stage-2) that put net5637 on M2 and M3 with twice release-6's vias, and sign-off
# found 42 pins over the slew limit on net5290's loads. So a caller whose database holds fresh guides for
# the changed nets passes them in GUIDES, and they are read for the nets that are regular wiring here.
if {[info exists ::env(GUIDES)]} {
    set regular [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} { dict set regular [$net getName] 1 }
    }
    set in [open $::env(GUIDES)]
    set out [open [file rootname $::env(ROUTED)].guide w]
    set found 0
    while {[gets $in name] >= 0} {
        set lines {}
        while {[gets $in line] >= 0 && $line ne ")"} { lappend lines $line }
        if {[dict exists $regular $name]} {
            puts $out $name
            puts $out [join $lines \n]
            puts $out ")"
            incr found
        }
    }
    close $in
    close $out
    if {$found != [dict size $regular]} {
        error "route_nets: guides for $found of the [dict size $regular] regular nets in $::env(GUIDES)"
    }
    read_guides [file rootname $::env(ROUTED)].guide
} else {
    global_route -congestion_report_file [file rootname $::env(DRC)]_congestion.rpt
}
detailed_route -output_drc $::env(DRC) -verbose 1

# The router's last marker count, as in the flow's ECO stage
set channel [open $::env(DRC)]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "route_nets: $markers markers left by the detailed router (see $::env(DRC))"
if {$markers} { error "route_nets: the router left $markers markers" }
write_def $::env(ROUTED)

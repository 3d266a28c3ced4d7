# Usage: SCRATCH=DEF ROUTE=NETS ROUTED=DEF DRC=REPORT THREADS=N openroad -no_init -no_splash -exit eco/route_nets.tcl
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

global_route -congestion_report_file [file rootname $::env(DRC)]_congestion.rpt
detailed_route -output_drc $::env(DRC) -verbose 1

# The router's last marker count, as in the flow's ECO stage
set channel [open $::env(DRC)]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "route_nets: $markers markers left by the detailed router (see $::env(DRC))"
if {$markers} { error "route_nets: the router left $markers markers" }
write_def $::env(ROUTED)

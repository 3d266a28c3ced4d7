# ROUTING OF THE CHANGED NETS
# Only these nets may get new wires. A detailed route on a routed database revisits the whole block (58.8
# minutes for 18 nets in release 1.0's ECO stage), so a scratch session sees every other net as fixed special
# wiring and routes these alone (eco/route_nets.tcl). Their routed wiring comes back as encoder calls, into a
# database in which nothing else was touched.
#
# Each round routes the changed nets in the scratch design, splices their wiring into the database and checks
# it with the router's own check, in which every net is regular wiring (eco/route_check.tcl). The scratch route
# applied no corner spacing against the held special wiring (eco-2: five M2 and M3 corner-to-corner spots), so
# each held net that a marker names next to a changed net stays regular wiring in the next round's scratch
# design (eco/route_markers.py, eco/def_wires.py hold --regular). The router checks every rule against those
# nets, and it must leave them as they are (eco/def_wires.py encode --regular), as the database keeps them.
# The stage's files are named after $stage, and the scratch designs go to $scratch. A caller whose database
# holds fresh guides for the changed nets gives their file as guides (eco/route_nets.tcl).
proc route_changed_nets {block changed stage scratch {guides ""}} {
    global build reports tech_lef
    file mkdir $scratch
    set route $scratch/route.txt
    set channel [open $route w]
    puts $channel [join $changed \n]
    close $channel
    destroy_changed_wires $block $changed
    write_def $scratch/edited.def

    set regular $scratch/regular.txt
    file delete $regular
    set rounds 3
    set minutes {}
    for {set round 1} {1} {incr round} {
        set keep [expr {[file exists $regular] ? [list --regular $regular] : {}}]
        exec python3 eco/def_wires.py hold $scratch/edited.def --route $route --lef $tech_lef {*}$keep \
            --out $scratch/held.def >@ stdout 2>@ stderr
        set start [clock milliseconds]
        exec env SCRATCH=$scratch/held.def ROUTE=$route ROUTED=$scratch/routed.def \
            DRC=$reports/${stage}_drc_$round.rpt THREADS=$::env(THREADS) {*}[expr {$guides eq "" ? {} : "GUIDES=$guides"}] \
            openroad -no_init -no_splash -threads $::env(THREADS) -exit eco/route_nets.tcl \
            > $build/logs/${stage}_route_$round.log 2>@ stderr
        lappend minutes [expr {([clock milliseconds] - $start) / 60000.0}]
        puts [format "eco: round %d: the scratch route took %.2f minutes (%s)" $round [lindex $minutes end] \
            $build/logs/${stage}_route_$round.log]
        exec python3 eco/def_wires.py encode $scratch/routed.def --route $route --out $scratch/wires.tcl \
            {*}$keep {*}[expr {$keep eq {} ? {} : [list --held $scratch/held.def]}] >@ stdout 2>@ stderr
        source $scratch/wires.tcl
        foreach name $changed {
            if {[[$block findNet $name] getWire] eq "NULL"} { error "eco: $name has no wires after the scratch route" }
        }

        # Check of the spliced database, in boxes of at most 30 um a side round the changed nets' wiring. The
        # check's memory follows its box: 6.4 GB for 29 by 44 um, 31 GB for 156 by 137 um.
        write_db $scratch/checked.odb
        set boxes [exec python3 eco/def_wires.py bbox $scratch/routed.def --route $route --margin 1000 --clusters \
            --tile 30000]
        set report $reports/${stage}_route_check_$round.rpt
        exec env ODB=$scratch/checked.odb BOX=[join [split $boxes \n]] REPORT=$report THREADS=$::env(THREADS) \
            openroad -no_init -no_splash -threads $::env(THREADS) -exit eco/route_check.tcl \
            > $build/logs/${stage}_route_check_$round.log 2>@ stderr
        set status [catch { exec python3 eco/route_markers.py $report --route $route \
            --count [string trim [exec cat $report.count]] --regular $regular } result]
        puts $result
        file delete $scratch/checked.odb
        if {!$status} { break }
        if {![string match "*FAIL   route*" $result]} { error "eco: the route check did not run (round $round)" }
        if {$round == $rounds} { error "eco: markers between the ECO's wiring and other nets after $rounds rounds" }
        destroy_changed_wires $block $changed
    }

    set channel [open $reports/${stage}_routed.txt w]
    puts $channel [format "router minutes %.2f" [tcl::mathop::+ {*}$minutes]]
    puts $channel "rounds [llength $minutes]: [join [lmap m $minutes { format %.2f $m }] { }] minutes"
    puts $channel "check boxes [llength [split $boxes \n]]"
    puts $channel "nets kept as regular wiring [expr {[file exists $regular] ? [string map {\n { }} [string trim [exec cat $regular]]] : {none}}]"
    puts $channel "nets routed [llength $changed]"
    foreach name $changed { puts $channel "net $name" }
    close $channel
}

proc destroy_changed_wires {block changed} {
    foreach name $changed {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

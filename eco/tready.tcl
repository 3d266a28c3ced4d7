source flow/common.tcl
source scripts/scan_chains.tcl
set_thread_count $::env(THREADS)
set stage 9_tready
set scratch $build/scratch
file mkdir $scratch

# RELEASE 1.0's FINAL DATABASE
# The work folder's build/flow is the ECO's folder (eco/eco.mk), which holds a copy of release 1.0's 8_eco.odb.
read_db $build/8_eco.odb
define_corners slow fast
foreach corner {slow fast} kit {SS FF} {
    foreach lib [concat [kit_libs $kit] $macro_libs] { read_liberty -corner $corner $lib }
}
set block [ord::get_db_block]

# WHAT MAY NOT CHANGE
# Each net's pins, and each cell's master, place, orientation and status
proc net_signature {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}
proc cell_signature {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
set nets_before [dict create]
foreach net [$block getNets] { dict set nets_before [$net getName] [net_signature $net] }
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_signature $inst] }

# RECONNECTIONS
# A pin that is not on the net that its edit names stops the ECO.
source eco/tready_edits.tcl
foreach edit $reconnections {
    lassign $edit pin_name from to reason
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "eco: no instance for $pin_name" }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} { error "eco: no pin $pin_name" }
    set now [$iterm getNet]
    if {$now eq "NULL" || [$now getName] ne $from} {
        error "eco: $pin_name is on [expr {$now eq "NULL" ? "no net" : [$now getName]}], not on $from"
    }
    set target [$block findNet $to]
    if {$target eq "NULL"} { error "eco: no net $to for $pin_name" }
    $iterm disconnect
    $iterm connect $target
    puts "eco: $pin_name from $from to $to: $reason"
}

set changed {}
foreach net [$block getNets] {
    if {[dict get $nets_before [$net getName]] ne [net_signature $net]} { lappend changed [$net getName] }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_signature $inst]} {
        error "eco: cell $name was added or changed, which a metal-only ECO may not do"
    }
}
if {[dict size $cells_before] != [llength [$block getInsts]]} { error "eco: a cell was removed" }
puts "eco: [llength $changed] nets changed: [join $changed {, }]"

# ROUTING OF THE CHANGED NETS
# Only these nets may get new wires. A detailed route on the database revisits the whole block (58.8 minutes
# for 18 nets in release 1.0's ECO stage), so the scratch session sees every other net as fixed special
# wiring and routes these alone. Their routed wiring comes back here as encoder calls, into a database in
# which nothing else was touched.
set channel [open $scratch/route.txt w]
puts $channel [join $changed \n]
close $channel
proc destroy_changed_wires {block changed} {
    foreach name $changed {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
destroy_changed_wires $block $changed
write_def $scratch/edited.def

# Each round routes the changed nets in the scratch design, splices their wiring into this database and checks
# it with the router's own check, in which every net is regular wiring (eco/route_check.tcl). The scratch route
# applied no corner spacing against the held special wiring (eco-2: five M2 and M3 corner-to-corner spots), so
# each held net that a marker names next to a changed net stays regular wiring in the next round's scratch
# design (eco/route_markers.py, eco/def_wires.py hold --regular). The router checks every rule against those
# nets, and it must leave them as they are (eco/def_wires.py encode --regular), as this database keeps them.
set regular $scratch/regular.txt
file delete $regular
set rounds 3
set minutes {}
for {set round 1} {1} {incr round} {
    set keep [expr {[file exists $regular] ? [list --regular $regular] : {}}]
    exec python3 eco/def_wires.py hold $scratch/edited.def --route $scratch/route.txt --lef $tech_lef {*}$keep \
        --out $scratch/held.def >@ stdout 2>@ stderr
    set start [clock milliseconds]
    exec env SCRATCH=$scratch/held.def ROUTE=$scratch/route.txt ROUTED=$scratch/routed.def \
        DRC=$reports/${stage}_drc_$round.rpt THREADS=$::env(THREADS) \
        openroad -no_init -no_splash -threads $::env(THREADS) -exit eco/route_nets.tcl \
        > $build/logs/${stage}_route_$round.log 2>@ stderr
    lappend minutes [expr {([clock milliseconds] - $start) / 60000.0}]
    puts [format "eco: round %d: the scratch route took %.2f minutes (%s)" $round [lindex $minutes end] \
        $build/logs/${stage}_route_$round.log]
    exec python3 eco/def_wires.py encode $scratch/routed.def --route $scratch/route.txt --out $scratch/wires.tcl \
        {*}$keep {*}[expr {$keep eq {} ? {} : [list --held $scratch/held.def]}] >@ stdout 2>@ stderr
    source $scratch/wires.tcl
    foreach name $changed {
        if {[[$block findNet $name] getWire] eq "NULL"} { error "eco: $name has no wires after the scratch route" }
    }
    write_db $scratch/checked.odb
    set box [exec python3 eco/def_wires.py bbox $scratch/routed.def --route $scratch/route.txt --margin 1000]
    set report $reports/${stage}_route_check_$round.rpt
    exec env ODB=$scratch/checked.odb BOX=$box REPORT=$report THREADS=$::env(THREADS) \
        openroad -no_init -no_splash -threads $::env(THREADS) -exit eco/route_check.tcl \
        > $build/logs/${stage}_route_check_$round.log 2>@ stderr
    set status [catch { exec python3 eco/route_markers.py $report --route $scratch/route.txt \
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
puts $channel "nets kept as regular wiring [expr {[file exists $regular] ? [string map {\n { }} [string trim [exec cat $regular]]] : {none}}]"
puts $channel "nets routed [llength $changed]"
foreach name $changed { puts $channel "net $name" }
close $channel

# DATABASE, NETLIST AND CHAINS
# As in release 1.0's ECO stage (flow/eco.tcl), which stays as it was built.
write_checkpoint $stage
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
write_def $build/$stage.def

# Every other net's wiring, every cell and pin, the special nets and the vias must be as in release 1.0's DEF.
set status [catch { exec python3 eco/def_wires.py compare $::env(START_DEF) --final $build/$stage.def \
    --route $scratch/route.txt --lef $tech_lef > $reports/${stage}_compare.txt 2>@ stderr }]
puts [exec cat $reports/${stage}_compare.txt]
if {$status} { error "eco: the DEF differs from release 1.0's beyond the ECO's nets (see $reports/${stage}_compare.txt)" }

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $build/$stage.v
lassign [trace_scan_chains $block $build/$stage.chains.txt] faults long_hops
foreach hop $long_hops { puts "eco: $hop" }
foreach fault $faults { puts "eco: $fault" }
if {[llength $faults] > 0} { error "eco: [llength $faults] chain faults, see above" }

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef

# GDS
set layer_tech $build/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
    --output $layer_tech --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs --reference-dir $build
set cell_gds [lmap vt $vt_list { string cat $platform/gds/asap7sc7p5t_28_[string map {VT ""} $vt]_220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build/$stage.def -rd in_files=[join $cell_gds] -rd seal_file= \
    -rd out_file=$build/$stage.gds -rd tech_file=$layer_tech -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py \
    >@ stdout 2>@ stderr

# PICTURE
exec klayout -zz -r flow/layout_image.py -rd in_def=$build/$stage.def -rd image=$build/$stage.png \
    -rd lefs=[join [concat $tech_lef $cell_lefs $macro_lefs] ,] 2>@ stderr

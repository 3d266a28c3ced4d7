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
source eco/route_rounds.tcl
route_changed_nets $block $changed $stage $scratch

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

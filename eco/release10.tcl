# Release-10's steps in the ECO stage on release-9's database (runs/release.rst, Release-10). They ran inside
# flow/eco.tcl from a20badb to 838ace3, between the slew step and the timing check, and read the stage's
# database, flow/hold.tcl and scripts/scan_chains.tcl as that script loads them. The flow no longer runs
# them: synthesis gives no flop's QN net a name from the RTL (flow/synth.tcl), and the placement and stitch
# stages keep every scan group within reach and repair the order (scripts/scan_chains.tcl,
# scripts/scan_chains.py). The Makefile includes none of this file, and CI does not run it.

# NAMES
# A flop's inverted output keeps no name from the RTL (flow/synth.tcl). A netlist synthesized before that
# rule gets it here: each net on a flop's QN that synthesis named after an RTL wire takes a name of the
# tools' kind. Release-9's rtl check named u_preset_sync.stage2 by its QN net u_preset_sync.rst_sync, the
# RTL's ~stage2, and failed the flop's reset and 421 registers' next states; with the seven such nets of
# release-9 renamed, the check passed on its database.
set channel [open $build/1_synth.v]
set rtl_names [dict create]
foreach {match name} [regexp -all -inline {\.QN\(\s*(\\\S+|[^\s)]+)\s*\)} [read $channel]] {
    set name [string trimleft $name \\]
    if {![regexp {^_\d+_$} $name]} { dict set rtl_names $name 1 }
}
close $channel
set renamed 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm QN]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    if {[llength [$net getBTerms]] > 0 || ![dict exists $rtl_names [string map {\\ ""} [$net getName]]]} continue
    set name "_qn_hidden_${renamed}_"
    puts "eco: [$net getName] on [$inst getName]/QN renamed $name"
    $net rename $name
    incr renamed
}
puts "eco: $renamed flop outputs renamed"

# Edits that move cells or change nets free the fillers' sites and open the incremental global route first.
proc start_incremental {} {
    global incremental
    if {!$incremental} {
        remove_fillers
        global_route -start_incremental
        set incremental 1
    }
}

# SCAN REACH
# As in the tree and stitch stages, every group of scan flops must lie within reach of the rest. Release-9's
# compare_data flops of GB5 to GB7 lay 40.6 um from the nearest other flop after the placement's legalizer
# had taken their move back.
set scratch $build/scratch
file mkdir $scratch
set reach_moved [reach_scan_flops $block $scratch/scan_reach_flops.txt $scratch/scan_reach_moves.txt 36.0 4 \
    start_incremental]
puts "eco: [llength $reach_moved] scan flops moved to within reach: [join [lmap inst $reach_moved { $inst getName }] {, }]"

# SCAN ORDER
# The flops around a hop over the limit are ordered again (scripts/scan_chains.py --repair), and only the
# scan inputs whose predecessor changes are joined anew. Release-9's stitch left three hops over 40 um.
lassign [trace_scan_chains $block $scratch/chains_start.txt] faults long_hops
if {[llength $faults]} { error "eco: chain faults before the order step: [join $faults {; }]" }
if {[llength $long_hops]} {
    foreach hop $long_hops { puts "eco: before the order step, $hop" }
    write_scan_flop_table $block $scratch/scan_flops.tsv
    puts [exec python3 scripts/scan_chains.py $scratch/scan_flops.tsv $build/scan_ports.tsv $scratch/scan_plan.txt \
        --repair $scratch/chains_start.txt 2>@ stderr]
    start_incremental
    set joined [restitch_scan_chains $block $scratch/scan_plan.txt $scratch/chains_start.txt]
    lassign [trace_scan_chains $block $scratch/chains_ordered.txt] faults long_hops
    if {[llength $faults]} { error "eco: chain faults after the order step: [join $faults {; }]" }
    puts "eco: $joined scan connections made anew, [llength $long_hops] hops over the limit left"
}

source flow/common.tcl
source scripts/scan_chains.tcl
source flow/checks.tcl

read_db $build/2_pdn.odb
set block [ord::get_db_block]
use_block $block
read_libs SS
read_constraints func
# The functional constraints hold the BIST select, so its mux selects would go unrepaired. In release-2's
# first tree stage the select net had 396 loads on one OR2, and the stage ended 97.5 ps short on the macro
# addresses. Later stages take the case analysis off too.
unset_case_analysis [get_pins u_mbist.bist_select*/QN]

# PARASITICS
# Clock wires are estimated on M5, whose resistance is a third of the platform's clock default.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_dont_use $dont_use

# GLOBAL PLACEMENT
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
# One timing pass, half way, since each costs minutes at this size. The cells fill about a fifth of the L's
# free area, and at a target density of 0.60 the southwest quarter's logic was packed so tightly that the
# router's first pass left 21,160 markers there (route-3, runs/route.rst). At 0.45 the logic spreads toward
# the inner corner.
global_placement -timing_driven -timing_driven_net_reweight_overflow {50} -density 0.45 -pad_left 1 -pad_right 1

# ELECTRICAL REPAIR AND LEGALIZATION
# The legalizer takes a partial blockage for a hard one, so the corner's is dropped once global placement
# has thinned the cells there. Buffers of later stages may then use the corner.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}
estimate_parasitics -placement
repair_design
detailed_placement

# SCAN REACH
# The BIST collar registers sit at their memory's pins, and some groups of them lie beyond a scan hop
# (40 um) of any other flop: in release-2 the 44 test_addr flops of GB0 to GB3 were 70.6 um away. Each
# such group moves as one piece toward the nearest flop of the rest, to within 32 um, and is legalized,
# again until every group is within reach (scripts/scan_chains.tcl).
set reach_moved [reach_scan_flops $block $build/scan_reach_flops.txt $build/scan_reach_moves.txt]
puts "placement: [llength $reach_moved] scan flops moved to within reach"
check_placement -verbose
global_connect

# CHECKS
set failures [concat [check_macros] [check_notch] [check_pins] [check_supplies] [check_slvt $reports/vt_place.txt]]
if {[llength $failures]} { error "placement: [join $failures {; }]" }
require_clean_setup $reports/place_check_setup.rpt

write_checkpoint 3_place
write_def $build/3_place.def

# PICTURE
# Cells are coloured by unit. Only registers keep their instance path through flat synthesis, so each other
# cell takes the unit of a neighbour, a few steps out from the registers.
set unit_of [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(u_[a-z_0-9]+)\.} [$inst getName] -> prefix]} { dict set unit_of [$inst getName] $prefix }
}
for {set step 0} {$step < 4} {incr step} {
    foreach inst [$block getInsts] {
        if {[dict exists $unit_of [$inst getName]] || [[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} continue
            foreach neighbour [$net getITerms] {
                set name [[$neighbour getInst] getName]
                if {[dict exists $unit_of $name]} { dict set unit_of [$inst getName] [dict get $unit_of $name]; break }
            }
            if {[dict exists $unit_of [$inst getName]]} break
        }
    }
}
set boxes [open $build/3_place.boxes w]
puts $boxes "die [box_um [$block getDieArea]]"
puts $boxes "notch [notch_box]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : [$master getType] eq "CORE_WELLTAP" ? "tap" : "cell"}]
    set unit [expr {[dict exists $unit_of [$inst getName]] ? [dict get $unit_of [$inst getName]] : "other"}]
    puts $boxes "$kind [box_um [$inst getBBox]] $unit"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] { puts $boxes "pin [box_um [$pin getBBox]]" }
}
close $boxes
exec klayout -zz -r flow/image.py -rd boxes=$build/3_place.boxes -rd image=$build/3_place.png

# HOLD REPAIR BY PATH KIND
# Functional endpoints are repaired first with the hold checks of the scan inputs and lockup latches set
# aside, so that no delay for shift hold lands on a functional path. The scan endpoints follow, and each
# of their buffers then drives the scan input alone, because every functional load already has its margin.
# The kit's hold cells are barred with the other weak cells (*xp*), so they are let in for this repair only.
# Before routing, each delay must leave 30 ps of setup, the most that setup has lost from global route to
# the extraction (27.7 ps in release-3). With no margin, release-3's stitch put a hold cell of 81 ps at SS
# ahead of m_axis_tready's input buffer for one fast-corner path to m_axis_tvalid, and the enables of the
# packer's 77 output registers lost that much setup.
proc repair_hold_by_path {margin {setup_margin 30}} {
    set hold_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
    unset_dont_use $hold_cells
    set scan_endpoints [concat [get_pins */SI] [get_pins -quiet scan_lockup_*/D]]
    set_false_path -hold -to $scan_endpoints
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
    unset_path_exceptions -hold -to $scan_endpoints
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
    set_dont_use $hold_cells
}

proc report_hold_buffers {stage block} {
    set counts [count_hold_buffers $block]
    set masters [dict create]
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} { dict incr masters [[$inst getMaster] getName] }
    }
    puts "$stage: hold buffers on scan paths [dict get $counts scan], on functional paths [dict get $counts functional],\
        on both [dict get $counts both]; by cell [join [lmap {master count} [lsort -stride 2 -index 0 $masters] { string cat $master " " $count }] {, }]"
}

# Hold buffers by what they reach through further hold buffers: scan endpoints, functional ones or both
proc count_hold_buffers {block} {
    set counts [dict create scan 0 functional 0 both 0]
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} continue
        set queue [list [[$inst findITerm Y] getNet]]
        set scan 0
        set functional 0
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[string match hold* [$load getName]]} {
                    lappend queue [[$load findITerm Y] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "SI" || [string match scan_lockup_* [$load getName]]} {
                    set scan 1
                } else {
                    set functional 1
                }
            }
        }
        dict incr counts [expr {$scan && $functional ? "both" : ($scan ? "scan" : "functional")}]
    }
    return $counts
}

# Spread of the registers' clock arrivals at each corner, with the gated and the free registers apart
proc report_register_skew {stage} {
    set latencies [dict get [::clock_arrival::latencies] clk]
    foreach corner {slow fast} {
        set arrivals [dict create all {} gated {} free {}]
        dict for {pin corners} $latencies {
            if {![dict exists $corners $corner]} continue
            set arrival [sta::time_sta_ui [dict get $corners $corner]]
            set kind [expr {[clock_gated $pin] ? "gated" : "free"}]
            dict lappend arrivals all $arrival
            dict lappend arrivals $kind $arrival
        }
        set line [format "%s: register skew %s" $stage $corner]
        foreach kind {all gated free} {
            set values [lsort -real [dict get $arrivals $kind]]
            if {![llength $values]} continue
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            append line [format ", %s %d registers %.1f to %.1f ps (mean %.1f)" $kind [llength $values] \
                [lindex $values 0] [lindex $values end] $mean]
        }
        puts $line
    }
}

# A register behind a clock gate
proc clock_gated {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

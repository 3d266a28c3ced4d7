# HOLD REPAIR BY PATH KIND
# Functional endpoints are repaired first with the hold checks of the scan inputs and lockup latches set
# aside, so that no delay for shift hold lands on a functional path. The scan endpoints follow, and each
# of their buffers then drives the scan input alone, because every functional load already has its margin.
proc repair_hold_by_path {margin} {
    set scan_endpoints [concat [get_pins */SI] [get_pins -quiet scan_lockup_*/D]]
    set_false_path -hold -to $scan_endpoints
    repair_timing -hold -hold_margin $margin
    unset_path_exceptions -hold -to $scan_endpoints
    repair_timing -hold -hold_margin $margin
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

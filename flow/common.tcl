source flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), 8) : 8}]
# Every legalization keeps one free site on each side of a cell, so that the router reaches each pin without
# a patch that crowds the next cell's pins. Abutted cells gave route-3's first pass 494 spacing markers on
# M1 and 4,986 end-of-line markers on M2 (runs/route.rst). Fill closes the gaps after routing.
set_placement_padding -global -left 1 -right 1

proc read_lefs {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
}

proc read_libs {corner} {
    global macro_libs platform
    source $platform/liberty_suppressions.tcl
    foreach lib [concat [kit_libs $corner] $macro_libs] { read_liberty $lib }
}

# An object query that matches nothing only warns in OpenSTA. Make it an error while the constraints are read,
# so that a renamed register or port can't drop a constraint without notice.
proc read_constraints {mode} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::checked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::checked_QUERY {*}$args]]
            if {![llength $found] && "-quiet" ni $args} { error "QUERY $args matches nothing" }
            return $found
        }]
    }
    set status [catch { read_sdc constraints/$mode.sdc } message]
    foreach query $queries {
        rename ::$query {}
        rename ::checked_$query ::$query
    }
    if {$status} { error "constraints/$mode.sdc: $message" }
}

# check_setup only prints what it finds, so its list is taken from the timer directly.
proc require_clean_setup {report} {
    set errors [sta::check_timing_cmd 1 1 1 1 1 1 1]
    set log [open $report w]
    foreach found $errors { puts $log [join $found "\n    "] }
    close $log
    if {[llength $errors]} { error "check_setup finds [join [lmap found $errors { lindex $found 0 }] {, }] (see $report)" }
}

proc write_checkpoint {name} {
    global build
    write_db $build/$name.odb
}

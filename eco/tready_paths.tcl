# m_axis_tready's fan-out, its hold cells and the paths that they serve, at one corner in one session, as
# sign-off times one corner at a time. It reads a checkpoint and its own extraction and writes one report.
# Usage: CHECKPOINT=8_eco|9_tready CORNER=SS|FF [MODE=func] [MIN_SLACK=ps] OUT=FILE THREADS=2
#        openroad -no_init -no_splash -threads 2 -exit eco/tready_paths.tcl
# Release 1.0's checkpoint is read from the project's root, the ECO's from its work folder (eco/eco.mk).
# With MIN_SLACK, the worst path from the port must have at least that slack, or the session fails.
source flow/common.tcl

proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }

set checkpoint [setting CHECKPOINT 8_eco]
set corner [setting CORNER SS]
set mode [setting MODE func]
foreach file [list $build/$checkpoint.odb $build/$checkpoint.spef] {
    if {![file exists $file]} { error "tready_paths: no $file" }
}
read_db $build/$checkpoint.odb
read_libs $corner
set ::clock_tree_built 1
# The port budgets follow the extracted clock arrival, so the constraints come after the parasitics.
read_spef $build/$checkpoint.spef
read_constraints $mode
# The constraints use a global of their own named port, so the port is named here, after them.
set port [setting PORT m_axis_tready]
set block [ord::get_db_block]

set out [open $::env(OUT) w]
proc say {text} {
    global out
    puts $text
    puts $out $text
}
say "tready_paths: $checkpoint, mode $mode, corner $corner, extraction $build/$checkpoint.spef"

# FAN-OUT
# Buffers and hold cells are followed to the first logic.
proc repeater {master} { regexp {^(BUF|HB)} $master }
set repeaters {}
# Hold repair names its cells hold*, and uses the delay cells HB*.
proc hold_cell {inst} { expr {[string match hold* $inst] || [string match HB* [get_property [get_cells $inst] ref_name]]} }
proc walk {net depth} {
    global repeaters
    foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} [$net getITerms]] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set indent [string repeat "  " $depth]
        if {[repeater $master]} {
            set output [[$inst findITerm Y] getNet]
            set loads [llength [lmap i [$output getITerms] { if {[$i isInputSignal]} { set i } else continue }]]
            say [format "fanout %s%s (%s) at %s um, drives %s with %d loads" $indent $name $master \
                [join [lmap v [$inst getLocation] { expr {$v / 1000.0} }] ,] [$output getName] $loads]
            lappend repeaters $name
            walk $output [expr {$depth + 1}]
        } else {
            say [format "fanout %s%s/%s (%s)" $indent $name [[$iterm getMTerm] getName] $master]
        }
    }
}
set port_net [[$block findBTerm $port] getNet]
say "fanout $port: net [$port_net getName]"
walk $port_net 1

# PATHS
# Setup at the slow corner, hold at the fast one: the worst path of each endpoint that the port reaches,
# with the hold cells on it and their delays on that path.
set side [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$side eq "min" ? "hold" : "setup"}]
set paths [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 10000 -endpoint_path_count 1 \
    -sort_by_slack]
say "$check: [llength $paths] endpoints reached from $port"
foreach path $paths {
    set on {}
    set previous ""
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {[regexp {^(.*)/Y$} $name -> inst] && $inst in $repeaters && [hold_cell $inst]} {
            lappend on [format "%s %.1f ps" $inst [expr {$arrival - $previous}]]
        }
        set previous $arrival
    }
    say [format "$check %8.1f ps %s%s" [get_property $path slack] [get_full_name [get_property $path endpoint]] \
        [expr {[llength $on] ? " through [join $on {, }]" : ""}]]
}

# The path objects do not outlive the exception below.
set worst_port [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]

# BLOCK
# The worst slack of the block, and of the paths that do not start at the port: an exception from the port
# takes its paths out for the second figure only.
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set_false_path -from [get_ports $port]
set others [sta::time_sta_ui [sta::worst_slack_cmd $side]]
say [format "block $check WNS %.1f ps, %.1f ps without the paths from %s ($checkpoint, $mode, $corner)" $worst $others $port]
if {[info exists ::env(MIN_SLACK)]} {
    if {$worst_port eq ""} {
        say "FAIL   tready       no $check path from $port"
        close $out
        exit 1
    }
    set verdict [expr {$worst_port >= $::env(MIN_SLACK) ? "PASS" : "FAIL"}]
    say [format "%-6s tready       %s %s at %s in %s: %.1f ps, at least %s ps wanted (%s)" $verdict $port $check $corner \
        $mode $worst_port $::env(MIN_SLACK) $checkpoint]
    close $out
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}
close $out

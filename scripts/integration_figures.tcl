# Usage: CORNER=SS|FF [CHECKPOINT=7_final] [MODE=func] THREADS=2 openroad -no_init -no_splash -threads 2 -exit scripts/integration_figures.tcl
# It writes no file, so it can run beside the flow.
source flow/common.tcl

proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }

set corner [setting CORNER SS]
set checkpoint [setting CHECKPOINT 7_final]
set mode [setting MODE func]
set database $build/$checkpoint.odb
set parasitics $build/$checkpoint.spef
foreach file [list $database $parasitics] {
    if {![file exists $file]} { error "no $file" }
}

# DESIGN
read_db $database
read_libs $corner
read_spef $parasitics
set ::clock_tree_built 1
read_constraints $mode
puts "database $database, parasitics $parasitics, corner $corner, mode $mode"

# CLOCK INSERTION DELAY
# Each clock pin counts at the edge that clocks it, midway between its early and late arrival, as the port
# budgets do. Macro clock pins are no registers to the timer, so they are found in the database.
proc pin_arrival {pin edge origin} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {abs($early) > 1e6 || abs($late) > 1e6} { return {} }
    expr {($early + $late) / 2 - $origin}
}

proc edge_time {clock edge} { sta::time_sta_ui [[sta::find_clock $clock] time $edge] }

# The pin's own transition that clocks the cell, which differs from the clock's edge behind an inverter
proc active_edge {pin} {
    set active rise
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} { set active [[lindex [$edge timing_arcs] 0] from_edge_name] }
    }
    $edges finish
    return $active
}

proc stats {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    format "%6d %8.1f %8.1f %8.1f" [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach mterm [$master getMTerms] {
        set port [get_lib_pins -quiet */[$master getName]/[$mterm getName]]
        if {[llength $port] && [get_property [lindex $port 0] is_clock]} { lappend macro_pins [get_pins [$inst getName]/[$mterm getName]] }
    }
}

# In shift, 11,062 of route-7's register clock pins show no arrival through this query (not traced), so
# that mode stops here rather than print a mean over the rest.
puts "\nclock  sinks      count   min_ps  mean_ps   max_ps"
foreach clock {clk pclk tck} {
    set arrivals {}
    set missing 0
    foreach edge {rise fall} {
        set origin [edge_time $clock $edge]
        foreach pin [all_registers -${edge}_clock [get_clocks $clock] -clock_pins] {
            set arrival [pin_arrival $pin [active_edge $pin] $origin]
            if {$arrival eq {}} { incr missing; continue }
            lappend arrivals $arrival
        }
    }
    if {$missing || ![llength $arrivals]} { error "$clock: $missing register clock pins without an arrival, [llength $arrivals] with one" }
    puts [format "%-6s registers %s" $clock [stats $arrivals]]

    set arrivals {}
    foreach pin $macro_pins {
        if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
        lappend arrivals [pin_arrival $pin rise [edge_time $clock rise]]
    }
    if {[llength $arrivals]} { puts [format "%-6s macros    %s" $clock [stats $arrivals]] }
    puts [format "%-6s budget reference %.1f ps (mean_clock_arrival)" $clock [mean_clock_arrival $clock]]
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "$clock budget reference pin $pin"
}

# SLACK BEHIND THE PORTS
# A group with no timed path (held by case analysis in this mode) says so.
set groups {
    s_axis_in     in  {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}
    s_axis_tready out {s_axis_tready}
    m_axis_tready in  {m_axis_tready}
    m_axis_out    out {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser m_axis_tvalid}
    apb_in        in  {paddr* psel penable pwrite pwdata*}
    apb_out       out {prdata* pready pslverr irq}
    scan_in       in  {test_mode scan_en scan_in*}
    scan_out      out {scan_out*}
    tap_in        in  {tms tdi}
    tdo           out {tdo}
    resets        in  {rst_n presetn trst_n}
}

puts "\ngroup          ports  setup_ps   hold_ps  worst setup path"
foreach {group direction patterns} $groups {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} { error "$group: no port matches $patterns" }
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set slacks {}
    set worst ""
    foreach delay {max min} {
        set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        set slack {}
        foreach path $paths {
            set value [get_property $path slack]
            if {$slack eq {} || $value < $slack} {
                set slack $value
                if {$delay eq "max"} {
                    set worst "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
                }
            }
        }
        lappend slacks [expr {$slack eq {} ? "none" : [format "%.1f" $slack]}]
    }
    puts [format "%-14s %5d %9s %9s  %s" $group [llength $ports] {*}$slacks $worst]
}

# Usage: [CHECKPOINT=8_eco] [CORNER=SS] [ITEMS="slvt utilization clocks ports chains chain_description"] openroad -exit scripts/check_layout.tcl
# ODB, SPEF, PLACED and CHAINS name other files than the checkpoint's. SLVT_LIMIT, MAX_HOP and MAX_SPREAD
# tighten the limits, which must then fail.
source flow/common.tcl
source flow/checks.tcl
source scripts/scan_chains.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), 4) : 4}]

proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }

set checkpoint [setting CHECKPOINT 8_eco]
set database [setting ODB $build/$checkpoint.odb]
set parasitics [setting SPEF [file rootname $database].spef]
set placed [setting PLACED $build/3_place.odb]
set corner [setting CORNER SS]
set items [setting ITEMS {slvt utilization clocks ports chains chain_description}]
set name [file rootname [file tail $database]]
set output $reports/layout_checks
file mkdir $output
set log [open $output/${name}_$corner.txt w]
set failed 0

proc verdict {status item text} {
    global log failed
    set line [format "%-6s %-12s %s" $status $item $text]
    puts $line
    puts $log $line
    if {$status eq "FAIL"} { set failed 1 }
}

proc finish {} {
    global log failed
    close $log
    exit [expr {$failed ? 1 : 0}]
}

# Taps, fill and decap carry no logic and stay out of every count.
proc physical_only {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# Areas of the standard cells, the macros, the physical-only cells and the L, in um2
proc cell_area {block} {
    set cells 0.0
    set macros 0.0
    set physical 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[physical_only $master]} {
            set physical [expr {$physical + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    list $cells $macros $physical [l_area]
}

if {[catch { read_db $database } message]} {
    verdict FAIL database "can't read $database: $message"
    finish
}
set block [ord::get_db_block]
use_block $block
puts $log "database $database, corner $corner"

# SLVT SHARE
proc check_slvt_share {} {
    global block slvt_limit
    set limit [setting SLVT_LIMIT $slvt_limit]
    set count [dict create L 0 R 0 SL 0 other 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master]} continue
        if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { set vt other }
        dict incr count $vt
    }
    set total [tcl::mathop::+ {*}[dict values $count]]
    if {$total == 0} { error "no standard cells" }
    set share [expr {double([dict get $count SL]) / $total}]
    set text [format "%.2f%% SLVT (%d of %d cells; LVT %d, RVT %d), limit %.0f%%" [expr {100 * $share}] \
        [dict get $count SL] $total [dict get $count L] [dict get $count R] [expr {100 * $limit}]]
    if {[dict get $count other]} { append text ", [dict get $count other] cells of no threshold" }
    verdict [expr {$share > $limit ? "FAIL" : "PASS"}] slvt $text
}

# UTILIZATION OVER THE L
# The floorplan figure of the plan (section Outline) counts taps, the figures here leave them out.
set planned_start 53.05

proc check_utilization {} {
    global block placed planned_start utilization
    set notch [notch_box]
    set blocked 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [inside $notch [box_um [$blockage getBBox]]]} { set blocked 1 }
    }
    lassign [cell_area $block] cells macros physical area
    set ratio [expr {($cells + $macros) / $area}]
    set start [format "plan %.2f%% at the floorplan with taps, target %.0f%%" $planned_start [expr {100 * $utilization}]]
    if {[file exists $placed]} {
        set placed_db [odb::dbDatabase_create]
        odb::read_db $placed_db $placed
        use_block [[$placed_db getChip] getBlock]
        lassign [cell_area $::check_block] placed_cells placed_macros placed_physical placed_area
        append start [format ", placed %.2f%% (%s)" [expr {100 * ($placed_cells + $placed_macros) / $placed_area}] $placed]
        odb::dbDatabase_destroy $placed_db
        use_block $block
    } else {
        append start ", no placed database at $placed"
    }
    verdict REPORT utilization "start: $start"
    set text [format "%.2f%% over the L (cells %.0f um2, macros %.0f um2, L %.0f um2; taps, fill and decap %.0f um2 left out)" \
        [expr {100 * $ratio}] $cells $macros $area $physical]
    if {!$blocked} {
        verdict FAIL utilization "$text, but the notch has no placement blockage"
    } else {
        verdict PASS utilization "$text, notch blocked"
    }
}

# TIMING
proc read_timing {} {
    global corner parasitics platform
    read_libs $corner
    if {[file exists $parasitics]} {
        read_spef $parasitics
        puts $::log "parasitics from $parasitics"
    } else {
        source $platform/setRC.tcl
        set_wire_rc -clock -layer M7
        estimate_parasitics -placement
        puts $::log "parasitics estimated at placement, no $parasitics"
    }
    set ::clock_tree_built 1
    read_constraints func
}

# The pin edge that clocks the cell, from its clock-to-output arc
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

# The arrival at a clock pin, midway between early and late and less the time of the clock edge that
# starts it, as the port budgets take their mean. Empty where the clock does not arrive.
proc pin_arrival {pin edge origin} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {abs($early) > 1e6 || abs($late) > 1e6} { return {} }
    expr {($early + $late) / 2 - $origin}
}

proc edge_time {clock edge} { sta::time_sta_ui [[sta::find_clock $clock] time $edge] }

# {instance {clock pin arrival macro}} for every register and macro clock pin. A macro's write clock has no
# clock-to-output arc and is no register pin to the timer, so the macros are walked in the database.
proc clock_sinks {} {
    global block
    set macros [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] 1 }
    }
    set sinks [dict create]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        foreach clock_edge {rise fall} {
            set origin [edge_time $clock_name $clock_edge]
            foreach pin [all_registers -${clock_edge}_clock $clock -clock_pins] {
                set instance [get_full_name [$pin instance]]
                if {[dict exists $macros $instance]} continue
                dict lappend sinks $instance [list $clock_name [get_full_name $pin] [pin_arrival $pin [active_edge $pin] $origin] 0]
            }
        }
    }
    set clock_port [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        foreach mterm [$master getMTerms] {
            set key [$master getName]/[$mterm getName]
            if {![dict exists $clock_port $key]} {
                set port [get_lib_pins -quiet */$key]
                dict set clock_port $key [expr {[llength $port] && [get_property [lindex $port 0] is_clock]}]
            }
            if {![dict get $clock_port $key]} continue
            set name [$inst getName]/[$mterm getName]
            set clocks [get_property [get_pins $name] clocks]
            if {![llength $clocks]} { dict lappend sinks [$inst getName] [list none $name {} 1] }
            foreach clock $clocks {
                set clock_name [get_name $clock]
                dict lappend sinks [$inst getName] [list $clock_name $name [pin_arrival [get_pins $name] rise [edge_time $clock_name rise]] 1]
            }
        }
    }
    return $sinks
}

# The mean arrival at each clock's registers, macros left out
proc register_means {sinks} {
    set arrivals [dict create]
    dict for {instance entries} $sinks {
        foreach entry $entries {
            lassign $entry clock pin arrival macro
            if {!$macro && $arrival ne {}} { dict lappend arrivals $clock $arrival }
        }
    }
    dict map {clock values} $arrivals { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
}

proc summary {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

# CLOCK INSERTION DELAY AND SKEW
proc check_clocks {} {
    global corner sinks
    set problems {}
    set seen [dict create]
    dict for {instance entries} $sinks {
        foreach entry $entries {
            lassign $entry clock pin arrival macro
            dict set seen $pin 1
            if {$arrival eq {}} { lappend problems "$pin has no clock arrival"; continue }
            dict lappend arrivals($clock) [expr {$macro ? "macros" : "registers"}] $arrival
        }
    }
    foreach pin [all_registers -clock_pins] {
        if {![dict exists $seen [get_full_name $pin]]} { lappend problems "[get_full_name $pin] sees no clock" }
    }

    foreach clock [lsort [array names arrivals]] {
        set groups $arrivals($clock)
        if {![dict exists $groups registers]} { lappend problems "$clock reaches no register"; continue }
        lassign [summary [dict get $groups registers]] low mean high
        verdict REPORT clocks [format "%s %s registers %d: min %.1f mean %.1f max %.1f ps, skew %.1f ps (budget mean %.1f ps)" \
            $clock $corner [llength [dict get $groups registers]] $low $mean $high [expr {$high - $low}] [mean_clock_arrival $clock]]
        if {[dict exists $groups macros]} {
            lassign [summary [dict get $groups macros]] macro_low macro_mean macro_high
            verdict REPORT clocks [format "%s %s macros %d: min %.1f mean %.1f max %.1f ps, %+.1f to %+.1f ps from the register mean" \
                $clock $corner [llength [dict get $groups macros]] $macro_low $macro_mean $macro_high \
                [expr {$macro_low - $mean}] [expr {$macro_high - $mean}]]
        }
    }
    foreach problem [lrange $problems 0 9] { verdict FAIL clocks $problem }
    if {[llength $problems] > 10} { verdict FAIL clocks "[expr {[llength $problems] - 10}] more clock pins without an arrival" }
    if {![llength $problems]} { verdict PASS clocks "every register and macro clock pin has an arrival of its clock" }
}

# SKEW AT PORT REGISTERS
# The first register behind each input and the last one before each output, by the timer's fanin and fanout
# with the mode's case analysis applied.
set interfaces {
    s_axis {s_axis_*}
    m_axis {m_axis_*}
    apb    {paddr* psel penable pwrite pwdata* prdata* pready pslverr irq}
    tap    {tms tdi tdo}
}
set shown 3

proc check_ports {} {
    global interfaces sinks means corner shown output name
    set table [open $output/${name}_${corner}.ports.tsv w]
    puts $table "interface\tports\tpin\tclock\tarrival_ps\toffset_ps"
    set problems {}
    foreach {interface patterns} $interfaces {
        set inputs {}
        set outputs {}
        foreach port [get_ports $patterns] {
            if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
        }
        set registers [dict create]
        if {[llength $inputs]} {
            foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
                if {![$pin is_top_level_port]} { dict set registers [get_full_name [$pin instance]] input 1 }
            }
        }
        if {[llength $outputs]} {
            foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
                if {![$pin is_top_level_port]} { dict set registers [get_full_name [$pin instance]] output 1 }
            }
        }
        set rows {}
        foreach instance [lsort [dict keys $registers]] {
            set side [join [dict keys [dict get $registers $instance]] " and "]
            if {![dict exists $sinks $instance]} { lappend problems "$interface: $instance is clocked by no clock"; continue }
            foreach entry [dict get $sinks $instance] {
                lassign $entry clock pin arrival
                if {$arrival eq {} || ![dict exists $means $clock]} { lappend problems "$interface: $pin has no clock arrival"; continue }
                set offset [expr {$arrival - [dict get $means $clock]}]
                lappend rows [list $side $pin $clock $arrival $offset]
                puts $table [format "%s\t%s\t%s\t%s\t%.1f\t%.1f" $interface $side $pin $clock $arrival $offset]
            }
        }
        if {![llength $rows]} { lappend problems "$interface: no register found behind [join $patterns { }]"; continue }
        set ranked [lsort -real -decreasing -index 0 [lmap row $rows { list [expr {abs([lindex $row 4])}] {*}$row }]]
        set offsets [lmap row $rows { lindex $row 4 }]
        verdict REPORT ports [format "%s %s %d registers, %+.1f to %+.1f ps from their clock's mean" \
            $interface $corner [llength $rows] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
        foreach row [lrange $ranked 0 [expr {$shown - 1}]] {
            lassign $row size side pin clock arrival offset
            verdict REPORT ports [format "%s %s %+.1f ps %s (%s, %s %.1f ps)" $interface $corner $offset $pin $side $clock $arrival]
        }
    }
    close $table
    foreach problem [lrange $problems 0 9] { verdict FAIL ports $problem }
    if {![llength $problems]} { verdict PASS ports "every port register has an arrival, all in $output/${name}_${corner}.ports.tsv" }
}

# SCAN CHAINS
# Every hop is listed by the trace, so the longest one can be reported when none is over the limit.
proc trace_once {} {
    global block output name traced_chains
    if {![info exists traced_chains]} {
        set traced_chains [trace_scan_chains $block $output/$name.chains.txt 16 0.0 [setting MAX_SPREAD 2]]
    }
    return $traced_chains
}

proc check_chains {} {
    global output name
    set max_hop [setting MAX_HOP 40.0]
    set max_spread [setting MAX_SPREAD 2]
    set traced $output/$name.chains.txt
    lassign [trace_once] faults hops

    set lengths {}
    set channel [open $traced]
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain \d+ \S+ \S+ (\d+) } $line -> flops]} { lappend lengths $flops }
    }
    close $channel
    set longest 0.0
    set long_hops {}
    foreach hop $hops {
        regexp {hop of ([0-9.]+) um} $hop -> length
        set longest [expr {max($longest, $length)}]
        if {$length > $max_hop} { lappend long_hops [list $length $hop] }
    }
    set text [format "%d chains of %s to %s flops (spread limit %d), longest hop %.1f um, %d hops over %.0f um" \
        [llength $lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $max_spread $longest \
        [llength $long_hops] $max_hop]
    verdict [expr {[llength $faults] || [llength $long_hops] ? "FAIL" : "PASS"}] chains $text
    foreach fault [lrange $faults 0 9] { verdict FAIL chains $fault }
    foreach hop [lrange [lsort -real -decreasing -index 0 $long_hops] 0 9] { verdict FAIL chains [lindex $hop 1] }
}

# The description that the flow ships must be the one traced here.
proc check_chain_description {} {
    global output name build
    set descriptions {8_eco chains.txt 7_final 7_final.chains.txt}
    set description [expr {[dict exists $descriptions $name] ? [dict get $descriptions $name] : "chains_stitch.txt"}]
    set reference [setting CHAINS $build/$description]
    set traced $output/$name.chains.txt
    trace_once
    if {![file exists $reference]} {
        verdict FAIL chain_description "no chain description at $reference"
        return
    }
    set channel [open $reference]
    set expected [split [string trim [read $channel]] \n]
    close $channel
    set channel [open $traced]
    set found [split [string trim [read $channel]] \n]
    close $channel
    for {set line 0} {$line < max([llength $expected], [llength $found])} {incr line} {
        if {[lindex $expected $line] ne [lindex $found $line]} {
            verdict FAIL chain_description "$reference differs from the traced chains at line [expr {$line + 1}]: '[string trim [lindex $expected $line]]', traced '[string trim [lindex $found $line]]'"
            return
        }
    }
    verdict PASS chain_description "$reference matches the traced chains"
}

# ITEMS
if {[lsearch -regexp $items {clocks|ports}] >= 0} {
    if {[catch { read_timing } message]} {
        verdict FAIL timing "can't time $database at $corner: $message"
        set items [lsearch -all -inline -not -regexp $items {clocks|ports}]
    } elseif {[catch { set sinks [clock_sinks]; set means [register_means $sinks] } message]} {
        verdict FAIL timing "clock arrivals can't be computed: $message"
        set items [lsearch -all -inline -not -regexp $items {clocks|ports}]
    }
}
set commands {slvt check_slvt_share utilization check_utilization clocks check_clocks ports check_ports chains check_chains chain_description check_chain_description}
foreach item $items {
    if {![dict exists $commands $item]} {
        verdict FAIL $item "no such item, only [join [dict keys $commands] {, }]"
    } elseif {[catch { [dict get $commands $item] } message]} {
        verdict FAIL $item "can't be computed: $message"
    }
}
finish

# Usage: CHECKPOINT=6_grt [ACTIVITY=file] [THREADS=2] openroad -no_init -no_splash -exit scripts/power_estimate.tcl
# CHECKPOINT is a stage name under build/flow or the path of an .odb file. It writes nothing.
source flow/common.tcl

proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }

set_thread_count [setting THREADS 2]
if {![info exists ::env(CHECKPOINT)]} { error "CHECKPOINT names the stage database" }
set checkpoint $::env(CHECKPOINT)
set database [expr {[string match *.odb $checkpoint] ? $checkpoint : "$build/$checkpoint.odb"}]
set activity [setting ACTIVITY build/signoff/pukaki_ans/activity/activity.tcl]
foreach file [list $database $activity] {
    if {![file readable $file]} { error "power_estimate: no $file" }
}

# DESIGN
# The constraints are read before the estimate, which gives M7's values only to the nets of a clock.
read_db $database
read_libs TT
set ::clock_tree_built 1
read_constraints func
source $platform/setRC.tcl
set_wire_rc -clock -layer M7
estimate_parasitics -placement

# PORTS AS IN SIGN-OFF'S POWER RUN
set_cmd_units -time ns -capacitance pF -resistance kOhm
set_load 0.005 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y -input_transition_rise 0 -input_transition_fall 0 [all_inputs]

# GROUPS
# As sign-off counts them: the clock network is every cell with a clock on an output pin, and the registers
# are the timer's registers. The rest is other logic, macros aside.
set group_of [dict create]
foreach inst [all_registers -cells] { dict set group_of [get_full_name $inst] registers }
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} { dict set group_of [get_full_name [$pin instance]] clock }
}

# ACTIVITY
# The file sets each pin that sign-off's netlist names. The flow names its added buffers by a counter, so
# in another build the same name can sit on another net. Each buffer therefore takes the activity of the
# pin that drives it, followed up through other buffers, and the file's value only where it names no driver.
set named [dict create]
rename ::sta::set_power_pin_activity ::real_set_power_pin_activity
proc ::sta::set_power_pin_activity {pin density duty} { dict set ::named $pin [list $density $duty] }
namespace eval ::so {}
source $activity
rename ::sta::set_power_pin_activity {}
rename ::real_set_power_pin_activity ::sta::set_power_pin_activity
if {![dict size $named]} { error "power_estimate: $activity names no pin of $database" }

proc is_buffer {inst} { regexp {^(BUF|HB)} [get_property $inst ref_name] }

proc driven_activity {pin} {
    global named resolved
    if {[dict exists $resolved $pin]} { return [dict get $resolved $pin] }
    set value {}
    set driver [get_pins -quiet -of_objects [$pin net] -filter {direction == output}]
    if {[llength $driver] == 1} {
        set inst [$driver instance]
        if {[is_buffer $inst]} {
            set value [driven_activity [get_pins [get_full_name $inst]/A]]
        } elseif {[dict exists $named $driver]} {
            set value [dict get $named $driver]
        }
    } elseif {![llength $driver]} {
        set port [get_ports -quiet -of_objects [$pin net]]
        set name [string map {\\ {}} [get_full_name $port]]
        if {[llength $port] == 1 && [info exists ::so::activity($name)]} { set value $::so::activity($name) }
    }
    dict set resolved $pin $value
    return $value
}

set resolved [dict create]
set buffers 0
set differed 0
set unresolved 0
foreach inst [sta::network_leaf_instances] {
    if {![is_buffer $inst]} continue
    incr buffers
    set input [get_pins [get_full_name $inst]/A]
    set output [get_pins [get_full_name $inst]/Y]
    set value [driven_activity $input]
    if {$value eq {}} {
        incr unresolved
        dict unset named $input
        dict unset named $output
        continue
    }
    if {[dict exists $named $input] && [lindex [dict get $named $input] 0] != [lindex $value 0]} { incr differed }
    dict set named $input $value
    dict set named $output $value
}
dict for {pin value} $named { sta::set_power_pin_activity $pin {*}$value }
puts [format "power_estimate: %d pins set from %s, %d buffers take their driver's activity, %d of them differ from the file, %d left to the timer" \
    [dict size $named] $activity $buffers $differed $unresolved]

# POWER
set totals [dict create]
set clock_cells [dict create]
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    if {[[[ord::get_db] findMaster $cell] isBlock]} {
        set group macros
    } elseif {[dict exists $group_of $name]} {
        set group [dict get $group_of $name]
    } else {
        set group logic
    }
    if {![dict exists $totals $group]} { dict set totals $group {internal 0.0 switching 0.0 leakage 0.0 total 0.0 cells 0} }
    foreach part {internal switching leakage total} {
        dict set totals $group $part [expr {[dict get $totals $group $part] + [set $part]}]
    }
    dict set totals $group cells [expr {[dict get $totals $group cells] + 1}]
    if {$group eq "clock"} {
        set density [lindex [get_property [get_pins -of_objects $inst -filter {direction == output}] activity] 0]
        set toggling [expr {$density > 0 ? 1 : 0}]
        if {![dict exists $clock_cells $cell]} { dict set clock_cells $cell {0 0 0.0 0.0} }
        lassign [dict get $clock_cells $cell] count active power active_power
        dict set clock_cells $cell [list [incr count] [incr active $toggling] [expr {$power + $total}] \
            [expr {$active_power + ($toggling ? $total : 0.0)}]]
    }
}

# REPORT
proc mw {watts} { format %.3f [expr {$watts * 1e3}] }

set cells_total 0.0
puts [format "%-16s %8s %10s %10s %10s %10s" group cells "internal" "switching" "leakage" "total mW"]
foreach group {clock registers logic macros} label {"clock network" registers "other logic" macros} {
    if {![dict exists $totals $group]} { error "power_estimate: no cell in the $label group" }
    set row [dict get $totals $group]
    puts [format "%-16s %8d %10s %10s %10s %10s" $label [dict get $row cells] [mw [dict get $row internal]] \
        [mw [dict get $row switching]] [mw [dict get $row leakage]] [mw [dict get $row total]]]
    if {$group ne "macros"} { set cells_total [expr {$cells_total + [dict get $row total]}] }
}
puts [format "%-16s %8s %10s %10s %10s %10s" "standard cells" "" "" "" "" [mw $cells_total]]
if {$cells_total <= 0} { error "power_estimate: no standard-cell power on $database" }

puts "\nclock network by cell"
puts [format "%-24s %7s %9s %10s %12s" cell count toggling "total mW" "toggling mW"]
set buffer_count 0
set buffer_toggling 0
foreach cell [lsort [dict keys $clock_cells]] {
    lassign [dict get $clock_cells $cell] count active power active_power
    puts [format "%-24s %7d %9d %10s %12s" $cell $count $active [mw $power] [mw $active_power]]
    if {[string match BUF* $cell]} {
        incr buffer_count $count
        incr buffer_toggling $active
    }
}

# CLOCK SLEW
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "\nregister clock pins: worst slew %.1f ps at TT on the estimate (%s)" [expr {$worst_slew * 1e3}] $worst_pin]

puts [format "\npower_estimate: %s standard cells %s mW (clock network %s, registers %s, other logic %s), macros %s mW, %d clock buffers, %d toggling" \
    $checkpoint [mw $cells_total] [mw [dict get $totals clock total]] [mw [dict get $totals registers total]] \
    [mw [dict get $totals logic total]] [mw [dict get $totals macros total]] $buffer_count $buffer_toggling]

# Usage: ODB=DB BOX="X1 Y1 X2 Y2 ..." REPORT=FILE THREADS=N openroad -no_init -no_splash -exit eco/route_check.tcl
# The detailed router's own check over boxes around the ECO's nets, on a database in which every net is regular
# wiring. The scratch route holds the other nets as fixed special wiring, against which the router applied
# no corner spacing (eco-2: five M2 and M3 corner-to-corner spots that sign-off's routing and drc checks
# found). Here the held nets are regular wires again, and the check sees those spots. eco/route_markers.py
# reads the report.
set_thread_count $::env(THREADS)
read_db $::env(ODB)
set block [ord::get_db_block]
set boxes $::env(BOX)
if {![llength $boxes] || [llength $boxes] % 4} { error "route_check: BOX is not four numbers a box: $boxes" }
file delete $::env(REPORT)

# One check a box
# The whole block at once held 23 GB before it was stopped, so the flow's ECO, whose nets lie all over the
# block, is checked box by box. A marker where boxes overlap is reported in each.
set total 0
set report [open $::env(REPORT) w]
for {set index 0} {$index < [llength $boxes]} {incr index 4} {
    set box [lrange $boxes $index [expr {$index + 3}]]
    set name eco_route_[expr {$index / 4}]
    set part $::env(REPORT).[expr {$index / 4}]
    file delete $part
    drt::check_drc -box $box -output_file $part -marker_name $name
    set category [$block findMarkerCategory $name]
    if {$category eq "NULL" || ![file exists $part]} { error "route_check: the router's check left no markers or report for ($box)" }
    set channel [open $part]
    puts -nonewline $report [read $channel]
    close $channel
    file delete $part
    puts "route_check: [$category getMarkerCount] markers in ($box)"
    incr total [$category getMarkerCount]
}
close $report
puts "route_check: $total markers in [expr {[llength $boxes] / 4}] boxes, see $::env(REPORT)"
set channel [open $::env(REPORT).count w]
puts $channel $total
close $channel

# Usage: ODB=DB BOX="X1 Y1 X2 Y2" REPORT=FILE THREADS=N openroad -no_init -no_splash -exit eco/route_check.tcl
# The detailed router's own check over a box around the ECO's nets, on a database in which every net is regular
# wiring. The scratch route holds the other nets as fixed special wiring, against which the router applied
# no corner spacing (eco-2: five M2 and M3 corner-to-corner spots that sign-off's routing and drc checks
# found). Here the held nets are regular wires again, and the check sees those spots. eco/route_markers.py
# reads the report.
set_thread_count $::env(THREADS)
read_db $::env(ODB)
set block [ord::get_db_block]
if {[llength $::env(BOX)] != 4} { error "route_check: BOX is not four numbers: $::env(BOX)" }
file delete $::env(REPORT)
drt::check_drc -box $::env(BOX) -output_file $::env(REPORT) -marker_name eco_route
set category [$block findMarkerCategory eco_route]
if {$category eq "NULL" || ![file exists $::env(REPORT)]} { error "route_check: the router's check left no markers or report" }
puts "route_check: [$category getMarkerCount] markers in ($::env(BOX)), see $::env(REPORT)"
set channel [open $::env(REPORT).count w]
puts $channel [$category getMarkerCount]
close $channel

source flow/common.tcl
read_db $build/7_final.odb
read_libs TT
read_spef $build/7_final.spef
set ::clock_tree_built 1
read_constraints func

# Drivers of the register clock pins within 5% of sign-off's 60 ps at TT
set drivers {}
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= 57.0} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} { error "clock_slew: no driver of [get_full_name $pin]" }
    set name [get_full_name [get_cells -of_objects $driver]]
    puts [format "clock_slew: %s %.1f ps at TT, driven by %s" [get_full_name $pin] $slew $name]
    if {$name ni $drivers} { lappend drivers $name }
}
set channel [open $build/clock_slew_drivers.txt w]
puts $channel [join $drivers \n]
close $channel
puts "clock_slew: [llength $drivers] drivers"

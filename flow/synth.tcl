yosys -import
source flow/settings.tcl

set rtl_files [lsort [glob rtl/*.v]]
if {[info exists ::env(RTL_FILES)]} { set rtl_files $::env(RTL_FILES) }
set by_unit [expr {[info exists ::env(BY_UNIT)] && $::env(BY_UNIT)}]
set slow_libs [kit_libs SS]
set lib_args [concat {*}[lmap lib [concat $slow_libs $macro_libs] { list -liberty $lib }]]
set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]

# READ
foreach lib [concat $slow_libs $macro_libs] { read_liberty -lib $lib }
read_verilog -defer {*}$rtl_files
hierarchy -check -top $design

# BIST BROADCAST
# The BIST engine repeats its broadcast registers for each arm, and each collar registers the broadcast
# again. Such registers are equal by design, and synthesis would merge each set into one flop that
# drives the whole die, so they are mapped to single-bit flops and kept. splitcells leaves flops whole:
# with it, release-1's netlist had one bist_valid, bist_clear, bist_write and bist_data flop (and one of
# each stage) for all three arms, and the rtl check found the collars of arms 1 and 2 without partners.
set broadcast {mbist/t:$*dff* sram_2048x39/t:$*dff* sram_256x64/t:$*dff* regfile_128x64/t:$*dff*}
procs
opt_clean
techmap {*}$broadcast
setattr -set keep 1 {mbist/t:$_*DFF*} {sram_2048x39/t:$_*DFF*} {sram_256x64/t:$_*DFF*} {regfile_128x64/t:$_*DFF*}

# GENERIC
# Skip the generic ABC pass and the kit's adder map, so that the delay-driven mapping below sees plain gates.
if {$by_unit} {
    synth -top $design -noabc
} else {
    synth -top $design -flatten -noabc
}
# Registers take the names of the wires they drive, so that the constraints can find them.
renames -wire
opt -purge

# MAPPING
dfflibmap -liberty [lsearch -inline $slow_libs *_SEQ_[lindex $vt_list 0]_*] {*}$dont_use_args
opt
setundef -zero
set constraints $build/abc.constr
set channel_id [open $constraints w]
puts $channel_id "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel_id "set_load 3.9"
close $channel_id
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $constraints -D 1250
splitnets
opt_clean -purge
# A flop's inverted output keeps no name from the RTL. Mapping puts an inverter after each flop's QN, and ABC
# folds it into a wire that the RTL defines as the register's inverse, so the QN net took that wire's name.
# The rtl check names a register by its output net, and in release-9 u_preset_sync.stage2, whose QN drove
# u_preset_sync.rst_sync (~stage2 in the RTL), failed its reset; the start states that followed from it left
# 421 registers and the eight group buffers' ce_in unproved. Ports keep their names.
renames -hide t:*DFF* {%x:+[QN]} t:*DFF* %d x:* %d
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# CELLS BY UNIT
# Flattening after mapping keeps each instance path at the head of its cells' names.
if {$by_unit} {
    flatten
    opt_clean -purge
    set macros [tee -q -s result.string select -list $design/t:fake*]
    set count [dict create]
    foreach cell [split [string trim [tee -q -s result.string select -list $design/c:*]] \n] {
        set unit "(top level)"
        regexp {^[^/]*/(?:\$flatten\\)?\\?([^.$]+)\.} $cell -> unit
        dict incr count $unit,[expr {$cell in $macros ? "macros" : "cells"}]
    }
    set table [open $build/cells_by_unit.txt w]
    puts $table [format "%-24s %8s %7s" unit cells macros]
    set total 0
    foreach unit [lsort -unique [lmap key [dict keys $count] { lindex [split $key ,] 0 }]] {
        set cells [expr {[dict exists $count $unit,cells] ? [dict get $count $unit,cells] : 0}]
        set held [expr {[dict exists $count $unit,macros] ? [dict get $count $unit,macros] : 0}]
        puts $table [format "%-24s %8d %7d" $unit $cells $held]
        incr total $cells
    }
    puts $table [format "%-24s %8d %7d" total $total [llength $macros]]
    close $table
    exit
}

# REPORTS
tee -o $reports/synth_check.txt check -assert
tee -o $reports/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

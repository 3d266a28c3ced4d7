# Usage: CHECKPOINT=5_stitch [CORNER=SS|FF] [SIDE=max|min] [PORT=m_axis_tready] [CONSTRAINTS_FIRST=1]
#        THREADS=2 openroad -no_init -no_splash -threads 2 -exit scripts/port_path.tcl
# It writes no file, so it can run beside the flow. CONSTRAINTS_FIRST=1 reads the constraints before the
# parasitics, as the tree, stitch and global-route stages did up to release-3.
source flow/common.tcl

proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }

set checkpoint [setting CHECKPOINT 5_stitch]
if {![file exists $build/$checkpoint.odb]} { error "no $build/$checkpoint.odb" }

# DESIGN
read_db $build/$checkpoint.odb
read_libs [setting CORNER SS]
set ::clock_tree_built 1
if {[setting CONSTRAINTS_FIRST 0]} { read_constraints func }
if {[file exists $build/$checkpoint.spef]} {
    read_spef $build/$checkpoint.spef
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M7
    estimate_parasitics -placement
}
if {![setting CONSTRAINTS_FIRST 0]} { read_constraints func }

# PATHS
report_checks -from [get_ports [setting PORT m_axis_tready]] -path_delay [setting SIDE max] -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1

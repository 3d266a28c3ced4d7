source flow/common.tcl
source flow/checks.tcl

read_lefs
read_libs SS
read_verilog $build/1_synth.v
link_design $design
set block [ord::get_db_block]
use_block $block

# ABC's buffers were chosen without placement, so they are taken out and the nets are buffered again
# once the cells are placed.
remove_buffers

# The clock port behind a flop, through inverters and buffers.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} { return {} }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

# SCAN FLOPS
# Every flop gets the kit's scan twin of the same threshold, except the TAP's, which are clocked by tck.
# The scan flop has the plain flop's pins plus SE and SI, so it is created beside the flop, takes over
# its nets and its name, and the flop is removed. SI loops back to the flop's own QN until the chains
# are stitched after placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx[123]_ASAP7_75t_(\w+)$} [$master getName] -> edge vt]} continue
    if {[clock_port $inst] eq $unscanned_clock} continue
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDF${edge}x1_ASAP7_75t_$vt] $name.scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} { error "$name has no net on $pin" }
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "SCAN: $swapped scan flops"

# CHECKS
# The reset synchronizers clear from their pins, and the kit has no scan flop with an asynchronous clear,
# so their four flops stay plain. test_mode takes each reset pin around them.
set failures {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^u_(reset|preset)_sync\.stage[12]\$} [$inst getName]] && [string match DFFASRHQNx1_* $master]} continue
    if {[regexp {^(DFF|DH|DL|ASYNC)} $master] && [clock_port $inst] ne $unscanned_clock} {
        lappend failures "[$inst getName] ($master) has no scan twin"
    }
}
lappend failures {*}[check_slvt $reports/vt_scan.txt]
if {[llength $failures]} { error "scan: [join $failures {; }]" }

write_checkpoint 1_scan
write_verilog $build/1_scan.v

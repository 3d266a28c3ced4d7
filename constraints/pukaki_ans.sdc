set_units -time ps -capacitance fF
set test [expr {$pukaki_mode in {shift capture}}]

# CLOCKS
# In shift and capture, clk and pclk are pulsed in phase from one test clock, so they are timed as related.
set clk_period [expr {$test ? 10000 : 1250}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]

set_clock_uncertainty -setup [expr {$test ? 300 : 37.5}] [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -setup 1200 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk tck}]

# The test controller keeps the pin skew between clk and pclk under 100 ps in capture.
if {$pukaki_mode eq "capture"} {
    foreach {from to} {clk pclk pclk clk} {
        set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup 300
        set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold 108
    }
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODES
set pins [dict get {
    func    {0 0 0}
    shift   {1 1 0}
    capture {1 0 0}
    bist    {0 0 1}
} $pukaki_mode]
# test_mode of this mode
set_case_analysis [lindex $pins 0] [get_ports test_mode]
# scan_en of this mode
set_case_analysis [lindex $pins 1] [get_ports scan_en]
# BIST select of this mode, held in the flop's QN, so 0 there selects BIST
set_case_analysis [expr {![lindex $pins 2]}] [get_pins u_mbist.bist_select*/QN]

# DERATES
# The SRAM views are typical only, so they carry twice the cells' derate.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach master {fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$master]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$master]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers, which moves once the tree is built.
source /opt/signoff/sdc.tcl

# PIXEL STREAM IN
set clk_outside [at_mean_arrival clk]
set budget [expr {$test ? 5000 : 500}]
set_input_delay {*}$clk_outside -max $budget [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$clk_outside -min 0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_output_delay {*}$clk_outside -max $budget [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_tready]

# CODESTREAM OUT
set budget [expr {$test ? 5000 : 625}]
set_input_delay {*}$clk_outside -max $budget [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$clk_outside -max $budget [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser m_axis_tvalid}]
set_output_delay {*}$clk_outside -min 0 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser m_axis_tvalid}]

# SCAN
# Outside test the scan ports only have to settle within half a clk period.
set budget [expr {$test ? 5000 : $clk_period / 2}]
set_input_delay {*}$clk_outside -max $budget [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$clk_outside -max $budget [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]

# APB
set pclk_outside [at_mean_arrival pclk]
set_input_delay {*}$pclk_outside -max 5000 [get_ports {paddr* psel penable pwrite pwdata*}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {paddr* psel penable pwrite pwdata*}]
set_output_delay {*}$pclk_outside -max 5000 [get_ports {prdata* pready pslverr irq}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {prdata* pready pslverr irq}]

# TAP
set tck_outside [at_mean_arrival tck]
set_input_delay {*}$tck_outside -max 16000 [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max 16000 [get_ports tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports tdo]

# RESETS
# Each reset clears its own synchronizer at once (trst_n clears the TAP) and is released through it, so it
# keeps a bound of one period of its clock and no removal check. In shift and capture, test_mode takes
# rst_n and presetn around the synchronizers, and the tester holds them steady through every capture, so
# they get no hold check there either.
foreach {port clock period} [list rst_n clk $clk_period presetn pclk 10000 trst_n tck 40000] {
    set_input_delay {*}[set ${clock}_outside] -max [expr {$period / 2}] [get_ports $port]
    set_input_delay {*}[set ${clock}_outside] -min 0 [get_ports $port]
    set_max_delay -ignore_clock_latency -from [get_ports $port] $period    ;# asynchronous reset, bound only
    set_false_path -hold -from [get_ports $port]    ;# asynchronous reset, no removal check
}

# CROSSINGS
# The TAP starts BIST and reads its status through two-flop synchronizers on both sides. Each path gets
# one clk period, which keeps the bits of the status word within one synchronizer sample of each other.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $clk_period    ;# BIST status into tck
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]    ;# synchronized BIST start
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]    ;# synchronized BIST status

# The bridge carries each APB access by a request and acknowledge through two-flop synchronizers, and
# its address, data and response are held while the handshake runs. One clk period keeps every such
# path shorter than the synchronizer's latency. In test modes the two clocks are related and the
# paths are timed as they are.
if {!$test} {
    set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
    set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period    ;# response into pclk
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]    ;# synchronized request
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]    ;# synchronized acknowledge
}

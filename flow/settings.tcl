set design pukaki_ans
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build build/flow
set reports $build/reports

# LIBRARIES
# The first threshold gives the flops, the clock gates and the clock buffers.
set vt_list {LVT RVT SLVT}

proc kit_libs {corner} {
    global lib_dir vt_list
    set date [dict create AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120]
    set files {}
    foreach vt $vt_list {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $date $group].lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

set macro_masters {fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64}
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]
set macro_lefs [lmap master $macro_masters { string cat $platform/lef/$master.lef }]
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_list { string cat $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef }]

# The five- and six-input AO and OA cells crowd their pins on M1. The router's first pass left 0.7 to 2.0
# markers on each of them, against 0.02 on a buffer (route-3, runs/route.rst), so they are not used.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* AO221x* AO222x* OA222x* AO32x*}
set slvt_limit 0.32

# SCAN
# The TAP is the test access and stays off the chains. It is the only logic on tck.
set unscanned_clock tck

# FLOORPLAN
set utilization 0.53
set utilization_tolerance 0.01
set core_inset 2.16
set row_height 0.27
set site_width 0.054
set macro_halo 1.0
set channel 4.0
set corner 29.7    ;# free corner each side of the inner corner, 110 rows
set top_signal_layer M7

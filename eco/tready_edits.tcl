# Each edit: pin, the net it is on in release 1.0, the net it moves to, and why.
# In release 1.0, hold7676 stands between m_axis_tready and its input buffer input5637, and hold9863 (an
# HB4xp67 that the setup repair of release 1.0's ECO stage resized to BUFx4) between input5637 and _77094_,
# whose output _39741_ feeds m_axis_tvalid and fifo_count[0] to fifo_count[2]. Of all the port's fast-corner
# hold paths, only the one to m_axis_tvalid misses without a hold cell (runs/eco.rst), so hold7676 goes onto
# that load alone, and every other load is driven straight from the input buffer.
set reconnections {
    {input5637/A net7676 m_axis_tready "the input buffer straight on the port"}
    {_77094_/B net9863 net5637 "_77094_ straight on the input buffer"}
    {hold7676/A m_axis_tready _39741_ "hold7676 behind the input buffer and _77094_"}
    {_89145_/A1 _39741_ net7676 "m_axis_tvalid's load behind hold7676"}
}

# TDATA ENABLE
# Without hold cells the port's worst setup path runs through place4521 (BUFx5), which drives the 74
# OA21x2 loads of m_axis_tdata's enable with 161 ps of slew at SS. hold9863, a BUFx4 that no hold path
# needs any more, takes the 37 loads west of x = 147.5 um, beside which it stands.
lappend reconnections {hold9863/A net5637 _30171_ "hold9863 beside place4521, on its input net"}
foreach pin {
    _65583_/A2 _65624_/A2 _65608_/A2 _64510_/A2 _86129_/A2 _65592_/A2 _65600_/A2 _64415_/A2 _65919_/A2
    _64362_/A2 _89142_/A2 _64390_/A2 _65616_/A2 _64901_/A2 _65248_/A2 _64986_/A2 _64568_/A2 _65512_/A2
    _65633_/A2 _65494_/A2 _64380_/A2 _65503_/A2 _64978_/A2 _86137_/A2 _64353_/A2 _65432_/A2 _64371_/A2
    _65484_/A2 _64950_/A2 _65415_/A2 _65406_/A2 _65559_/A2 _64605_/A2 _64969_/A2 _64343_/A2 _64960_/A2
    _64613_/A2
} {
    lappend reconnections [list $pin net4521 net9863 "a western load of the tdata enable onto hold9863"]
}

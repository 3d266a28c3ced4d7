name,figure,value
pukaki_ans,bench_bist_cycles,20501
pukaki_ans,bench_both_busy_from_ns,117790
pukaki_ans,bench_both_busy_to_ns,138270
pukaki_ans,bench_group_cycles,84881
pukaki_ans,cell_area_um2,11189.8
pukaki_ans,core_area_um2,123580
pukaki_ans,die_area_um2,126636
pukaki_ans,excepted_endpoints,2640
pukaki_ans,exceptions,13
pukaki_ans,hold_slack_ns,0.010038
pukaki_ans,max_delays_ns,51.25
pukaki_ans,period_ns,1.25
pukaki_ans,power_mw,97.0131
pukaki_ans,setup_slack_ns,0.04509
pukaki_ans,standard_cell_power_mw,14.3934
pukaki_ans,synth_cells,55982
pukaki_ans,timed_endpoints,132573
pukaki_ans,wire_length_um,544927

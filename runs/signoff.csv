name,figure,value
pukaki_ans,bench_bist_cycles,20501
pukaki_ans,bench_both_busy_from_ns,117790
pukaki_ans,bench_both_busy_to_ns,138270
pukaki_ans,bench_group_cycles,84881
pukaki_ans,cell_area_um2,11297.3
pukaki_ans,core_area_um2,123580
pukaki_ans,die_area_um2,126636
pukaki_ans,excepted_endpoints,600
pukaki_ans,exceptions,13
pukaki_ans,hold_slack_ns,0.010011
pukaki_ans,max_delays_ns,51.25
pukaki_ans,period_ns,1.25
pukaki_ans,power_mw,99.4221
pukaki_ans,setup_slack_ns,0.008759
pukaki_ans,synth_cells,55800
pukaki_ans,timed_endpoints,132577
pukaki_ans,wire_length_um,544792
pukaki_ans_eco,bench_bist_cycles,20501
pukaki_ans_eco,bench_both_busy_from_ns,117790
pukaki_ans_eco,bench_both_busy_to_ns,138270
pukaki_ans_eco,bench_group_cycles,84881
pukaki_ans_eco,cell_area_um2,11297.3
pukaki_ans_eco,core_area_um2,123580
pukaki_ans_eco,die_area_um2,126636
pukaki_ans_eco,excepted_endpoints,600
pukaki_ans_eco,exceptions,13
pukaki_ans_eco,hold_slack_ns,0.010011
pukaki_ans_eco,max_delays_ns,51.25
pukaki_ans_eco,period_ns,1.25
pukaki_ans_eco,power_mw,99.4222
pukaki_ans_eco,setup_slack_ns,0.097021
pukaki_ans_eco,synth_cells,55800
pukaki_ans_eco,timed_endpoints,132577
pukaki_ans_eco,wire_length_um,544904

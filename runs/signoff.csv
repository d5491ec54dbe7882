name,figure,value
chest,bench_power_from_ns,50817.7
chest,bench_power_to_ns,73487.7
chest,bench_slot_cycles,29350
chest,cell_area_um2,13779.2
chest,core_area_um2,65840.9
chest,die_area_um2,68211.1
chest,excepted_endpoints,2146
chest,exceptions,17
chest,hold_slack_ns,0.003053
chest,max_delays_ns,11.225
chest,period_ns,0.625
chest,power_mw,55.8074
chest,setup_slack_ns,0.009633
chest,synth_cells,69130
chest,timed_endpoints,89803
chest,wire_length_um,780380
chest_eco,bench_power_from_ns,52693.1
chest_eco,bench_power_to_ns,77281.9
chest_eco,bench_slot_cycles,29353
chest_eco,cell_area_um2,13473.7
chest_eco,core_area_um2,65840.9
chest_eco,die_area_um2,68211.1
chest_eco,excepted_endpoints,2036
chest_eco,exceptions,17
chest_eco,hold_slack_ns,0.000818
chest_eco,max_delays_ns,11.2779
chest_eco,period_ns,0.6779
chest_eco,power_mw,86.1769
chest_eco,setup_slack_ns,0.009867
chest_eco,synth_cells,68546
chest_eco,timed_endpoints,89407
chest_eco,wire_length_um,782518
chest_lane,bench_power_from_ns,50817.7
chest_lane,bench_power_to_ns,73487.7
chest_lane,bench_slot_cycles,29350
chest_lane,cell_area_um2,833.932
chest_lane,core_area_um2,1109.54
chest_lane,die_area_um2,1184.25
chest_lane,excepted_endpoints,0
chest_lane,exceptions,3
chest_lane,hold_slack_ns,0.00927
chest_lane,period_ns,0.625
chest_lane,power_mw,3.0801
chest_lane,setup_slack_ns,0.021672
chest_lane,synth_cells,4967
chest_lane,timed_endpoints,3526
chest_lane,wire_length_um,18684.7
chest_metal,bench_power_from_ns,52693.1
chest_metal,bench_power_to_ns,77281.9
chest_metal,bench_slot_cycles,29353
chest_metal,cell_area_um2,13586.4
chest_metal,core_area_um2,65840.9
chest_metal,die_area_um2,68211.1
chest_metal,excepted_endpoints,2076
chest_metal,exceptions,17
chest_metal,hold_slack_ns,0.003201
chest_metal,max_delays_ns,11.2779
chest_metal,period_ns,0.6779
chest_metal,power_mw,53.2991
chest_metal,setup_slack_ns,0.008811
chest_metal,synth_cells,68866
chest_metal,timed_endpoints,89771
chest_metal,wire_length_um,774486
chest_trial,bench_power_from_ns,52693.1
chest_trial,bench_power_to_ns,77281.9
chest_trial,bench_slot_cycles,29353
chest_trial,cell_area_um2,13586.4
chest_trial,core_area_um2,65840.9
chest_trial,die_area_um2,68211.1
chest_trial,excepted_endpoints,2076
chest_trial,exceptions,17
chest_trial,hold_slack_ns,0.003201
chest_trial,max_delays_ns,11.2779
chest_trial,period_ns,0.6779
chest_trial,power_mw,53.299
chest_trial,setup_slack_ns,0.008811
chest_trial,synth_cells,69008
chest_trial,timed_endpoints,89771
chest_trial,wire_length_um,774422

name,figure,value
beam_group,bench_codes_per_cycle,32
beam_group,cell_area_um2,3118.92
beam_group,core_area_um2,10805.6
beam_group,die_area_um2,10805.6
beam_group,excepted_endpoints,0
beam_group,exceptions,2
beam_group,hold_slack_ns,0.005669
beam_group,period_ns,0.941
beam_group,power_mw,51.9688
beam_group,setup_slack_ns,0.090257
beam_group,synth_cells,15629
beam_group,timed_endpoints,21383
beam_group,wire_length_um,117337
beam_group_1150,bench_codes_per_cycle,32
beam_group_1150,cell_area_um2,3118.92
beam_group_1150,core_area_um2,10805.6
beam_group_1150,die_area_um2,10805.6
beam_group_1150,excepted_endpoints,0
beam_group_1150,exceptions,2
beam_group_1150,hold_slack_ns,0.005669
beam_group_1150,period_ns,0.87
beam_group_1150,power_mw,54.0601
beam_group_1150,setup_slack_ns,0.019257
beam_group_1150,synth_cells,15629
beam_group_1150,timed_endpoints,21383
beam_group_1150,wire_length_um,117337
bif_top,bench_codes_per_cycle,32
bif_top,cell_area_um2,3054.7
bif_top,core_area_um2,77392
bif_top,die_area_um2,77392
bif_top,excepted_endpoints,2556
bif_top,exceptions,15
bif_top,hold_slack_ns,0.003648
bif_top,max_delays_ns,0.941
bif_top,period_ns,0.941
bif_top,power_mw,279.262
bif_top,setup_slack_ns,0.08713
bif_top,synth_cells,13457
bif_top,timed_endpoints,22936
bif_top,wire_length_um,341571
bif_top_1150,bench_codes_per_cycle,32
bif_top_1150,cell_area_um2,3054.7
bif_top_1150,core_area_um2,77392
bif_top_1150,die_area_um2,77392
bif_top_1150,excepted_endpoints,2556
bif_top_1150,exceptions,15
bif_top_1150,hold_slack_ns,0.003648
bif_top_1150,max_delays_ns,0.87
bif_top_1150,period_ns,0.87
bif_top_1150,power_mw,289.871
bif_top_1150,setup_slack_ns,0.01613
bif_top_1150,synth_cells,13457
bif_top_1150,timed_endpoints,22936
bif_top_1150,wire_length_um,341571
bif_top_trial,bench_codes_per_cycle,32
bif_top_trial,cell_area_um2,2967.95
bif_top_trial,core_area_um2,77392
bif_top_trial,die_area_um2,77392
bif_top_trial,excepted_endpoints,2560
bif_top_trial,exceptions,14
bif_top_trial,hold_slack_ns,0.004394
bif_top_trial,max_delays_ns,0.941
bif_top_trial,period_ns,0.941
bif_top_trial,power_mw,278.94
bif_top_trial,setup_slack_ns,0.048032
bif_top_trial,synth_cells,13478
bif_top_trial,timed_endpoints,22872
bif_top_trial,wire_length_um,344314

name,figure,value
beam_group,bench_codes_per_cycle,32
beam_group,cell_area_um2,3064.41
beam_group,core_area_um2,10805.6
beam_group,die_area_um2,10805.6
beam_group,excepted_endpoints,0
beam_group,exceptions,2
beam_group,hold_slack_ns,0.004966
beam_group,period_ns,0.941
beam_group,power_mw,52.0117
beam_group,setup_slack_ns,0.054247
beam_group,synth_cells,15392
beam_group,timed_endpoints,21144
beam_group,wire_length_um,119544
bif_top,bench_codes_per_cycle,32
bif_top,cell_area_um2,2941.21
bif_top,core_area_um2,77392
bif_top,die_area_um2,77392
bif_top,excepted_endpoints,2428
bif_top,exceptions,14
bif_top,hold_slack_ns,0.00604
bif_top,max_delays_ns,0.941
bif_top,period_ns,0.941
bif_top,power_mw,279.152
bif_top,setup_slack_ns,0.041455
bif_top,synth_cells,13275
bif_top,timed_endpoints,22710
bif_top,wire_length_um,331110
bif_top_eco,bench_codes_per_cycle,32
bif_top_eco,cell_area_um2,2960.21
bif_top_eco,core_area_um2,77392
bif_top_eco,die_area_um2,77392
bif_top_eco,excepted_endpoints,2556
bif_top_eco,exceptions,14
bif_top_eco,hold_slack_ns,0.005965
bif_top_eco,max_delays_ns,0.941
bif_top_eco,period_ns,0.941
bif_top_eco,power_mw,278.875
bif_top_eco,setup_slack_ns,0.040065
bif_top_eco,synth_cells,13432
bif_top_eco,timed_endpoints,22838
bif_top_eco,wire_length_um,342695

name,figure,value
pea_slice,bench_add16_cycles,66
pea_slice,bench_in_samples_per_kcycle,1000
pea_slice,bench_out_samples_per_kcycle,1000
pea_slice,cell_area_um2,508351
pea_slice,core_area_um2,5.57587e+06
pea_slice,die_area_um2,6.87306e+06
pea_slice,excepted_endpoints,1312
pea_slice,exceptions,20
pea_slice,hold_slack_ns,0.071562
pea_slice,max_delays_ns,68
pea_slice,period_ns,8
pea_slice,power_mw,19.628
pea_slice,setup_slack_ns,0.095073
pea_slice,synth_cells,10287
pea_slice,timed_endpoints,26044
pea_slice,wire_length_um,1.81918e+06
pea_tile,bench_add16_cycles,66
pea_tile,bench_in_samples_per_kcycle,1000
pea_tile,bench_out_samples_per_kcycle,1000
pea_tile,cell_area_um2,527125
pea_tile,core_area_um2,779183
pea_tile,die_area_um2,795056
pea_tile,excepted_endpoints,0
pea_tile,exceptions,2
pea_tile,hold_slack_ns,0.107231
pea_tile,period_ns,8
pea_tile,power_mw,2.52294
pea_tile,setup_slack_ns,1.77424
pea_tile,synth_cells,18921
pea_tile,timed_endpoints,22804
pea_tile,wire_length_um,1.22002e+06

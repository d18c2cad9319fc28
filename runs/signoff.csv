name,figure,value
pea_slice,bench_add16_cycles,66
pea_slice,bench_in_samples_per_kcycle,1000
pea_slice,bench_out_samples_per_kcycle,1000
pea_slice,cell_area_um2,514943
pea_slice,core_area_um2,5.67119e+06
pea_slice,die_area_um2,6.96852e+06
pea_slice,excepted_endpoints,2678
pea_slice,exceptions,21
pea_slice,hold_slack_ns,0.067511
pea_slice,max_delays_ns,68
pea_slice,period_ns,8
pea_slice,power_mw,19.8951
pea_slice,setup_slack_ns,0.675921
pea_slice,synth_cells,10315
pea_slice,timed_endpoints,26052
pea_slice,wire_length_um,1.82014e+06
pea_slice_135,bench_add16_cycles,66
pea_slice_135,bench_in_samples_per_kcycle,1000
pea_slice_135,bench_out_samples_per_kcycle,1000
pea_slice_135,cell_area_um2,514943
pea_slice_135,core_area_um2,5.67119e+06
pea_slice_135,die_area_um2,6.96852e+06
pea_slice_135,excepted_endpoints,2678
pea_slice_135,exceptions,21
pea_slice_135,hold_slack_ns,0.067511
pea_slice_135,max_delays_ns,67.4
pea_slice_135,period_ns,7.4
pea_slice_135,power_mw,21.4521
pea_slice_135,setup_slack_ns,0.075921
pea_slice_135,synth_cells,10315
pea_slice_135,timed_endpoints,26052
pea_slice_135,wire_length_um,1.82014e+06
pea_slice_dual,bench_add16_cycles,66
pea_slice_dual,bench_in_samples_per_kcycle,1000
pea_slice_dual,bench_out_samples_per_kcycle,1000
pea_slice_dual,cell_area_um2,514348
pea_slice_dual,core_area_um2,5.67119e+06
pea_slice_dual,die_area_um2,6.96852e+06
pea_slice_dual,excepted_endpoints,1324
pea_slice_dual,exceptions,20
pea_slice_dual,hold_slack_ns,0.064293
pea_slice_dual,max_delays_ns,68
pea_slice_dual,period_ns,8
pea_slice_dual,power_mw,19.6531
pea_slice_dual,setup_slack_ns,0.649498
pea_slice_dual,synth_cells,10316
pea_slice_dual,timed_endpoints,26050
pea_slice_dual,wire_length_um,1.78641e+06
pea_slice_eco,bench_add16_cycles,66
pea_slice_eco,bench_in_samples_per_kcycle,1000
pea_slice_eco,bench_out_samples_per_kcycle,1000
pea_slice_eco,cell_area_um2,514038
pea_slice_eco,core_area_um2,5.67119e+06
pea_slice_eco,die_area_um2,6.96852e+06
pea_slice_eco,excepted_endpoints,1324
pea_slice_eco,exceptions,20
pea_slice_eco,hold_slack_ns,0.064296
pea_slice_eco,max_delays_ns,68
pea_slice_eco,period_ns,8
pea_slice_eco,power_mw,19.6142
pea_slice_eco,setup_slack_ns,0.504458
pea_slice_eco,synth_cells,10316
pea_slice_eco,timed_endpoints,26050
pea_slice_eco,wire_length_um,1.78488e+06
pea_slice_row,bench_add16_cycles,66
pea_slice_row,bench_in_samples_per_kcycle,1000
pea_slice_row,bench_out_samples_per_kcycle,1000
pea_slice_row,cell_area_um2,514038
pea_slice_row,core_area_um2,5.67119e+06
pea_slice_row,die_area_um2,6.96852e+06
pea_slice_row,excepted_endpoints,1324
pea_slice_row,exceptions,20
pea_slice_row,hold_slack_ns,0.064293
pea_slice_row,max_delays_ns,68
pea_slice_row,period_ns,8
pea_slice_row,power_mw,19.6142
pea_slice_row,setup_slack_ns,0.504458
pea_slice_row,synth_cells,10316
pea_slice_row,timed_endpoints,26050
pea_slice_row,wire_length_um,1.78488e+06
pea_tile,bench_add16_cycles,66
pea_tile,bench_in_samples_per_kcycle,1000
pea_tile,bench_out_samples_per_kcycle,1000
pea_tile,cell_area_um2,533247
pea_tile,core_area_um2,779183
pea_tile,die_area_um2,795056
pea_tile,excepted_endpoints,0
pea_tile,exceptions,2
pea_tile,hold_slack_ns,0.10136
pea_tile,period_ns,8
pea_tile,power_mw,2.52383
pea_tile,setup_slack_ns,1.71698
pea_tile,synth_cells,18921
pea_tile,timed_endpoints,22804
pea_tile,wire_length_um,1.23037e+06
pea_tile_135,bench_add16_cycles,66
pea_tile_135,bench_in_samples_per_kcycle,1000
pea_tile_135,bench_out_samples_per_kcycle,1000
pea_tile_135,cell_area_um2,533247
pea_tile_135,core_area_um2,779183
pea_tile_135,die_area_um2,795056
pea_tile_135,excepted_endpoints,0
pea_tile_135,exceptions,2
pea_tile_135,hold_slack_ns,0.10136
pea_tile_135,period_ns,7.4
pea_tile_135,power_mw,2.72178
pea_tile_135,setup_slack_ns,1.11698
pea_tile_135,synth_cells,18921
pea_tile_135,timed_endpoints,22804
pea_tile_135,wire_length_um,1.23037e+06

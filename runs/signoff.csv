name,figure,value
pea_tile,bench_add16_cycles,66
pea_tile,bench_in_samples_per_kcycle,1000
pea_tile,bench_out_samples_per_kcycle,1000
pea_tile,cell_area_um2,527219
pea_tile,core_area_um2,779183
pea_tile,die_area_um2,795056
pea_tile,excepted_endpoints,0
pea_tile,exceptions,2
pea_tile,hold_slack_ns,0.10723
pea_tile,period_ns,8
pea_tile,power_mw,2.52518
pea_tile,setup_slack_ns,1.77424
pea_tile,synth_cells,18921
pea_tile,timed_endpoints,22804
pea_tile,wire_length_um,1.22013e+06

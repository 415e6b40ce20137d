name,figure,value
tilcara,bench_cycles_per_initial,220.66
tilcara,bench_engines,3
tilcara,cell_area_um2,9917.94
tilcara,core_area_um2,54608.5
tilcara,die_area_um2,55683.9
tilcara,engine_cycles_per_initial,661.98
tilcara,excepted_endpoints,4216
tilcara,exceptions,8
tilcara,hold_slack_ns,0.009391
tilcara,max_delays_ns,11.25
tilcara,period_ns,1.25
tilcara,power_mw,128.77
tilcara,setup_slack_ns,0.098003
tilcara,synth_cells,51960
tilcara,timed_endpoints,51486
tilcara,wire_length_um,905178
tilcara_b0,bench_cycles_per_initial,220.66
tilcara_b0,bench_engines,3
tilcara_b0,cell_area_um2,9917.94
tilcara_b0,core_area_um2,54608.5
tilcara_b0,die_area_um2,55683.9
tilcara_b0,engine_cycles_per_initial,661.98
tilcara_b0,excepted_endpoints,4216
tilcara_b0,exceptions,8
tilcara_b0,hold_slack_ns,0.009391
tilcara_b0,max_delays_ns,11.2
tilcara_b0,period_ns,1.2
tilcara_b0,power_mw,131.25
tilcara_b0,setup_slack_ns,0.073003
tilcara_b0,synth_cells,51960
tilcara_b0,timed_endpoints,51486
tilcara_b0,wire_length_um,905178
tilcara_c0,bench_cycles_per_initial,220.66
tilcara_c0,bench_engines,3
tilcara_c0,cell_area_um2,9841.35
tilcara_c0,core_area_um2,54608.5
tilcara_c0,die_area_um2,55683.9
tilcara_c0,engine_cycles_per_initial,661.98
tilcara_c0,excepted_endpoints,4212
tilcara_c0,exceptions,8
tilcara_c0,hold_slack_ns,0.00916
tilcara_c0,max_delays_ns,11
tilcara_c0,period_ns,1
tilcara_c0,power_mw,144.223
tilcara_c0,setup_slack_ns,0.010536
tilcara_c0,synth_cells,51048
tilcara_c0,timed_endpoints,50593
tilcara_c0,touched_cells_pct,0.972763
tilcara_c0,wire_length_um,850851
tilcara_d0,bench_cycles_per_initial,220.66
tilcara_d0,bench_engines,3
tilcara_d0,cell_area_um2,9843.98
tilcara_d0,core_area_um2,54608.5
tilcara_d0,die_area_um2,55683.9
tilcara_d0,engine_cycles_per_initial,661.98
tilcara_d0,excepted_endpoints,4220
tilcara_d0,exceptions,8
tilcara_d0,hold_slack_ns,0.00916
tilcara_d0,max_delays_ns,11
tilcara_d0,period_ns,1
tilcara_d0,power_mw,144.226
tilcara_d0,setup_slack_ns,0.010536
tilcara_d0,synth_cells,50983
tilcara_d0,timed_endpoints,50601
tilcara_d0,wire_length_um,851030
tilcara_e0,bench_cycles_per_initial,220.66
tilcara_e0,bench_engines,3
tilcara_e0,cell_area_um2,9933.41
tilcara_e0,core_area_um2,54608.5
tilcara_e0,die_area_um2,55683.9
tilcara_e0,engine_cycles_per_initial,661.98
tilcara_e0,excepted_endpoints,4234
tilcara_e0,exceptions,8
tilcara_e0,hold_slack_ns,0.009159
tilcara_e0,max_delays_ns,11
tilcara_e0,period_ns,1
tilcara_e0,power_mw,144.233
tilcara_e0,setup_slack_ns,0.010536
tilcara_e0,synth_cells,50983
tilcara_e0,timed_endpoints,50608
tilcara_e0,wire_length_um,851805
tilcara_e1,bench_cycles_per_initial,220.66
tilcara_e1,bench_engines,3
tilcara_e1,cell_area_um2,9933.41
tilcara_e1,core_area_um2,54608.5
tilcara_e1,die_area_um2,55683.9
tilcara_e1,engine_cycles_per_initial,661.98
tilcara_e1,excepted_endpoints,4236
tilcara_e1,exceptions,8
tilcara_e1,hold_slack_ns,0.009159
tilcara_e1,max_delays_ns,11
tilcara_e1,period_ns,1
tilcara_e1,power_mw,144.235
tilcara_e1,setup_slack_ns,0.009599
tilcara_e1,synth_cells,51029
tilcara_e1,timed_endpoints,50611
tilcara_e1,wire_length_um,851963
tilcara_f0,bench_cycles_per_initial,220.66
tilcara_f0,bench_engines,3
tilcara_f0,cell_area_um2,9938.53
tilcara_f0,core_area_um2,54608.5
tilcara_f0,die_area_um2,55683.9
tilcara_f0,engine_cycles_per_initial,661.98
tilcara_f0,excepted_endpoints,4238
tilcara_f0,exceptions,8
tilcara_f0,hold_slack_ns,0.00277
tilcara_f0,max_delays_ns,11
tilcara_f0,period_ns,1
tilcara_f0,power_mw,144.302
tilcara_f0,setup_slack_ns,0.010003
tilcara_f0,synth_cells,51148
tilcara_f0,timed_endpoints,50612
tilcara_f0,wire_length_um,852272
tilcara_g0,bench_cycles_per_initial,220.66
tilcara_g0,bench_engines,3
tilcara_g0,cell_area_um2,10581
tilcara_g0,core_area_um2,54608.5
tilcara_g0,die_area_um2,55683.9
tilcara_g0,engine_cycles_per_initial,661.98
tilcara_g0,excepted_endpoints,4228
tilcara_g0,exceptions,8
tilcara_g0,hold_slack_ns,0.002199
tilcara_g0,max_delays_ns,11
tilcara_g0,period_ns,1
tilcara_g0,power_mw,144.663
tilcara_g0,setup_slack_ns,0.010527
tilcara_g0,synth_cells,52034
tilcara_g0,timed_endpoints,51498
tilcara_g0,wire_length_um,889827

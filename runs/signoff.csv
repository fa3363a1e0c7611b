name,figure,value
stroke_gen,bench_full_load_end_ns,173213
stroke_gen,bench_full_load_start_ns,32499
stroke_gen,bench_idle_end_ns,209022
stroke_gen,bench_idle_start_ns,174222
stroke_gen,bench_steps_per_kcycle,1000
stroke_gen,cell_area_um2,900686
stroke_gen,core_area_um2,2.29136e+06
stroke_gen,die_area_um2,2.35878e+06
stroke_gen,excepted_endpoints,332
stroke_gen,exceptions,34
stroke_gen,hold_slack_ns,0.077619
stroke_gen,max_delays_ns,28.7
stroke_gen,period_ns,8.7
stroke_gen,power_mw,31.928
stroke_gen,setup_slack_ns,0.954812
stroke_gen,synth_cells,47021
stroke_gen,timed_endpoints,28106
stroke_gen,wire_length_um,2.50341e+06
stroke_gen_2_0,bench_full_load_end_ns,173213
stroke_gen_2_0,bench_full_load_start_ns,32499
stroke_gen_2_0,bench_idle_end_ns,209022
stroke_gen_2_0,bench_idle_start_ns,174222
stroke_gen_2_0,bench_steps_per_kcycle,1000
stroke_gen_2_0,cell_area_um2,938455
stroke_gen_2_0,core_area_um2,2.29136e+06
stroke_gen_2_0,die_area_um2,2.35878e+06
stroke_gen_2_0,excepted_endpoints,332
stroke_gen_2_0,exceptions,34
stroke_gen_2_0,hold_slack_ns,0.070387
stroke_gen_2_0,max_delays_ns,28.7
stroke_gen_2_0,period_ns,8.7
stroke_gen_2_0,power_mw,13.1799
stroke_gen_2_0,setup_slack_ns,0.880367
stroke_gen_2_0,synth_cells,46687
stroke_gen_2_0,timed_endpoints,28310
stroke_gen_2_0,wire_length_um,2.53673e+06
stroke_gen_3_0,bench_full_load_end_ns,134284
stroke_gen_3_0,bench_full_load_start_ns,26435
stroke_gen_3_0,bench_idle_end_ns,161749
stroke_gen_3_0,bench_idle_start_ns,135077
stroke_gen_3_0,bench_steps_per_kcycle,1000
stroke_gen_3_0,cell_area_um2,969329
stroke_gen_3_0,core_area_um2,2.29136e+06
stroke_gen_3_0,die_area_um2,2.35878e+06
stroke_gen_3_0,excepted_endpoints,332
stroke_gen_3_0,exceptions,34
stroke_gen_3_0,hold_slack_ns,0.102674
stroke_gen_3_0,max_delays_ns,26.667
stroke_gen_3_0,period_ns,6.667
stroke_gen_3_0,power_mw,17.7352
stroke_gen_3_0,setup_slack_ns,0.256748
stroke_gen_3_0,synth_cells,48395
stroke_gen_3_0,timed_endpoints,29204
stroke_gen_3_0,wire_length_um,2.7358e+06
stroke_gen_4_0,bench_full_load_end_ns,173213
stroke_gen_4_0,bench_full_load_start_ns,32499
stroke_gen_4_0,bench_idle_end_ns,209022
stroke_gen_4_0,bench_idle_start_ns,174222
stroke_gen_4_0,bench_steps_per_kcycle,1000
stroke_gen_4_0,cell_area_um2,949891
stroke_gen_4_0,core_area_um2,2.77146e+06
stroke_gen_4_0,die_area_um2,2.84554e+06
stroke_gen_4_0,excepted_endpoints,332
stroke_gen_4_0,exceptions,34
stroke_gen_4_0,hold_slack_ns,0.086787
stroke_gen_4_0,max_delays_ns,28.7
stroke_gen_4_0,period_ns,8.7
stroke_gen_4_0,power_mw,14.5414
stroke_gen_4_0,setup_slack_ns,0.409546
stroke_gen_4_0,synth_cells,46927
stroke_gen_4_0,timed_endpoints,28334
stroke_gen_4_0,wire_length_um,2.60366e+06
stroke_gen_5_0,bench_full_load_end_ns,173221
stroke_gen_5_0,bench_full_load_start_ns,32508
stroke_gen_5_0,bench_idle_end_ns,209022
stroke_gen_5_0,bench_idle_start_ns,174222
stroke_gen_5_0,bench_steps_per_kcycle,1000
stroke_gen_5_0,cell_area_um2,882629
stroke_gen_5_0,core_area_um2,2.19528e+06
stroke_gen_5_0,die_area_um2,2.26128e+06
stroke_gen_5_0,excepted_endpoints,332
stroke_gen_5_0,exceptions,34
stroke_gen_5_0,hold_slack_ns,0.090046
stroke_gen_5_0,max_delays_ns,28.7
stroke_gen_5_0,period_ns,8.7
stroke_gen_5_0,power_mw,13.156
stroke_gen_5_0,setup_slack_ns,0.73331
stroke_gen_5_0,synth_cells,41751
stroke_gen_5_0,timed_endpoints,27716
stroke_gen_5_0,wire_length_um,2.38003e+06
stroke_gen_blank,bench_full_load_end_ns,173213
stroke_gen_blank,bench_full_load_start_ns,32499
stroke_gen_blank,bench_idle_end_ns,209022
stroke_gen_blank,bench_idle_start_ns,174222
stroke_gen_blank,bench_steps_per_kcycle,1000
stroke_gen_blank,cell_area_um2,937627
stroke_gen_blank,core_area_um2,2.29136e+06
stroke_gen_blank,die_area_um2,2.35878e+06
stroke_gen_blank,excepted_endpoints,332
stroke_gen_blank,exceptions,34
stroke_gen_blank,hold_slack_ns,0.080783
stroke_gen_blank,max_delays_ns,28.7
stroke_gen_blank,period_ns,8.7
stroke_gen_blank,power_mw,31.9468
stroke_gen_blank,setup_slack_ns,0.560502
stroke_gen_blank,synth_cells,47156
stroke_gen_blank,timed_endpoints,28208
stroke_gen_blank,wire_length_um,2.55138e+06
stroke_gen_intensity_limit,bench_full_load_end_ns,173213
stroke_gen_intensity_limit,bench_full_load_start_ns,32499
stroke_gen_intensity_limit,bench_idle_end_ns,209022
stroke_gen_intensity_limit,bench_idle_start_ns,174222
stroke_gen_intensity_limit,bench_steps_per_kcycle,1000
stroke_gen_intensity_limit,cell_area_um2,904696
stroke_gen_intensity_limit,core_area_um2,2.29136e+06
stroke_gen_intensity_limit,die_area_um2,2.35878e+06
stroke_gen_intensity_limit,excepted_endpoints,332
stroke_gen_intensity_limit,exceptions,34
stroke_gen_intensity_limit,hold_slack_ns,0.080794
stroke_gen_intensity_limit,max_delays_ns,28.7
stroke_gen_intensity_limit,period_ns,8.7
stroke_gen_intensity_limit,power_mw,31.9366
stroke_gen_intensity_limit,setup_slack_ns,0.56655
stroke_gen_intensity_limit,synth_cells,47154
stroke_gen_intensity_limit,timed_endpoints,28204
stroke_gen_intensity_limit,wire_length_um,2.53201e+06
stroke_gen_spares,bench_full_load_end_ns,173213
stroke_gen_spares,bench_full_load_start_ns,32499
stroke_gen_spares,bench_idle_end_ns,209022
stroke_gen_spares,bench_idle_start_ns,174222
stroke_gen_spares,bench_steps_per_kcycle,1000
stroke_gen_spares,cell_area_um2,937627
stroke_gen_spares,core_area_um2,2.29136e+06
stroke_gen_spares,die_area_um2,2.35878e+06
stroke_gen_spares,excepted_endpoints,332
stroke_gen_spares,exceptions,34
stroke_gen_spares,hold_slack_ns,0.080783
stroke_gen_spares,max_delays_ns,28.7
stroke_gen_spares,period_ns,8.7
stroke_gen_spares,power_mw,31.9402
stroke_gen_spares,setup_slack_ns,0.567017
stroke_gen_spares,synth_cells,47154
stroke_gen_spares,timed_endpoints,28204
stroke_gen_spares,wire_length_um,2.54944e+06

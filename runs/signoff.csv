name,figure,value
rut,bench_burst_candidates_per_selection_min,16
rut,bench_burst_candidates_per_selection_x100,1600
rut,bench_distinct_candidates_per_selection_min,16
rut,bench_distinct_candidates_per_selection_x100,1600
rut,bench_distinct_dec_per_kcycle,4000
rut,bench_distinct_vic_dec_per_kcycle,3859
rut,bench_floor_distinct_dec_per_kcycle,4000
rut,bench_floor_random_dec_per_kcycle,3236
rut,bench_mbist_cycles,24579
rut,bench_mbist_fault_cycles,24579
rut,bench_random_candidates_per_selection_min,16
rut,bench_random_candidates_per_selection_x100,1600
rut,bench_random_dec_per_kcycle,3942
rut,bench_wrapper_mbist_cycles,24579
rut,cell_area_um2,11840.1
rut,core_area_um2,30830.5
rut,die_area_um2,31627.5
rut,excepted_endpoints,6118
rut,exceptions,16
rut,hold_slack_ns,0.010924
rut,max_delays_ns,21.25
rut,period_ns,1.25
rut,power_mw,66.6443
rut,setup_slack_ns,0.139957
rut,synth_cells,65411
rut,timed_endpoints,128962
rut,wire_length_um,519486

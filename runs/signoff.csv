name,figure,value
rut,bench_distinct_dec_per_kcycle,4000
rut,bench_distinct_vic_dec_per_kcycle,3977
rut,bench_floor_distinct_dec_per_kcycle,4000
rut,bench_floor_random_dec_per_kcycle,3236
rut,bench_mbist_cycles,24579
rut,bench_mbist_fault_cycles,24579
rut,bench_random_dec_per_kcycle,3935
rut,cell_area_um2,11451.9
rut,core_area_um2,30830.5
rut,die_area_um2,31627.5
rut,excepted_endpoints,6010
rut,exceptions,16
rut,hold_slack_ns,0.010172
rut,max_delays_ns,21.25
rut,period_ns,1.25
rut,power_mw,66.2161
rut,setup_slack_ns,0.137074
rut,synth_cells,63765
rut,timed_endpoints,114296
rut,wire_length_um,513794

name,figure,value
gatun_ssu,bench_quads_per_kcycle,4005
gatun_ssu,cell_area_um2,5502.39
gatun_ssu,core_area_um2,162030
gatun_ssu,die_area_um2,164019
gatun_ssu,excepted_endpoints,3760
gatun_ssu,exceptions,19
gatun_ssu,hold_slack_ns,0.00464
gatun_ssu,max_delays_ns,2.727
gatun_ssu,period_ns,0.727
gatun_ssu,power_mw,513.601
gatun_ssu,setup_slack_ns,0
gatun_ssu,synth_cells,23357
gatun_ssu,timed_endpoints,77424
gatun_ssu,wire_length_um,896504
ssu_slice,bench_quads_per_kcycle,1000
ssu_slice,cell_area_um2,8337.66
ssu_slice,core_area_um2,22518.7
ssu_slice,die_area_um2,23912.5
ssu_slice,excepted_endpoints,0
ssu_slice,exceptions,7
ssu_slice,hold_slack_ns,0.003218
ssu_slice,period_ns,0.727
ssu_slice,power_mw,114.111
ssu_slice,setup_slack_ns,0.000939
ssu_slice,synth_cells,50044
ssu_slice,timed_endpoints,83972
ssu_slice,wire_length_um,485406

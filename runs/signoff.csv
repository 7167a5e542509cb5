name,figure,value
tmu_tile,bench_header_interval_cycles,11
tmu_tile,cell_area_um2,5311.07
tmu_tile,core_area_um2,7934
tmu_tile,die_area_um2,8521.69
tmu_tile,excepted_endpoints,0
tmu_tile,exceptions,5
tmu_tile,hold_slack_ns,0.003108
tmu_tile,period_ns,1.176
tmu_tile,power_mw,0.886554
tmu_tile,setup_slack_ns,0.016683
tmu_tile,synth_cells,23148
tmu_tile,timed_endpoints,54956
tmu_tile,wire_length_um,237035
tmu_top,bench_header_interval_cycles,11
tmu_top,cell_area_um2,2854.73
tmu_top,core_area_um2,93789.9
tmu_top,die_area_um2,98992.4
tmu_top,excepted_endpoints,892
tmu_top,exceptions,20
tmu_top,hold_slack_ns,0.003495
tmu_top,max_delays_ns,1.176
tmu_top,multicycles,15
tmu_top,period_ns,1.176
tmu_top,power_mw,31.4745
tmu_top,setup_slack_ns,0.001774
tmu_top,synth_cells,15384
tmu_top,timed_endpoints,29742
tmu_top,wire_length_um,396850

name,figure,value
mvi,bench_cycles,5203
mvi,bench_first_result_cycles,14
mvi,bench_results_per_cycle,3.74
mvi,cell_area_um2,17628
mvi,core_area_um2,46855.3
mvi,die_area_um2,49182.5
mvi,excepted_endpoints,7204
mvi,exceptions,16
mvi,hold_slack_ns,0.00873
mvi,max_delays_ns,15.714
mvi,period_ns,0.714
mvi,power_mw,157.093
mvi,setup_slack_ns,0.011252
mvi,synth_cells,102982
mvi,timed_endpoints,88535
mvi,wire_length_um,912567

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
mvi_1600,bench_cycles,5168
mvi_1600,bench_first_result_cycles,14
mvi_1600,bench_results_per_cycle,3.8
mvi_1600,cell_area_um2,17923.5
mvi_1600,core_area_um2,46855.3
mvi_1600,die_area_um2,49182.5
mvi_1600,excepted_endpoints,9346
mvi_1600,exceptions,16
mvi_1600,hold_slack_ns,0.00941
mvi_1600,logic_power_mw,66.603
mvi_1600,max_delays_ns,15.625
mvi_1600,period_ns,0.625
mvi_1600,power_mw,164.385
mvi_1600,setup_slack_ns,0.01192
mvi_1600,synth_cells,95896
mvi_1600,timed_endpoints,95502
mvi_1600,wire_length_um,929963
mvi_eco1,bench_cycles,5203
mvi_eco1,bench_first_result_cycles,14
mvi_eco1,bench_results_per_cycle,3.74
mvi_eco1,cell_area_um2,18589.5
mvi_eco1,core_area_um2,46855.3
mvi_eco1,die_area_um2,49182.5
mvi_eco1,excepted_endpoints,9254
mvi_eco1,exceptions,16
mvi_eco1,hold_slack_ns,0.009859
mvi_eco1,max_delays_ns,15.714
mvi_eco1,period_ns,0.714
mvi_eco1,power_mw,160.765
mvi_eco1,setup_slack_ns,0.004692
mvi_eco1,synth_cells,110154
mvi_eco1,timed_endpoints,93320
mvi_eco1,wire_length_um,969402

name,figure,value
ddc_lane,bench_cycles_per_word,39.97
ddc_lane,bench_idle_from_ns,7198.2
ddc_lane,bench_idle_to_ns,11233
ddc_lane,bench_load_from_ns,5311.4
ddc_lane,bench_load_to_ns,10840.4
ddc_lane,cell_area_um2,6232.19
ddc_lane,core_area_um2,10749.5
ddc_lane,die_area_um2,11213.3
ddc_lane,excepted_endpoints,14250
ddc_lane,exceptions,25
ddc_lane,hold_slack_ns,0.009163
ddc_lane,max_delays_ns,6.3638
ddc_lane,multicycles,0
ddc_lane,period_ns,0.8138
ddc_lane,power_mw,14.6791
ddc_lane,setup_slack_ns,0.017348
ddc_lane,synth_cells,32616
ddc_lane,timed_endpoints,37989
ddc_lane,wire_length_um,157700
fribourg_ddc,bench_cycles_per_word,4
fribourg_ddc,bench_idle_from_ns,17218.1
fribourg_ddc,bench_idle_to_ns,18270.9
fribourg_ddc,bench_load_from_ns,6642.7
fribourg_ddc,bench_load_to_ns,7804.4
fribourg_ddc,cell_area_um2,3039.29
fribourg_ddc,core_area_um2,199985
fribourg_ddc,die_area_um2,202226
fribourg_ddc,excepted_endpoints,8489
fribourg_ddc,exceptions,27
fribourg_ddc,hold_slack_ns,0.01205
fribourg_ddc,max_delays_ns,7.3448
fribourg_ddc,multicycles,0
fribourg_ddc,period_ns,0.8138
fribourg_ddc,power_mw,189.134
fribourg_ddc,setup_slack_ns,0.065361
fribourg_ddc,synth_cells,15348
fribourg_ddc,timed_endpoints,18575
fribourg_ddc,wire_length_um,368585

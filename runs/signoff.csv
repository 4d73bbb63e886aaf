name,figure,value
damson_eq-base,bench_channel_msym_per_s,7.001
damson_eq-base,cell_area_um2,1.10017e+06
damson_eq-base,core_area_um2,4.80687e+06
damson_eq-base,die_area_um2,4.87457e+06
damson_eq-base,excepted_endpoints,16584
damson_eq-base,exceptions,36
damson_eq-base,hold_slack_ns,0.021748
damson_eq-base,max_delays_ns,40.142
damson_eq-base,period_ns,7.142
damson_eq-base,power_mw,159.964
damson_eq-base,setup_slack_ns,0.107634
damson_eq-base,synth_cells,97794
damson_eq-base,timed_endpoints,46650
damson_eq-base,wire_length_um,4.41143e+06
damson_eq-eco,bench_channel_msym_per_s,7.001
damson_eq-eco,cell_area_um2,1.10249e+06
damson_eq-eco,core_area_um2,4.80687e+06
damson_eq-eco,die_area_um2,4.87457e+06
damson_eq-eco,excepted_endpoints,16616
damson_eq-eco,exceptions,36
damson_eq-eco,hold_slack_ns,0.021748
damson_eq-eco,max_delays_ns,40.142
damson_eq-eco,period_ns,7.142
damson_eq-eco,power_mw,160
damson_eq-eco,setup_slack_ns,0.107177
damson_eq-eco,synth_cells,98509
damson_eq-eco,timed_endpoints,46722
damson_eq-eco,wire_length_um,4.43732e+06
damson_eq-eco2,bench_channel_msym_per_s,7.001
damson_eq-eco2,cell_area_um2,1.10111e+06
damson_eq-eco2,core_area_um2,4.80687e+06
damson_eq-eco2,die_area_um2,4.87457e+06
damson_eq-eco2,excepted_endpoints,16600
damson_eq-eco2,exceptions,36
damson_eq-eco2,hold_slack_ns,0.021748
damson_eq-eco2,max_delays_ns,40.142
damson_eq-eco2,period_ns,7.142
damson_eq-eco2,power_mw,159.984
damson_eq-eco2,setup_slack_ns,0.107357
damson_eq-eco2,synth_cells,97661
damson_eq-eco2,timed_endpoints,46674
damson_eq-eco2,wire_length_um,4.42533e+06

name,figure,value
pnce,bench_cycles_per_symbol,5253
pnce,bench_lanes,2
pnce,bench_register_cycles,7
pnce,cell_area_um2,868798
pnce,core_area_um2,1.98928e+06
pnce,die_area_um2,2.05035e+06
pnce,die_aspect,1.57685
pnce,excepted_endpoints,186
pnce,exceptions,17
pnce,hold_slack_ns,0.084937
pnce,max_delays_ns,67.272
pnce,period_ns,7.272
pnce,power_mw,59.6999
pnce,setup_slack_ns,0.375601
pnce,symbol_cycle_margin,297
pnce,synth_cells,94393
pnce,timed_endpoints,22743
pnce,wire_length_um,3.42766e+06
pnce_eco1,bench_cycles_per_symbol,5253
pnce_eco1,bench_lanes,2
pnce_eco1,bench_register_cycles,7
pnce_eco1,cell_area_um2,939322
pnce_eco1,core_area_um2,1.98928e+06
pnce_eco1,die_area_um2,2.05035e+06
pnce_eco1,die_aspect,1.57685
pnce_eco1,excepted_endpoints,170
pnce_eco1,exceptions,17
pnce_eco1,hold_slack_ns,0.083241
pnce_eco1,max_delays_ns,67.272
pnce_eco1,period_ns,7.272
pnce_eco1,power_mw,81.0088
pnce_eco1,setup_slack_ns,0.314743
pnce_eco1,symbol_cycle_margin,297
pnce_eco1,synth_cells,100604
pnce_eco1,timed_endpoints,22552
pnce_eco1,wire_length_um,3.73681e+06
pnce_eco2,bench_cycles_per_symbol,5253
pnce_eco2,bench_lanes,2
pnce_eco2,bench_register_cycles,7
pnce_eco2,cell_area_um2,882706
pnce_eco2,core_area_um2,1.98928e+06
pnce_eco2,die_area_um2,2.05035e+06
pnce_eco2,die_aspect,1.57685
pnce_eco2,excepted_endpoints,170
pnce_eco2,exceptions,17
pnce_eco2,hold_slack_ns,0.073497
pnce_eco2,max_delays_ns,67.272
pnce_eco2,period_ns,7.272
pnce_eco2,power_mw,60.9416
pnce_eco2,setup_slack_ns,0.215492
pnce_eco2,symbol_cycle_margin,297
pnce_eco2,synth_cells,93932
pnce_eco2,timed_endpoints,22704
pnce_eco2,wire_length_um,3.62746e+06

name,figure,value
hsr_bank,bench_fill_to_warp_cycles,16
hsr_bank,bench_sustained_records_per_cycle,4
hsr_bank,cell_area_um2,3932.42
hsr_bank,core_area_um2,10848.8
hsr_bank,die_area_um2,10848.8
hsr_bank,excepted_endpoints,0
hsr_bank,exceptions,1
hsr_bank,hold_slack_ns,0.008784
hsr_bank,liberty_power_mw,20.7318
hsr_bank,period_ns,1.176
hsr_bank,power_mw,38.7318
hsr_bank,setup_slack_ns,0.060238
hsr_bank,synth_cells,22680
hsr_bank,timed_endpoints,27069
hsr_bank,wire_length_um,276963
hsr_top,bench_fill_to_warp_cycles,16
hsr_top,bench_sustained_records_per_cycle,4
hsr_top,cell_area_um2,3242.33
hsr_top,core_area_um2,52828.9
hsr_top,die_area_um2,52828.9
hsr_top,excepted_endpoints,0
hsr_top,exceptions,1
hsr_top,hold_slack_ns,0.00915
hsr_top,period_ns,1.176
hsr_top,power_mw,161.85
hsr_top,setup_slack_ns,0.0048
hsr_top,synth_cells,12395
hsr_top,timed_endpoints,23588
hsr_top,wire_length_um,357269
hsr_top-eco1,bench_fill_to_warp_cycles,16
hsr_top-eco1,bench_sustained_records_per_cycle,4
hsr_top-eco1,cell_area_um2,3195.63
hsr_top-eco1,core_area_um2,52828.9
hsr_top-eco1,die_area_um2,52828.9
hsr_top-eco1,excepted_endpoints,0
hsr_top-eco1,exceptions,1
hsr_top-eco1,hold_slack_ns,0.011129
hsr_top-eco1,period_ns,1.176
hsr_top-eco1,power_mw,255.713
hsr_top-eco1,setup_slack_ns,0.021524
hsr_top-eco1,synth_cells,12340
hsr_top-eco1,timed_endpoints,23588
hsr_top-eco1,wire_length_um,358231

name,figure,value
hsr_bank,bench_fill_to_warp_cycles,16
hsr_bank,bench_sustained_records_per_cycle,4
hsr_bank,cell_area_um2,3968.31
hsr_bank,core_area_um2,10848.8
hsr_bank,die_area_um2,10848.8
hsr_bank,excepted_endpoints,0
hsr_bank,exceptions,1
hsr_bank,hold_slack_ns,0.007052
hsr_bank,liberty_power_mw,20.673
hsr_bank,period_ns,1.176
hsr_bank,power_mw,38.673
hsr_bank,setup_slack_ns,0.068512
hsr_bank,synth_cells,22680
hsr_bank,timed_endpoints,27069
hsr_bank,wire_length_um,274767
hsr_top,bench_fill_to_warp_cycles,16
hsr_top,bench_sustained_records_per_cycle,4
hsr_top,cell_area_um2,3249.34
hsr_top,core_area_um2,52828.9
hsr_top,die_area_um2,52828.9
hsr_top,excepted_endpoints,0
hsr_top,exceptions,1
hsr_top,hold_slack_ns,0.011098
hsr_top,period_ns,1.176
hsr_top,power_mw,161.803
hsr_top,setup_slack_ns,0.026995
hsr_top,synth_cells,12605
hsr_top,timed_endpoints,23588
hsr_top,wire_length_um,357533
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
hsr_top-eco2,bench_fill_to_warp_cycles,16
hsr_top-eco2,bench_sustained_records_per_cycle,4
hsr_top-eco2,cell_area_um2,3249.34
hsr_top-eco2,core_area_um2,52828.9
hsr_top-eco2,die_area_um2,52828.9
hsr_top-eco2,excepted_endpoints,0
hsr_top-eco2,exceptions,1
hsr_top-eco2,hold_slack_ns,0.011098
hsr_top-eco2,period_ns,1.176
hsr_top-eco2,power_mw,161.803
hsr_top-eco2,setup_slack_ns,0.02742
hsr_top-eco2,synth_cells,12592
hsr_top-eco2,timed_endpoints,23588
hsr_top-eco2,wire_length_um,357672

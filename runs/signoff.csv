name,figure,value
hsr_bank,bench_directory_ways,4
hsr_bank,bench_fill_to_warp_cycles,16
hsr_bank,bench_sustained_records_per_cycle,4
hsr_bank,cell_area_um2,4093.73
hsr_bank,core_area_um2,10848.8
hsr_bank,die_area_um2,10848.8
hsr_bank,excepted_endpoints,8
hsr_bank,exceptions,2
hsr_bank,hold_slack_ns,0.009491
hsr_bank,liberty_power_mw,21.0271
hsr_bank,period_ns,1.176
hsr_bank,power_mw,39.0271
hsr_bank,setup_slack_ns,0.120639
hsr_bank,synth_cells,22657
hsr_bank,timed_endpoints,27061
hsr_bank,wire_length_um,287106
hsr_bank-950,bench_directory_ways,4
hsr_bank-950,bench_fill_to_warp_cycles,16
hsr_bank-950,bench_sustained_records_per_cycle,4
hsr_bank-950,cell_area_um2,4093.73
hsr_bank-950,core_area_um2,10848.8
hsr_bank-950,die_area_um2,10848.8
hsr_bank-950,excepted_endpoints,8
hsr_bank-950,exceptions,2
hsr_bank-950,hold_slack_ns,0.009491
hsr_bank-950,liberty_power_mw,23.32
hsr_bank-950,period_ns,1.052
hsr_bank-950,power_mw,43.48
hsr_bank-950,setup_slack_ns,0.057829
hsr_bank-950,synth_cells,22657
hsr_bank-950,timed_endpoints,27061
hsr_bank-950,wire_length_um,287106
hsr_bank-w8,bench_directory_ways,8
hsr_bank-w8,bench_fill_to_warp_cycles,16
hsr_bank-w8,bench_sustained_records_per_cycle,4
hsr_bank-w8,cell_area_um2,6273.45
hsr_bank-w8,core_area_um2,16686.1
hsr_bank-w8,die_area_um2,16686.1
hsr_bank-w8,excepted_endpoints,8
hsr_bank-w8,exceptions,2
hsr_bank-w8,hold_slack_ns,0.00925
hsr_bank-w8,liberty_power_mw,31.581
hsr_bank-w8,period_ns,1.176
hsr_bank-w8,power_mw,55.581
hsr_bank-w8,setup_slack_ns,0.042382
hsr_bank-w8,synth_cells,35601
hsr_bank-w8,timed_endpoints,39329
hsr_bank-w8,wire_length_um,450127
hsr_top,bench_directory_ways,4
hsr_top,bench_fill_to_warp_cycles,16
hsr_top,bench_sustained_records_per_cycle,4
hsr_top,cell_area_um2,3159.44
hsr_top,core_area_um2,52828.9
hsr_top,die_area_um2,52828.9
hsr_top,excepted_endpoints,40
hsr_top,exceptions,2
hsr_top,hold_slack_ns,0.005676
hsr_top,period_ns,1.176
hsr_top,power_mw,163.281
hsr_top,setup_slack_ns,0.074644
hsr_top,synth_cells,12329
hsr_top,timed_endpoints,23531
hsr_top,wire_length_um,357518
hsr_top-950,bench_directory_ways,4
hsr_top-950,bench_fill_to_warp_cycles,16
hsr_top-950,bench_sustained_records_per_cycle,4
hsr_top-950,cell_area_um2,3159.44
hsr_top-950,core_area_um2,52828.9
hsr_top-950,die_area_um2,52828.9
hsr_top-950,excepted_endpoints,40
hsr_top-950,exceptions,2
hsr_top-950,hold_slack_ns,0.005676
hsr_top-950,period_ns,1.052
hsr_top-950,power_mw,181.935
hsr_top-950,setup_slack_ns,0.049567
hsr_top-950,synth_cells,12329
hsr_top-950,timed_endpoints,23531
hsr_top-950,wire_length_um,357518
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
hsr_top-w8,bench_directory_ways,8
hsr_top-w8,bench_fill_to_warp_cycles,16
hsr_top-w8,bench_sustained_records_per_cycle,4
hsr_top-w8,cell_area_um2,3218.08
hsr_top-w8,core_area_um2,78263.5
hsr_top-w8,die_area_um2,78263.5
hsr_top-w8,excepted_endpoints,40
hsr_top-w8,exceptions,2
hsr_top-w8,hold_slack_ns,0.006142
hsr_top-w8,period_ns,1.176
hsr_top-w8,power_mw,229.325
hsr_top-w8,setup_slack_ns,0.025428
hsr_top-w8,synth_cells,12556
hsr_top-w8,timed_endpoints,23531
hsr_top-w8,wire_length_um,409374

name,figure,value
artvin_chip,bench_code_chips,1023
artvin_chip,bench_lanes,6
artvin_chip,bench_map_cycles,87978
artvin_chip,cell_area_um2,1.04982e+06
artvin_chip,core_area_um2,4.48084e+06
artvin_chip,die_area_um2,8.16816e+06
artvin_chip,excepted_endpoints,35636
artvin_chip,exceptions,13
artvin_chip,hold_slack_ns,0.058756
artvin_chip,max_delays_ns,10
artvin_chip,multicycles,3
artvin_chip,period_ns,10
artvin_chip,power_mw,60.0312
artvin_chip,search_map_margin,29
artvin_chip,setup_slack_ns,0.234548
artvin_chip,synth_cells,52186
artvin_chip,timed_endpoints,59321
artvin_chip,wire_length_um,3.438e+06
artvin_chip_125,bench_code_chips,1023
artvin_chip_125,bench_lanes,6
artvin_chip_125,bench_map_cycles,87978
artvin_chip_125,cell_area_um2,1.11482e+06
artvin_chip_125,core_area_um2,4.60978e+06
artvin_chip_125,die_area_um2,8.34193e+06
artvin_chip_125,excepted_endpoints,20752
artvin_chip_125,exceptions,13
artvin_chip_125,hold_slack_ns,0.02848
artvin_chip_125,max_delays_ns,8
artvin_chip_125,multicycles,3
artvin_chip_125,period_ns,8
artvin_chip_125,power_mw,77.3199
artvin_chip_125,search_map_margin,29
artvin_chip_125,setup_slack_ns,0.048158
artvin_chip_125,synth_cells,55095
artvin_chip_125,timed_endpoints,60942
artvin_chip_125,wire_length_um,3.71075e+06
artvin_chip_compact,bench_code_chips,1023
artvin_chip_compact,bench_lanes,6
artvin_chip_compact,bench_map_cycles,87978
artvin_chip_compact,cell_area_um2,1.05804e+06
artvin_chip_compact,core_area_um2,3.07624e+06
artvin_chip_compact,die_area_um2,6.25e+06
artvin_chip_compact,excepted_endpoints,35808
artvin_chip_compact,exceptions,13
artvin_chip_compact,hold_slack_ns,0.054058
artvin_chip_compact,max_delays_ns,10
artvin_chip_compact,multicycles,3
artvin_chip_compact,period_ns,10
artvin_chip_compact,power_mw,59.5066
artvin_chip_compact,search_map_margin,29
artvin_chip_compact,setup_slack_ns,0.440383
artvin_chip_compact,synth_cells,52629
artvin_chip_compact,timed_endpoints,59521
artvin_chip_compact,wire_length_um,3.32965e+06
artvin_chip_eco1,bench_code_chips,1023
artvin_chip_eco1,bench_lanes,6
artvin_chip_eco1,bench_map_cycles,87978
artvin_chip_eco1,cell_area_um2,1.05569e+06
artvin_chip_eco1,core_area_um2,4.48084e+06
artvin_chip_eco1,die_area_um2,8.16816e+06
artvin_chip_eco1,excepted_endpoints,35798
artvin_chip_eco1,exceptions,13
artvin_chip_eco1,hold_slack_ns,0.058756
artvin_chip_eco1,max_delays_ns,10
artvin_chip_eco1,multicycles,3
artvin_chip_eco1,period_ns,10
artvin_chip_eco1,power_mw,60.2092
artvin_chip_eco1,search_map_margin,29
artvin_chip_eco1,setup_slack_ns,0.236563
artvin_chip_eco1,synth_cells,52637
artvin_chip_eco1,timed_endpoints,59510
artvin_chip_eco1,wire_length_um,3.50966e+06
artvin_chip_eco2,bench_code_chips,1023
artvin_chip_eco2,bench_lanes,6
artvin_chip_eco2,bench_map_cycles,87978
artvin_chip_eco2,cell_area_um2,1.06701e+06
artvin_chip_eco2,core_area_um2,4.48084e+06
artvin_chip_eco2,die_area_um2,8.16816e+06
artvin_chip_eco2,excepted_endpoints,35798
artvin_chip_eco2,exceptions,13
artvin_chip_eco2,hold_slack_ns,0.058756
artvin_chip_eco2,max_delays_ns,10
artvin_chip_eco2,multicycles,3
artvin_chip_eco2,period_ns,10
artvin_chip_eco2,power_mw,60.2125
artvin_chip_eco2,search_map_margin,29
artvin_chip_eco2,setup_slack_ns,0.237194
artvin_chip_eco2,synth_cells,52637
artvin_chip_eco2,timed_endpoints,59510
artvin_chip_eco2,wire_length_um,3.51998e+06
artvin_chip_eco3,bench_code_chips,1023
artvin_chip_eco3,bench_lanes,6
artvin_chip_eco3,bench_map_cycles,87978
artvin_chip_eco3,cell_area_um2,1.06701e+06
artvin_chip_eco3,core_area_um2,4.48084e+06
artvin_chip_eco3,die_area_um2,8.16816e+06
artvin_chip_eco3,excepted_endpoints,35804
artvin_chip_eco3,exceptions,13
artvin_chip_eco3,hold_slack_ns,0.058756
artvin_chip_eco3,max_delays_ns,10
artvin_chip_eco3,multicycles,3
artvin_chip_eco3,period_ns,10
artvin_chip_eco3,power_mw,60.2198
artvin_chip_eco3,search_map_margin,29
artvin_chip_eco3,setup_slack_ns,0.237256
artvin_chip_eco3,synth_cells,52629
artvin_chip_eco3,timed_endpoints,59517
artvin_chip_eco3,wire_length_um,3.52086e+06

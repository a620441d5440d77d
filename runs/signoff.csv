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
artvin_chip_125,cell_area_um2,1.11125e+06
artvin_chip_125,core_area_um2,4.60978e+06
artvin_chip_125,die_area_um2,8.34193e+06
artvin_chip_125,excepted_endpoints,20824
artvin_chip_125,exceptions,13
artvin_chip_125,hold_slack_ns,0.091917
artvin_chip_125,max_delays_ns,8
artvin_chip_125,multicycles,3
artvin_chip_125,period_ns,8
artvin_chip_125,power_mw,76.5263
artvin_chip_125,search_map_margin,29
artvin_chip_125,setup_slack_ns,0.091774
artvin_chip_125,synth_cells,55020
artvin_chip_125,timed_endpoints,61117
artvin_chip_125,wire_length_um,3.7406e+06
artvin_chip_compact,bench_code_chips,1023
artvin_chip_compact,bench_lanes,6
artvin_chip_compact,bench_map_cycles,87978
artvin_chip_compact,cell_area_um2,1.06098e+06
artvin_chip_compact,core_area_um2,3.07624e+06
artvin_chip_compact,die_area_um2,6.25e+06
artvin_chip_compact,excepted_endpoints,35904
artvin_chip_compact,exceptions,13
artvin_chip_compact,hold_slack_ns,0.080099
artvin_chip_compact,max_delays_ns,10
artvin_chip_compact,multicycles,3
artvin_chip_compact,period_ns,10
artvin_chip_compact,power_mw,60.4855
artvin_chip_compact,search_map_margin,29
artvin_chip_compact,setup_slack_ns,0.222687
artvin_chip_compact,synth_cells,52779
artvin_chip_compact,timed_endpoints,59692
artvin_chip_compact,wire_length_um,3.38766e+06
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
artvin_chip_eco4,bench_code_chips,1023
artvin_chip_eco4,bench_lanes,6
artvin_chip_eco4,bench_map_cycles,87978
artvin_chip_eco4,cell_area_um2,1.07215e+06
artvin_chip_eco4,core_area_um2,4.48084e+06
artvin_chip_eco4,die_area_um2,8.16816e+06
artvin_chip_eco4,excepted_endpoints,35904
artvin_chip_eco4,exceptions,13
artvin_chip_eco4,hold_slack_ns,0.082292
artvin_chip_eco4,max_delays_ns,10
artvin_chip_eco4,multicycles,3
artvin_chip_eco4,period_ns,10
artvin_chip_eco4,power_mw,60.4533
artvin_chip_eco4,search_map_margin,29
artvin_chip_eco4,setup_slack_ns,0.052534
artvin_chip_eco4,synth_cells,52779
artvin_chip_eco4,timed_endpoints,59692
artvin_chip_eco4,wire_length_um,3.63195e+06

name,figure,value
lane_aggregator,bench_cycles,9777
lane_aggregator,bench_drain_gbps,408.1
lane_aggregator,bench_power_end_ns,3601
lane_aggregator,bench_power_start_ns,778
lane_aggregator,bench_row_gbps,189.9
lane_aggregator,cell_area_um2,5694.36
lane_aggregator,core_area_um2,27006.3
lane_aggregator,die_area_um2,27727
lane_aggregator,excepted_endpoints,1496
lane_aggregator,exceptions,26
lane_aggregator,hold_slack_ns,0.015066
lane_aggregator,max_delays_ns,2.352
lane_aggregator,period_ns,0.941
lane_aggregator,power_mw,77.5318
lane_aggregator,setup_slack_ns,0.085337
lane_aggregator,synth_cells,27633
lane_aggregator,timed_endpoints,51613
lane_aggregator,wire_length_um,270290
lane_aggregator_compact,bench_cycles,9840
lane_aggregator_compact,bench_drain_gbps,408.1
lane_aggregator_compact,bench_power_end_ns,3601
lane_aggregator_compact,bench_power_start_ns,778
lane_aggregator_compact,bench_row_gbps,189.9
lane_aggregator_compact,cell_area_um2,5846.58
lane_aggregator_compact,core_area_um2,21586.6
lane_aggregator_compact,die_area_um2,22231.4
lane_aggregator_compact,die_aspect,1.29325
lane_aggregator_compact,excepted_endpoints,1522
lane_aggregator_compact,exceptions,28
lane_aggregator_compact,hold_slack_ns,0.014522
lane_aggregator_compact,max_delays_ns,2.352
lane_aggregator_compact,period_ns,0.941
lane_aggregator_compact,power_mw,78.021
lane_aggregator_compact,setup_slack_ns,0.087885
lane_aggregator_compact,synth_cells,27645
lane_aggregator_compact,timed_endpoints,51802
lane_aggregator_compact,wire_length_um,298176
lane_aggregator_eco,bench_cycles,9840
lane_aggregator_eco,bench_drain_gbps,408.1
lane_aggregator_eco,bench_power_end_ns,3601
lane_aggregator_eco,bench_power_start_ns,778
lane_aggregator_eco,bench_row_gbps,189.9
lane_aggregator_eco,cell_area_um2,5722.46
lane_aggregator_eco,core_area_um2,27006.3
lane_aggregator_eco,die_area_um2,27727
lane_aggregator_eco,excepted_endpoints,1508
lane_aggregator_eco,exceptions,26
lane_aggregator_eco,hold_slack_ns,0.015067
lane_aggregator_eco,max_delays_ns,2.352
lane_aggregator_eco,period_ns,0.941
lane_aggregator_eco,power_mw,77.5474
lane_aggregator_eco,setup_slack_ns,0.084751
lane_aggregator_eco,synth_cells,27642
lane_aggregator_eco,timed_endpoints,51772
lane_aggregator_eco,wire_length_um,275118
lane_aggregator_fast,bench_cycles,10237
lane_aggregator_fast,bench_drain_gbps,480
lane_aggregator_fast,bench_power_end_ns,3061
lane_aggregator_fast,bench_power_start_ns,662
lane_aggregator_fast,bench_row_gbps,223.4
lane_aggregator_fast,cell_area_um2,5732.74
lane_aggregator_fast,core_area_um2,27006.3
lane_aggregator_fast,die_area_um2,27727
lane_aggregator_fast,excepted_endpoints,1508
lane_aggregator_fast,exceptions,26
lane_aggregator_fast,hold_slack_ns,0.013017
lane_aggregator_fast,max_delays_ns,4.352
lane_aggregator_fast,period_ns,0.8
lane_aggregator_fast,power_mw,91.0487
lane_aggregator_fast,setup_slack_ns,0.06002
lane_aggregator_fast,synth_cells,27733
lane_aggregator_fast,timed_endpoints,51772
lane_aggregator_fast,wire_length_um,273913
lane_aggregator_metal,bench_cycles,9840
lane_aggregator_metal,bench_drain_gbps,408.1
lane_aggregator_metal,bench_power_end_ns,3601
lane_aggregator_metal,bench_power_start_ns,778
lane_aggregator_metal,bench_row_gbps,189.9
lane_aggregator_metal,cell_area_um2,5809.87
lane_aggregator_metal,core_area_um2,27006.3
lane_aggregator_metal,die_area_um2,27727
lane_aggregator_metal,excepted_endpoints,1520
lane_aggregator_metal,exceptions,26
lane_aggregator_metal,hold_slack_ns,0.011516
lane_aggregator_metal,max_delays_ns,2.352
lane_aggregator_metal,period_ns,0.941
lane_aggregator_metal,power_mw,77.6901
lane_aggregator_metal,setup_slack_ns,0.084529
lane_aggregator_metal,synth_cells,27628
lane_aggregator_metal,timed_endpoints,51787
lane_aggregator_metal,wire_length_um,276858
lane_aggregator_spare,bench_cycles,9840
lane_aggregator_spare,bench_drain_gbps,408.1
lane_aggregator_spare,bench_power_end_ns,3601
lane_aggregator_spare,bench_power_start_ns,778
lane_aggregator_spare,bench_row_gbps,189.9
lane_aggregator_spare,cell_area_um2,5809.87
lane_aggregator_spare,core_area_um2,27006.3
lane_aggregator_spare,die_area_um2,27727
lane_aggregator_spare,excepted_endpoints,1508
lane_aggregator_spare,exceptions,26
lane_aggregator_spare,hold_slack_ns,0.014136
lane_aggregator_spare,max_delays_ns,2.352
lane_aggregator_spare,period_ns,0.941
lane_aggregator_spare,power_mw,77.6893
lane_aggregator_spare,setup_slack_ns,0.084529
lane_aggregator_spare,synth_cells,27642
lane_aggregator_spare,timed_endpoints,51772
lane_aggregator_spare,wire_length_um,276102

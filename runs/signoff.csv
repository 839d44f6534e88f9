name,figure,value
conchos_pcd,bench_id_latency_cycles,671
conchos_pcd,bench_report_interval_cycles,937
conchos_pcd,bench_traffic_end_ns,139951
conchos_pcd,bench_traffic_start_ns,132613
conchos_pcd,cell_area_um2,7780.14
conchos_pcd,core_area_um2,27885.1
conchos_pcd,die_area_um2,31371.5
conchos_pcd,excepted_endpoints,2036
conchos_pcd,exceptions,9
conchos_pcd,hold_slack_ns,0.009176
conchos_pcd,max_delays_ns,1.06667
conchos_pcd,period_ns,1.06667
conchos_pcd,power_mw,22.4385
conchos_pcd,setup_slack_ns,0.041719
conchos_pcd,synth_cells,47051
conchos_pcd,timed_endpoints,47503
conchos_pcd,wire_length_um,395763
conchos_pcd_1g,bench_id_latency_cycles,671
conchos_pcd_1g,bench_report_interval_cycles,937
conchos_pcd_1g,bench_traffic_end_ns,139495
conchos_pcd_1g,bench_traffic_start_ns,132611
conchos_pcd_1g,cell_area_um2,7913.27
conchos_pcd_1g,core_area_um2,27885.1
conchos_pcd_1g,die_area_um2,31371.5
conchos_pcd_1g,excepted_endpoints,2036
conchos_pcd_1g,exceptions,9
conchos_pcd_1g,hold_slack_ns,0.007797
conchos_pcd_1g,max_delays_ns,1
conchos_pcd_1g,period_ns,1
conchos_pcd_1g,power_mw,23.6778
conchos_pcd_1g,setup_slack_ns,0.029732
conchos_pcd_1g,synth_cells,48492
conchos_pcd_1g,timed_endpoints,47501
conchos_pcd_1g,wire_length_um,408032
conchos_pcd_compact,bench_id_latency_cycles,671
conchos_pcd_compact,bench_report_interval_cycles,937
conchos_pcd_compact,bench_traffic_end_ns,139495
conchos_pcd_compact,bench_traffic_start_ns,132611
conchos_pcd_compact,cell_area_um2,7888.3
conchos_pcd_compact,core_area_um2,22644.7
conchos_pcd_compact,die_area_um2,25862.4
conchos_pcd_compact,excepted_endpoints,2036
conchos_pcd_compact,exceptions,9
conchos_pcd_compact,hold_slack_ns,0.006079
conchos_pcd_compact,max_delays_ns,1
conchos_pcd_compact,period_ns,1
conchos_pcd_compact,power_mw,23.6924
conchos_pcd_compact,setup_slack_ns,0.027772
conchos_pcd_compact,synth_cells,48440
conchos_pcd_compact,timed_endpoints,47576
conchos_pcd_compact,wire_length_um,393554
conchos_pcd_eco,bench_id_latency_cycles,671
conchos_pcd_eco,bench_report_interval_cycles,937
conchos_pcd_eco,bench_traffic_end_ns,139951
conchos_pcd_eco,bench_traffic_start_ns,132613
conchos_pcd_eco,cell_area_um2,7780.14
conchos_pcd_eco,core_area_um2,27885.1
conchos_pcd_eco,die_area_um2,31371.5
conchos_pcd_eco,excepted_endpoints,2036
conchos_pcd_eco,exceptions,9
conchos_pcd_eco,hold_slack_ns,0.009176
conchos_pcd_eco,max_delays_ns,1.06667
conchos_pcd_eco,period_ns,1.06667
conchos_pcd_eco,power_mw,22.4386
conchos_pcd_eco,setup_slack_ns,0.041719
conchos_pcd_eco,synth_cells,47220
conchos_pcd_eco,timed_endpoints,47501
conchos_pcd_eco,wire_length_um,395864
conchos_pcd_lanes64,bench_id_latency_cycles,419
conchos_pcd_lanes64,bench_report_interval_cycles,937
conchos_pcd_lanes64,bench_traffic_end_ns,139652
conchos_pcd_lanes64,bench_traffic_start_ns,132613
conchos_pcd_lanes64,cell_area_um2,9288.6
conchos_pcd_lanes64,core_area_um2,27885.1
conchos_pcd_lanes64,die_area_um2,31371.5
conchos_pcd_lanes64,excepted_endpoints,2036
conchos_pcd_lanes64,exceptions,9
conchos_pcd_lanes64,hold_slack_ns,0.001726
conchos_pcd_lanes64,max_delays_ns,1.06667
conchos_pcd_lanes64,period_ns,1.06667
conchos_pcd_lanes64,power_mw,22.5747
conchos_pcd_lanes64,setup_slack_ns,0.040399
conchos_pcd_lanes64,synth_cells,57309
conchos_pcd_lanes64,timed_endpoints,51721
conchos_pcd_lanes64,wire_length_um,591562
conchos_pcd_lanes64_eco,bench_id_latency_cycles,419
conchos_pcd_lanes64_eco,bench_report_interval_cycles,937
conchos_pcd_lanes64_eco,bench_traffic_end_ns,139700
conchos_pcd_lanes64_eco,bench_traffic_start_ns,132661
conchos_pcd_lanes64_eco,cell_area_um2,9376.38
conchos_pcd_lanes64_eco,core_area_um2,27885.1
conchos_pcd_lanes64_eco,die_area_um2,31371.5
conchos_pcd_lanes64_eco,excepted_endpoints,2066
conchos_pcd_lanes64_eco,exceptions,9
conchos_pcd_lanes64_eco,hold_slack_ns,0.006955
conchos_pcd_lanes64_eco,max_delays_ns,1.06667
conchos_pcd_lanes64_eco,period_ns,1.06667
conchos_pcd_lanes64_eco,power_mw,22.5911
conchos_pcd_lanes64_eco,setup_slack_ns,0.040388
conchos_pcd_lanes64_eco,synth_cells,57036
conchos_pcd_lanes64_eco,timed_endpoints,52246
conchos_pcd_lanes64_eco,wire_length_um,620388
conchos_pcd_wide,bench_id_latency_cycles,798
conchos_pcd_wide,bench_report_interval_cycles,937
conchos_pcd_wide,bench_traffic_end_ns,139622
conchos_pcd_wide,bench_traffic_start_ns,132611
conchos_pcd_wide,cell_area_um2,7880.48
conchos_pcd_wide,core_area_um2,21234.5
conchos_pcd_wide,die_area_um2,25862.4
conchos_pcd_wide,excepted_endpoints,2036
conchos_pcd_wide,exceptions,9
conchos_pcd_wide,hold_slack_ns,0.007189
conchos_pcd_wide,max_delays_ns,1
conchos_pcd_wide,period_ns,1
conchos_pcd_wide,power_mw,21.9173
conchos_pcd_wide,setup_slack_ns,0.032663
conchos_pcd_wide,synth_cells,48712
conchos_pcd_wide,timed_endpoints,47306
conchos_pcd_wide,wire_length_um,360083

name,figure,value
edm_chip,bench_fit_cycles,6240
edm_chip,bench_peak_end_ns,733415
edm_chip,bench_peak_start_ns,730865
edm_chip,bench_report_latency_cycles,10240
edm_chip,cell_area_um2,794774
edm_chip,core_area_um2,4.06712e+06
edm_chip,die_area_um2,7.81704e+06
edm_chip,excepted_endpoints,30012
edm_chip,exceptions,20
edm_chip,hold_slack_ns,0.130033
edm_chip,max_delays_ns,10
edm_chip,period_ns,10
edm_chip,power_mw,50.3033
edm_chip,report_latency_spread,0
edm_chip,setup_slack_ns,1.36983
edm_chip,synth_cells,33893
edm_chip,timed_endpoints,89837
edm_chip,wire_length_um,3.04199e+06
edm_chip_1_1,bench_fit_cycles,6240
edm_chip_1_1,bench_peak_end_ns,733415
edm_chip_1_1,bench_peak_start_ns,730865
edm_chip_1_1,bench_report_latency_cycles,10240
edm_chip_1_1,cell_area_um2,815939
edm_chip_1_1,core_area_um2,4.06712e+06
edm_chip_1_1,die_area_um2,7.81704e+06
edm_chip_1_1,excepted_endpoints,30012
edm_chip_1_1,exceptions,20
edm_chip_1_1,hold_slack_ns,0.161985
edm_chip_1_1,max_delays_ns,10
edm_chip_1_1,period_ns,10
edm_chip_1_1,power_mw,50.6687
edm_chip_1_1,report_latency_spread,0
edm_chip_1_1,setup_slack_ns,1.44205
edm_chip_1_1,synth_cells,33893
edm_chip_1_1,timed_endpoints,89837
edm_chip_1_1,wire_length_um,3.06313e+06
edm_chip_1_2,bench_fit_cycles,6240
edm_chip_1_2,bench_peak_end_ns,733415
edm_chip_1_2,bench_peak_start_ns,730865
edm_chip_1_2,bench_report_latency_cycles,10240
edm_chip_1_2,cell_area_um2,815939
edm_chip_1_2,core_area_um2,4.06712e+06
edm_chip_1_2,die_area_um2,7.81704e+06
edm_chip_1_2,excepted_endpoints,30012
edm_chip_1_2,exceptions,20
edm_chip_1_2,hold_slack_ns,0.161985
edm_chip_1_2,max_delays_ns,10
edm_chip_1_2,period_ns,10
edm_chip_1_2,power_mw,50.669
edm_chip_1_2,report_latency_spread,0
edm_chip_1_2,setup_slack_ns,1.44205
edm_chip_1_2,synth_cells,33847
edm_chip_1_2,timed_endpoints,89837
edm_chip_1_2,wire_length_um,3.06363e+06
edm_chip_1_3,bench_fit_cycles,6240
edm_chip_1_3,bench_peak_end_ns,688652
edm_chip_1_3,bench_peak_start_ns,686612
edm_chip_1_3,bench_report_latency_cycles,10240
edm_chip_1_3,cell_area_um2,810665
edm_chip_1_3,core_area_um2,4.06712e+06
edm_chip_1_3,die_area_um2,7.81704e+06
edm_chip_1_3,excepted_endpoints,30004
edm_chip_1_3,exceptions,20
edm_chip_1_3,hold_slack_ns,0.119555
edm_chip_1_3,max_delays_ns,8
edm_chip_1_3,period_ns,8
edm_chip_1_3,power_mw,62.7466
edm_chip_1_3,report_latency_spread,0
edm_chip_1_3,setup_slack_ns,0.02648
edm_chip_1_3,synth_cells,34073
edm_chip_1_3,timed_endpoints,89810
edm_chip_1_3,wire_length_um,2.99875e+06
edm_chip_1_4,bench_fit_cycles,6240
edm_chip_1_4,bench_peak_end_ns,733415
edm_chip_1_4,bench_peak_start_ns,730865
edm_chip_1_4,bench_report_latency_cycles,10240
edm_chip_1_4,bench_second_end_ns,759415
edm_chip_1_4,bench_second_start_ns,756865
edm_chip_1_4,bench_workload_end_ns,1.45074e+06
edm_chip_1_4,bench_workload_start_ns,14939
edm_chip_1_4,cell_area_um2,801725
edm_chip_1_4,core_area_um2,4.06712e+06
edm_chip_1_4,die_area_um2,7.81704e+06
edm_chip_1_4,excepted_endpoints,30042
edm_chip_1_4,exceptions,20
edm_chip_1_4,hold_slack_ns,0.154836
edm_chip_1_4,max_delays_ns,10
edm_chip_1_4,period_ns,10
edm_chip_1_4,power_mw,54.3859
edm_chip_1_4,report_latency_spread,0
edm_chip_1_4,setup_slack_ns,0.676649
edm_chip_1_4,synth_cells,33956
edm_chip_1_4,timed_endpoints,89868
edm_chip_1_4,wire_length_um,3.1138e+06
edm_chip_1_5,bench_fit_cycles,6240
edm_chip_1_5,bench_peak_end_ns,733415
edm_chip_1_5,bench_peak_start_ns,730865
edm_chip_1_5,bench_report_latency_cycles,10240
edm_chip_1_5,bench_second_end_ns,759415
edm_chip_1_5,bench_second_start_ns,756865
edm_chip_1_5,bench_workload_end_ns,1.45074e+06
edm_chip_1_5,bench_workload_start_ns,14939
edm_chip_1_5,cell_area_um2,788493
edm_chip_1_5,core_area_um2,3.04072e+06
edm_chip_1_5,die_area_um2,6.28056e+06
edm_chip_1_5,excepted_endpoints,29804
edm_chip_1_5,exceptions,20
edm_chip_1_5,hold_slack_ns,0.154182
edm_chip_1_5,max_delays_ns,10
edm_chip_1_5,period_ns,10
edm_chip_1_5,power_mw,54.9254
edm_chip_1_5,report_latency_spread,0
edm_chip_1_5,setup_slack_ns,0.852538
edm_chip_1_5,synth_cells,34136
edm_chip_1_5,timed_endpoints,88634
edm_chip_1_5,wire_length_um,2.82658e+06
edm_chip_1_6,bench_fit_cycles,6240
edm_chip_1_6,bench_peak_end_ns,733415
edm_chip_1_6,bench_peak_start_ns,730865
edm_chip_1_6,bench_report_latency_cycles,10240
edm_chip_1_6,bench_second_end_ns,759415
edm_chip_1_6,bench_second_start_ns,756865
edm_chip_1_6,bench_workload_end_ns,1.45074e+06
edm_chip_1_6,bench_workload_start_ns,14939
edm_chip_1_6,cell_area_um2,822413
edm_chip_1_6,core_area_um2,4.06712e+06
edm_chip_1_6,die_area_um2,7.81704e+06
edm_chip_1_6,excepted_endpoints,30844
edm_chip_1_6,exceptions,20
edm_chip_1_6,hold_slack_ns,0.152289
edm_chip_1_6,max_delays_ns,10
edm_chip_1_6,period_ns,10
edm_chip_1_6,power_mw,54.3907
edm_chip_1_6,report_latency_spread,0
edm_chip_1_6,setup_slack_ns,0.627353
edm_chip_1_6,synth_cells,34716
edm_chip_1_6,timed_endpoints,92203
edm_chip_1_6,wire_length_um,3.12463e+06
edm_chip_1_7,bench_fit_cycles,6240
edm_chip_1_7,bench_peak_end_ns,733415
edm_chip_1_7,bench_peak_start_ns,730865
edm_chip_1_7,bench_report_latency_cycles,10240
edm_chip_1_7,bench_second_end_ns,759415
edm_chip_1_7,bench_second_start_ns,756865
edm_chip_1_7,bench_workload_end_ns,1.45074e+06
edm_chip_1_7,bench_workload_start_ns,14939
edm_chip_1_7,cell_area_um2,817540
edm_chip_1_7,core_area_um2,4.06712e+06
edm_chip_1_7,die_area_um2,7.81704e+06
edm_chip_1_7,excepted_endpoints,30446
edm_chip_1_7,exceptions,20
edm_chip_1_7,hold_slack_ns,0.156829
edm_chip_1_7,max_delays_ns,10
edm_chip_1_7,period_ns,10
edm_chip_1_7,power_mw,53.7959
edm_chip_1_7,report_latency_spread,0
edm_chip_1_7,setup_slack_ns,0.644729
edm_chip_1_7,synth_cells,34344
edm_chip_1_7,timed_endpoints,91003
edm_chip_1_7,wire_length_um,3.10598e+06

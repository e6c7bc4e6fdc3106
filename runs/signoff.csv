name,figure,value
osb_slice,bench_busy_end_ns,4627
osb_slice,bench_busy_start_ns,1442
osb_slice,bench_cycles,5305
osb_slice,bench_feed_pct,100
osb_slice,bench_idle_end_ns,2902
osb_slice,bench_idle_start_ns,2013
osb_slice,bench_quiet_end_ns,1918
osb_slice,bench_quiet_start_ns,1028
osb_slice,bench_read_latency,8
osb_slice,cell_area_um2,1516.68
osb_slice,core_area_um2,6737.01
osb_slice,die_area_um2,8631.36
osb_slice,excepted_endpoints,6028
osb_slice,exceptions,3
osb_slice,hold_slack_ns,0.009634
osb_slice,max_delays_ns,4
osb_slice,period_ns,0.889
osb_slice,power_mw,20.3495
osb_slice,setup_slack_ns,0.101358
osb_slice,synth_cells,4988
osb_slice,timed_endpoints,16570
osb_slice,wire_length_um,96483.9
osb_slice_1250,bench_busy_end_ns,4165
osb_slice_1250,bench_busy_start_ns,1298
osb_slice_1250,bench_cycles,5313
osb_slice_1250,bench_feed_pct,100
osb_slice_1250,bench_idle_end_ns,2619
osb_slice_1250,bench_idle_start_ns,1820
osb_slice_1250,bench_quiet_end_ns,1731
osb_slice_1250,bench_quiet_start_ns,932
osb_slice_1250,bench_read_latency,8
osb_slice_1250,cell_area_um2,1516.68
osb_slice_1250,core_area_um2,6737.01
osb_slice_1250,die_area_um2,8631.36
osb_slice_1250,excepted_endpoints,6028
osb_slice_1250,exceptions,3
osb_slice_1250,hold_slack_ns,0.009634
osb_slice_1250,max_delays_ns,4
osb_slice_1250,period_ns,0.8
osb_slice_1250,power_mw,22.5596
osb_slice_1250,setup_slack_ns,0.101358
osb_slice_1250,synth_cells,4988
osb_slice_1250,timed_endpoints,16570
osb_slice_1250,wire_length_um,96483.9
osb_top,bench_busy_end_ns,4627
osb_top,bench_busy_start_ns,1442
osb_top,bench_cycles,5305
osb_top,bench_feed_pct,100
osb_top,bench_idle_end_ns,2902
osb_top,bench_idle_start_ns,2013
osb_top,bench_quiet_end_ns,1918
osb_top,bench_quiet_start_ns,1028
osb_top,bench_read_latency,8
osb_top,cell_area_um2,1296.37
osb_top,core_area_um2,64951.5
osb_top,die_area_um2,66087.4
osb_top,excepted_endpoints,3332
osb_top,exceptions,15
osb_top,hold_slack_ns,0.010061
osb_top,max_delays_ns,7.555
osb_top,period_ns,0.889
osb_top,power_mw,104.816
osb_top,setup_slack_ns,0.105175
osb_top,synth_cells,4823
osb_top,timed_endpoints,15068
osb_top,wire_length_um,201136
osb_top_1250,bench_busy_end_ns,4165
osb_top_1250,bench_busy_start_ns,1298
osb_top_1250,bench_cycles,5313
osb_top_1250,bench_feed_pct,100
osb_top_1250,bench_idle_end_ns,2619
osb_top_1250,bench_idle_start_ns,1820
osb_top_1250,bench_quiet_end_ns,1731
osb_top_1250,bench_quiet_start_ns,932
osb_top_1250,bench_read_latency,8
osb_top_1250,cell_area_um2,1296.37
osb_top_1250,core_area_um2,64951.5
osb_top_1250,die_area_um2,66087.4
osb_top_1250,excepted_endpoints,3332
osb_top_1250,exceptions,15
osb_top_1250,hold_slack_ns,0.010061
osb_top_1250,max_delays_ns,7.466
osb_top_1250,period_ns,0.8
osb_top_1250,power_mw,116.246
osb_top_1250,setup_slack_ns,0.060175
osb_top_1250,synth_cells,4823
osb_top_1250,timed_endpoints,15068
osb_top_1250,wire_length_um,201136
osb_xbar,bench_busy_end_ns,4627
osb_xbar,bench_busy_start_ns,1442
osb_xbar,bench_cycles,5305
osb_xbar,bench_feed_pct,100
osb_xbar,bench_idle_end_ns,2902
osb_xbar,bench_idle_start_ns,2013
osb_xbar,bench_quiet_end_ns,1918
osb_xbar,bench_quiet_start_ns,1028
osb_xbar,bench_read_latency,8
osb_xbar,cell_area_um2,2087.07
osb_xbar,core_area_um2,4531.9
osb_xbar,die_area_um2,4847.19
osb_xbar,excepted_endpoints,6322
osb_xbar,exceptions,3
osb_xbar,hold_slack_ns,0.009942
osb_xbar,max_delays_ns,4
osb_xbar,period_ns,0.889
osb_xbar,power_mw,13.9501
osb_xbar,setup_slack_ns,0.135766
osb_xbar,synth_cells,9276
osb_xbar,timed_endpoints,19785
osb_xbar,wire_length_um,163401
osb_xbar_1250,bench_busy_end_ns,4165
osb_xbar_1250,bench_busy_start_ns,1298
osb_xbar_1250,bench_cycles,5313
osb_xbar_1250,bench_feed_pct,100
osb_xbar_1250,bench_idle_end_ns,2619
osb_xbar_1250,bench_idle_start_ns,1820
osb_xbar_1250,bench_quiet_end_ns,1731
osb_xbar_1250,bench_quiet_start_ns,932
osb_xbar_1250,bench_read_latency,8
osb_xbar_1250,cell_area_um2,2087.07
osb_xbar_1250,core_area_um2,4531.9
osb_xbar_1250,die_area_um2,4847.19
osb_xbar_1250,excepted_endpoints,6322
osb_xbar_1250,exceptions,3
osb_xbar_1250,hold_slack_ns,0.009942
osb_xbar_1250,max_delays_ns,4
osb_xbar_1250,period_ns,0.8
osb_xbar_1250,power_mw,15.4972
osb_xbar_1250,setup_slack_ns,0.135766
osb_xbar_1250,synth_cells,9276
osb_xbar_1250,timed_endpoints,19785
osb_xbar_1250,wire_length_um,163401

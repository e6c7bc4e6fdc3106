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
osb_slice,cell_area_um2,1471.36
osb_slice,core_area_um2,6737.01
osb_slice,die_area_um2,8631.36
osb_slice,excepted_endpoints,5952
osb_slice,exceptions,3
osb_slice,hold_slack_ns,0.007648
osb_slice,max_delays_ns,4
osb_slice,period_ns,0.889
osb_slice,power_mw,20.1534
osb_slice,setup_slack_ns,0.103817
osb_slice,synth_cells,4983
osb_slice,timed_endpoints,16428
osb_slice,wire_length_um,96992.8
osb_top,bench_busy_end_ns,4627
osb_top,bench_busy_start_ns,1442
osb_top,bench_cycles,5305
osb_top,bench_feed_pct,100
osb_top,bench_idle_end_ns,2902
osb_top,bench_idle_start_ns,2013
osb_top,bench_quiet_end_ns,1918
osb_top,bench_quiet_start_ns,1028
osb_top,bench_read_latency,8
osb_top,cell_area_um2,1504.42
osb_top,core_area_um2,64951.5
osb_top,die_area_um2,66087.4
osb_top,excepted_endpoints,3108
osb_top,exceptions,15
osb_top,hold_slack_ns,0.00802
osb_top,max_delays_ns,7.555
osb_top,period_ns,0.889
osb_top,power_mw,106.885
osb_top,setup_slack_ns,0.081523
osb_top,synth_cells,4523
osb_top,timed_endpoints,14628
osb_top,wire_length_um,198885
osb_xbar,bench_busy_end_ns,4627
osb_xbar,bench_busy_start_ns,1442
osb_xbar,bench_cycles,5305
osb_xbar,bench_feed_pct,100
osb_xbar,bench_idle_end_ns,2902
osb_xbar,bench_idle_start_ns,2013
osb_xbar,bench_quiet_end_ns,1918
osb_xbar,bench_quiet_start_ns,1028
osb_xbar,bench_read_latency,8
osb_xbar,cell_area_um2,2430.41
osb_xbar,core_area_um2,4531.9
osb_xbar,die_area_um2,4847.19
osb_xbar,excepted_endpoints,8270
osb_xbar,exceptions,3
osb_xbar,hold_slack_ns,0.009787
osb_xbar,max_delays_ns,4
osb_xbar,period_ns,0.889
osb_xbar,power_mw,15.8617
osb_xbar,setup_slack_ns,0.151854
osb_xbar,synth_cells,10300
osb_xbar,timed_endpoints,24775
osb_xbar,wire_length_um,157066

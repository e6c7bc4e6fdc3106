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
osb_slice,cell_area_um2,1654.44
osb_slice,core_area_um2,6737.01
osb_slice,die_area_um2,8631.36
osb_slice,excepted_endpoints,5952
osb_slice,exceptions,3
osb_slice,hold_slack_ns,0.009492
osb_slice,max_delays_ns,4
osb_slice,period_ns,0.889
osb_slice,power_mw,20.4522
osb_slice,setup_slack_ns,0.068832
osb_slice,synth_cells,4983
osb_slice,timed_endpoints,16428
osb_slice,wire_length_um,108779
osb_xbar,bench_busy_end_ns,4627
osb_xbar,bench_busy_start_ns,1442
osb_xbar,bench_cycles,5305
osb_xbar,bench_feed_pct,100
osb_xbar,bench_idle_end_ns,2902
osb_xbar,bench_idle_start_ns,2013
osb_xbar,bench_quiet_end_ns,1918
osb_xbar,bench_quiet_start_ns,1028
osb_xbar,bench_read_latency,8
osb_xbar,cell_area_um2,2428.08
osb_xbar,core_area_um2,4531.9
osb_xbar,die_area_um2,4847.19
osb_xbar,excepted_endpoints,8270
osb_xbar,exceptions,3
osb_xbar,hold_slack_ns,0.009801
osb_xbar,max_delays_ns,4
osb_xbar,period_ns,0.889
osb_xbar,power_mw,15.663
osb_xbar,setup_slack_ns,0.125399
osb_xbar,synth_cells,10300
osb_xbar,timed_endpoints,24775
osb_xbar,wire_length_um,164873

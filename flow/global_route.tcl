set corners {SS FF}
source flow/load.tcl
source flow/report.tcl
read_db $results/6_1_cts.odb
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
source $setrc_tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $results/6_2_grt_congestion.rpt -verbose
puts "route: global route leaves [count_markers $results/6_2_grt_congestion.rpt] gcell edges over the adjusted capacity"
estimate_parasitics -global_routing
report_corner_slack routed

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so this finds nothing there.
set antennas [check_antennas -report_file $results/6_2_grt_antenna.rpt]
puts "antennas: $antennas nets over the rules"

# REPAIR ON GLOBAL ROUTES
# The routes of the cells that repair adds or moves are brought up to date at the end.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement
global_route -end_incremental
puts "route: repaired global route leaves [count_markers $results/6_2_grt_congestion.rpt] gcell edges over the adjusted capacity"

# JUDGEMENT
# Overflow already stops global_route. A layout that still misses setup by more than route_stop
# after the repair goes back to placement rather than on to detailed routing.
foreach view_corner $corners {
  set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $view_corner] max]]
  if {$slack < -$route_stop} {
    error [format "setup misses by %.1f ps at %s on global routes, over the %.1f ps that detailed routing may take on" \
      [expr {-$slack}] $view_corner $route_stop]
  }
}

# REPORTS
estimate_parasitics -global_routing
report_corner_slack repaired
report_clock_tree repaired
report_design_area
report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 1 > $results/6_2_grt_timing.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $results/6_2_grt_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/6_2_grt_timing.rpt

write_db $results/6_2_grt.odb
write_def $results/6_2_grt.def

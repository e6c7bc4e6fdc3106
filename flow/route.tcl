set corners {SS FF}
source flow/load.tcl
source flow/report.tcl
read_db $results/6_2_grt.odb
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
source $setrc_tcl
set_dont_use $dont_use_cells

# DETAILED ROUTE
detailed_route -output_drc $results/6_3_route_drc.rpt -droute_end_iter 64 -verbose 1
puts "route: [count_markers $results/6_3_route_drc.rpt] violations after detailed route"

# A violation that the first call leaves at a pin or over a block can close in a further call,
# which starts from the wires as they are.
for {set call 2} {$call <= 3 && [count_markers $results/6_3_route_drc.rpt] > 0} {incr call} {
  detailed_route -output_drc $results/6_3_route_drc.rpt -droute_end_iter 64 -verbose 1
  puts "route: [count_markers $results/6_3_route_drc.rpt] violations after detailed route call $call"
}
check_placement

# The extraction below drops the router's patches, so the database is written first.
write_db $results/6_3_route.odb
write_def $results/6_3_route.def

# EXTRACTED TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/6_3_route.spef
read_spef $results/6_3_route.spef
report_corner_slack extracted
report_clock_tree extracted
report_wire_length -summary -detailed_route
report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 1 > $results/6_3_route_timing.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $results/6_3_route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/6_3_route_timing.rpt

set corners {SS FF}
source flow/load.tcl
source flow/report.tcl
read_db $results/6_4_eco.odb
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
source $setrc_tcl

# FILL
# Every gap in the rows gets a filler or decap cell, and every new supply pin its net.
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ROUTING CHECK
drt::check_drc -output_file $results/6_final_drc.rpt
puts "route: [count_markers $results/6_final_drc.rpt] violations with fill"

# FINAL VIEWS
# Fill, decap and tap cells have no logic, so the netlist leaves them out.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $results/6_final.v
write_sdc $results/6_final.sdc

# Ports that no cell reads or drives, whose pins get no wire
set open_ports [open $results/6_final_open_ports.txt w]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    puts $open_ports [$bterm getName]
  }
}
close $open_ports

# EXTRACTED TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_corner_slack final
set failures [report_clock_tree final]
report_wire_length -summary -detailed_route
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $results/6_final_timing.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $results/6_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/6_final_timing.rpt
foreach view_corner $corners {
  puts "clock latency $view_corner"
  report_clock_latency -corner $view_corner -digits 1
}

# CELLS
set cells 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in [concat $fill_cells $tap_cell]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "cells: %d standard cells, %.1f um2, without fill, decap and taps" $cells $cell_area]

if {[llength $failures] > 0} {
  error "clock tree: [join $failures {; }]"
}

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
# Spare cells are counted apart. Every group must still hold the same cells as the first.
set cells 0
set cell_area 0.0
set spares 0
set spare_area 0.0
set spare_contents [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in [concat $fill_cells $tap_cell]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {^spare_g([0-9]+)_(\w+)$} [$inst getName] -> group kind]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
    dict lappend spare_contents $group "$kind [$master getName] [$inst getPlacementStatus] [$inst isDoNotTouch]"
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
}
puts [format "cells: %d standard cells, %.1f um2, without fill, decap, taps and spares" $cells $cell_area]
puts [format "cells: %d spare cells, %.1f um2, in %d groups" $spares $spare_area [dict size $spare_contents]]

set spare_failures {}
if {[dict size $spare_contents] != $spare_groups} {
  lappend spare_failures "[dict size $spare_contents] spare groups, $spare_groups set"
}
if {[dict exists $spare_contents 0]} {
  set first [lsort [dict get $spare_contents 0]]
  dict for {group contents} $spare_contents {
    if {[lsort $contents] ne $first} {
      lappend spare_failures "spare group $group differs from group 0: [lsort $contents]"
    }
  }
  foreach entry $first {
    lassign $entry kind master status held
    if {$status ne "FIRM" || !$held} {
      lappend spare_failures "spare $kind $master is $status, dont_touch $held"
    }
  }
}

if {[llength $failures] > 0} {
  error "clock tree: [join $failures {; }]"
}
if {[llength $spare_failures] > 0} {
  error "spare cells: [join $spare_failures {; }]"
}

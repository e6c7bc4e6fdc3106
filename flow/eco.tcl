set corners {SS FF}
source flow/load.tcl
source flow/report.tcl
read_db $results/6_3_route.odb
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
source $setrc_tcl
set_dont_use $dont_use_cells
# Extraction here would drop the router's patches from the database that this stage writes, so the
# routed stage's own parasitics time it.
read_spef $results/6_3_route.spef
report_corner_slack routed

# Every cell with its master and place, to find what the repair touched
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# REPAIR ON EXTRACTED WIRES
# Cells that the repair adds, resizes or moves lose the wires of all their nets, which global
# routing gives new guides and the detailed router routes again. Nothing is rerouted when every
# check already holds.
set before [cell_places]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement

set block [ord::get_db_block]
set touched [dict create]
dict for {name place} [cell_places] {
  if {[dict exists $before $name] && [dict get $before $name] eq $place} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets to route again"
if {[dict size $touched] > 0} {
  detailed_route -output_drc $results/6_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
  puts "route: [count_markers $results/6_4_eco_drc.rpt] violations after the ECO route"
  # As in the main route, a further call from the wires as they are can close what the first left.
  for {set call 2} {$call <= 3 && [count_markers $results/6_4_eco_drc.rpt] > 0} {incr call} {
    detailed_route -output_drc $results/6_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
    puts "route: [count_markers $results/6_4_eco_drc.rpt] violations after ECO route call $call"
  }
}

# The extraction below drops the router's patches, so the database is written first.
write_db $results/6_4_eco.odb
write_def $results/6_4_eco.def

# REPORTS
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_corner_slack repaired
report_design_area
report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 1 > $results/6_4_eco_timing.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $results/6_4_eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/6_4_eco_timing.rpt

set corners {SS FF}
source flow/load.tcl
source flow/report.tcl
read_db $results/5_place.odb
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
source $setrc_tcl
# Leaves are estimated on M5, whose resistance is a third of the platform's clock wire figure.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE
# The SRAM clock pins sit behind the ICGs of their wrappers, so the builder balances them as gated
# branches of the register tree rather than on a macro tree of their own (checked below).
set options {}
if {[info exists tree_options]} {
  set options $tree_options
}
# The builder's own rule is left off, since each clock net gets its rule below.
clock_tree_synthesis -max_skew $tree_skew -apply_ndr none {*}$options
report_cts

# CLOCK NET RULES
foreach factor [lsort -unique [dict values $clock_spacing]] {
  if {$factor > 1} {
    create_ndr -name clock_spacing_$factor -spacing [list [string map {- :} $clock_layers] *$factor]
  }
}
set ruled [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set name [$net getName]
  switch -glob $name {
    clknet_leaf_* {set role leaf}
    clknet_0_* {set role root}
    clknet_* {set role branch}
    default {set role root}
  }
  set factor [dict get $clock_spacing $role]
  if {$factor > 1} {
    assign_ndr -ndr clock_spacing_$factor -net $name
  }
  dict incr ruled "$role x$factor"
}
dict for {rule count} $ruled {
  puts "clock nets: $count $rule spacing"
}
# The spare flops join the other spares' protection now that the tree stands.
set_dont_touch [get_cells spare_*_flop*]

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the mean register arrival at each corner.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
estimate_parasitics -placement
report_corner_slack tree
set failures [report_clock_tree tree $tree_offset_placed]
if {[llength $failures] > 0} {
  error "clock tree: [join $failures {; }]"
}

# REPAIR
# fakeram inputs ask 50 ps of hold at every corner, so hold is repaired at SS and FF together.
repair_design
repair_timing -setup -setup_margin $setup_margin
if {![info exists tree_hold_repair] || $tree_hold_repair} {
  repair_hold
}
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_corner_slack repaired
report_clock_tree repaired
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 1 > $results/6_1_cts_timing.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $results/6_1_cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/6_1_cts_timing.rpt

write_db $results/6_1_cts.odb
write_def $results/6_1_cts.def

# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]

# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SCAN SHIFT
# Hold scan_en high for shift: every scan flop then takes SI and every clock gate passes its clock.
set_case_analysis 1 [get_ports scan_en]

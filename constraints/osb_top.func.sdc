# CORE CLOCK
create_clock -name core_clk -period 889 [get_ports core_clk]

# FABRIC CLOCK
create_clock -name fab_clk -period 1666 [get_ports fab_clk]

# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

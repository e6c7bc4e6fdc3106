# CORE CLOCK
# The period in ps is the speed grade's, a variable of the mode in each grade's configuration.
create_clock -name core_clk -period $::env(CORE_PERIOD) [get_ports core_clk]

# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

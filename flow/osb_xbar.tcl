# SYNTHESIS
set macro_count {}
set slvt_share_max 0.28
set slvt_leak_price 0.04

# FLOORPLAN
# Die outline in um, frozen with the RTL (doc/spec.rst)
set outline {88.272 54.912}
set utilization 0.50
set signal_layers M2-M6
set clock_layers M4-M6
set macro_halo 2.0

# POWER GRID
set grid_pin_layer M6

# SCAN
set scan_chains 4
set scan_first 0
set scan_chain_limit 1500
set scan_exclude {}
set scan_partitions {}
set scan_not_last {}

# PLACEMENT
set place_density 0.60
# Timed placement keeps the buffers and sizes of its repair passes.
set place_keep_resize 1
# The slice inputs need about 15 ps of hold delay at FF against the registers' mean clock arrival,
# so their port buffers are delay cells, which take the place of the hold buffers behind them.
set delay_ports {slice*_a[*] slice*_b[*]}
set delay_port_cell HB3xp67_ASAP7_75t_L

# SPARE CELLS
# One group per 1,600 placed cells of release 1.2 (15,491), rounded, and at least two a level.
# Each entry lists the cells that its groups go near: the valid pipeline with its clock gates, and
# the rotation select.
set spare_groups 10
set spare_places {
  {valid_s* arr_valid* rst_n_q* u_*_clkgate.u_icg} 4
  {a_select_s5* b_select_s5*} 6
}

# CLOCK TREE
# Insertion delay of the register tree at each corner in ps, the registers' mean arrival from the
# clock port, which the timing model carries to the top, and how far it may stray from the aim. A macro's
# clock pin, with the tree inside a partition, may lie tree_offset from the registers' mean.
set tree_latency {SS 182 FF 102}
set tree_tolerance 15
set tree_offset 30
set tree_offset_placed 30
set tree_skew 30
# Spacing of the clock nets on the clock layers, in multiples of the layer's own, by their place in
# the tree: roots of the tree and of the gated branches, branches, leaf nets at the registers. On the
# routed crossbar before these rules they were 36%, 23% and 3% coupling (runs/clock-ndr.rst).
set clock_spacing {root 3 branch 2 leaf 1}
# The builder's own leaf clusters gave the tree six levels on one placement and seven on another
# (183 and 205 ps at SS). Leaves of up to 40 registers within 60 um keep it at six.
set tree_options {-sink_clustering_size 40 -sink_clustering_max_diameter 60}

# ROUTING
# Share of each signal layer's global routing capacity held back for the detailed router
set route_adjustment 0.25
# Setup miss in ps on global routes beyond which the flow stops before detailed routing (5% of the
# core period)
set route_stop 44

# REPAIR
# Hold keeps 10 ps in hand at every corner: flat timing reads hold inside a block a few ps worse
# than the block alone does.
set setup_margin 20
set hold_margin 10

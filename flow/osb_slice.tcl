# SYNTHESIS
set macro_count {fakeram_256x128 4}
set slvt_share_max 0.28
set slvt_leak_price 0.04

# FLOORPLAN
# Die outline in um, frozen with the RTL (doc/spec.rst)
set outline {99.900 86.400}
set utilization 0.52
set signal_layers M2-M6
set clock_layers M4-M6
set macro_halo 1.0

# POWER GRID
set grid_pin_layer M6

# SCAN
set scan_chains 3
set scan_first 0
set scan_chain_limit 1500
set scan_exclude {}
set scan_partitions {}
set scan_not_last {}

# PLACEMENT
# Macro halos and end caps leave about three quarters of the area outside the SRAMs to the cells,
# so the density the placer aims at stands above the utilization.
set place_density 0.68
# Timed placement keeps the buffers and sizes of its repair passes.
set place_keep_resize 1

# SPARE CELLS
# One group per 1,600 placed cells of release 1.2 (6,484), rounded, and at least two a level.
# Each entry lists the cells that its groups go near: the fill buffer control, the read select and
# the reuse files' write control. The four slices share these cells.
set spare_groups 4
set spare_places {
  {u_fill.tail* u_fill.head* u_fill.g_entry*.u_clkgate.u_icg} 1
  {valid_s* bank_s* *_fetch_s1* *_entry_s* *_select_s3* *_write_s2* pop_*} 2
  {u_reuse_*.g_entry*.u_clkgate.u_icg} 1
}

# CLOCK TREE
# Insertion delay of the register tree at each corner in ps, the registers' mean arrival from the
# clock port, which the timing model carries to the top, and how far it may stray from the aim. A macro's
# clock pin, with the tree inside a partition, may lie tree_offset from the registers' mean.
set tree_latency {SS 200 FF 112}
set tree_tolerance 15
set tree_offset 30
set tree_offset_placed 30
set tree_skew 30
# Tree buffers at most 60 um apart. With the read-select copies and the spare groups of release 1.5
# the builder's default left the registers' mean 27 ps over the insertion aim at SS.
set tree_options {-distance_between_buffers 60}
# Spacing of the clock nets on the clock layers, in multiples of the layer's own, by their place in
# the tree: roots of the tree and of the gated branches, branches, leaf nets at the registers. On the
# routed slice before these rules they were 39%, 38% and 17% coupling (runs/clock-ndr.rst).
set clock_spacing {root 3 branch 3 leaf 2}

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
# Ends of a class that the crosstalk bound moves most get more in repair alone: the class's hold
# shift at the bound with the clock rules in place, plus 3 ps, less the margin above (SRAM write data
# 21.5 ps, inputs 10.9 ps; runs/clock-ndr.rst). Register paths, 18.5 ps, are left out, since nearly
# every scan path of the reuse files would take a hold cell.
set hold_class_margins {macros 11}
set hold_setup_keep 55

# SYNTHESIS
set macro_count {osb_slice 4 osb_xbar 1}
set slvt_share_max 0.28
set slvt_leak_price 0.04

# FLOORPLAN
set signal_layers M2-M7
set clock_layers M4-M7
set channel_max 12.0
set port_band 5.0
set top_m7_pitch 10.8
set macro_halo 1.0

# POWER GRID
set grid_pin_layer M9

# SCAN
set scan_chains 4
set scan_first 16
set scan_chain_limit 1500
set scan_exclude {*rst_sync*}
set scan_partitions {u_slice0 0 u_slice1 3 u_slice2 6 u_slice3 9 u_xbar 12}
set scan_not_last {*.meta*}

# PLACEMENT
set place_density 0.50
# Ports whose buffers stand in the band under the north edge, each under its pin
set band_ports arr_*

# CLOCK TREE
# The top's registers hang below the partitions' insertion delay, so the top states no aim of its
# own. Each partition's clock pin, with the tree inside it, may lie tree_offset from the registers'
# mean, the design target between the levels at SS.
set tree_latency {}
set tree_tolerance 15
set tree_offset 30
set tree_skew 30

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
# The top's route is clean after the main stage. Buffers that the ECO added on nets into slice 0's
# east edge (hold padding, and a slew buffer on fill_chunk[119]) left a short on M7, or a spacing
# marker against the slice's VSS strap at its M6 pin, that further router calls did not close. So
# the top's ECO pads only ends under 5 ps and leaves slew to the repair of the earlier stages; the
# final stage reports any slew or load violation that remains.
set eco_hold_margin 5
set eco_repair_design 0

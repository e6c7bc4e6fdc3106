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
set macro_halo 2.0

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

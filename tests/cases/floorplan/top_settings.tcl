# FLOORPLAN
set signal_layers M2-M7
set clock_layers M4-M7
set macro_halo 2.0
set macro_count {osb_slice 4 osb_xbar 1}
set slvt_share_max 0.28

# SCAN
set scan_chains 4
set scan_first 16
set scan_chain_limit 1500
set scan_exclude {*rst_sync*}
set scan_partitions {u_slice0 0 u_slice1 3 u_slice2 6 u_slice3 9 u_xbar 12}

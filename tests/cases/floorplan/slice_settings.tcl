# FLOORPLAN
set utilization 0.52
set signal_layers M2-M6
set clock_layers M4-M6
set macro_count {fakeram_256x128 4}
set slvt_share_max 0.28

# SCAN
set scan_chains 3
set scan_first 0
set scan_chain_limit 1500
set scan_exclude {}
set scan_partitions {}

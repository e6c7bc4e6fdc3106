# SYNTHESIS
set macro_count {fakeram_256x128 4}
set slvt_share_max 0.28
set slvt_leak_price 0.04

# FLOORPLAN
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

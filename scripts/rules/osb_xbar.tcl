# UTILIZATION
set utilization_target 0.50
set utilization_band 0.03
# The outline was sized at 50% and is kept. Release 1.3 holds each broadcast half once, 1,024 flops
# fewer, and recovers repair cells, which leaves the placed crossbar at about 45%.
set utilization_floor 0.42
set slvt_share_max 0.28

# KEEP-OUTS
# Used only where the flow's settings give no macro_halo
set macro_halo 2.0

# MACROS
set macro_count {}
set macro_orientation {}
set macro_facing {}
set macro_places {}

# PINS
# The control inputs come from the top's centre, south of the crossbar.
set pin_sides {
  arr_* north
  slice0_* west
  slice1_* east
  slice2_* south
  slice3_* south
  in_* south
  core_* south
  scan_* south
}
set pin_parts {
  slice2_* western
  slice3_* eastern
}
set pin_order {
  north {arr_q0_a arr_q0_b arr_q1_a arr_q1_b arr_q2_a arr_q2_b arr_q3_a arr_q3_b}
}

# SCAN
set scan_stitched 1
set scan_own_chains {0 3}
set scan_partition_chains {}
set scan_chain_limit 1500
set scan_unscanned {}

# LAYERS
set top_routing_layer M6
set top_supply_layer M6

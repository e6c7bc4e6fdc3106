# UTILIZATION
# The top has no band: its outline follows from the partitions and the channels.
set utilization_target {}
set slvt_share_max 0.28

# KEEP-OUTS
# Used only where the flow's settings give no macro_halo
set macro_halo 2.0

# PARTITIONS
# The crossbar's north edge may lie below the die edge by the port buffer band (about 5 um)
# and the core margin.
set macro_count {osb_slice 4 osb_xbar 1}
set macro_orientation {
  u_slice0 R0
  u_slice1 MY
  u_slice2 R0
  u_slice3 MY
  u_xbar R0
}
set macro_facing {}
set macro_places {
  {u_slice0 half west}
  {u_slice0 half north}
  {u_slice1 half east}
  {u_slice1 half north}
  {u_slice2 half west}
  {u_slice2 half south}
  {u_slice3 half east}
  {u_slice3 half south}
  {u_xbar edge north 7.0}
}

# PINS
set pin_sides {
  arr_* north
  fill_* south
  cmd_* west
  ahb_* west
  scan_* west
  core_clk west
  fab_clk west
  *_rst_n west
}
set pin_parts {}
set pin_order {
  north {arr_q0_a arr_q0_b arr_q1_a arr_q1_b arr_q2_a arr_q2_b arr_q3_a arr_q3_b}
}

# SCAN
set scan_stitched 1
set scan_own_chains {16 19}
set scan_partition_chains {
  u_slice0 {0 2}
  u_slice1 {3 5}
  u_slice2 {6 8}
  u_slice3 {9 11}
  u_xbar {12 15}
}
set scan_chain_limit 1500
set scan_unscanned {*rst_sync*}

# LAYERS
set top_routing_layer M7
set top_supply_layer M9

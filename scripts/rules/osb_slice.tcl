# UTILIZATION
set utilization_target 0.52
set utilization_band 0.03
set slvt_share_max 0.28

# KEEP-OUTS
# Used only where the flow's settings give no macro_halo
set macro_halo 1.0

# MACROS
# Ping and pong of one operand face each other across a channel: MY turns the SRAM's pins east.
set macro_count {fakeram_256x128 4}
set macro_orientation {
  u_sram_a_ping.* MY
  u_sram_a_pong.* R0
  u_sram_b_ping.* MY
  u_sram_b_pong.* R0
}
set macro_facing {
  {u_sram_a_ping.* u_sram_a_pong.*}
  {u_sram_b_ping.* u_sram_b_pong.*}
}
set macro_places {}

# PINS
set pin_sides {* east}
set pin_parts {
  out_a* upper
  out_b* upper
  fill_* lower
  rd_* lower
}
set pin_order {}

# SCAN
set scan_stitched 1
set scan_own_chains {0 2}
set scan_partition_chains {}
set scan_chain_limit 1500
set scan_unscanned {}

# LAYERS
set top_routing_layer M6
set top_supply_layer M6

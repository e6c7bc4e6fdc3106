# SYNTHESIS
set macro_count {osb_slice 4 osb_xbar 1}
set slvt_share_max 0.28
set slvt_leak_price 0.04

# FLOORPLAN
# Die outline in um, frozen with the RTL (doc/spec.rst)
set outline {314.208 210.330}
set signal_layers M2-M7
set clock_layers M4-M7
set channel_max 12.0
set port_band 5.0
set top_m7_pitch 10.8
set macro_halo 1.0

# POWER GRID
set grid_pin_layer M9
# M8 and M9 mesh pitch in um. At 21.6 um the drop reached 1.81% of the 2% share at 1,125 MHz, and the
# 1,250 MHz grade draws about a tenth more, so the mesh runs at half that pitch.
set top_mesh_pitch 10.8

# SCAN
set scan_chains 4
set scan_first 16
set scan_chain_limit 1500
set scan_exclude {*rst_sync*}
set scan_partitions {u_slice0 0 u_slice1 3 u_slice2 6 u_slice3 9 u_xbar 12}
set scan_not_last {*.meta*}

# PLACEMENT
set place_density 0.50
# Timed placement keeps none of its repair passes. On the top they buffered the long nets between
# the partitions while the cells were still moving, 1,717 buffers in release 1.2 that later repair
# did not take back (runs/power-recovery.rst). The repair after placement buffers the settled nets.
set place_keep_resize 0
# Nets into and over the partitions are not buffered against noise beyond their slew limits, which
# the constraints set (runs/power-recovery.rst).
set block_net_cures 0
# Ports whose buffers stand in the band under the north edge, each under its pin
set band_ports arr_*
# The fill inputs need about 50 ps of hold delay at FF against the registers' mean clock arrival
# (runs/hold-classes.rst). Their port buffers are the largest delay cell, so that repair adds at most
# one hold buffer behind each. fill_valid keeps a plain buffer, because it also opens the input clock
# gate, which sits high in the tree and leaves the port less time than a register does.
set delay_ports {fill_data* fill_operand fill_layout fill_row* fill_quarter* fill_last}
set delay_port_cell HB4xp67_ASAP7_75t_L

# SPARE CELLS
# One group per 1,600 placed cells of release 1.2 (13,142), rounded, and at least two a level, and
# one more at the roots of the trees into the slices. Each entry lists the cells that its groups go
# near: the register block in the west channel, the fill control and the sequencer.
set spare_groups 9
set spare_places {
  {u_regs.*} 3
  {u_fill.tail* u_fill.head* u_fill.occupancy* u_fill.unadvertised* u_fill.in_select* u_fill.in_shift*
    u_fill.in_row* u_fill.last_flags* u_fill.u_line_counter.* u_fill.*clkgate*} 3
  {u_seq.*} 2
}
# A group at the root of each control tree into the slices: the push, the bank select and the read
# command. Roots within spare_root_share um of each other share a group.
set spare_roots {
  u_slice*/fill_push
  u_slice*/fill_bank
  u_slice*/rd_*
}
set spare_root_share 10

# CLOCK TREE
# The top's registers hang below the partitions' insertion delay, so the top states no aim of its
# own. Each partition's clock pin, with the tree inside it, may lie tree_offset from the registers'
# mean at either corner, which the partitions' port budgets assume (doc/budgets.rst).
set tree_latency {}
set tree_tolerance 15
set tree_offset 15
# On placement estimates the partitions' pins read about 10 ps earlier against the top's registers
# than on the routed top (runs/hold-classes.rst), so the tree stage allows 10 ps more.
set tree_offset_placed 25
set tree_skew 30
# Spacing of the clock nets on the clock layers, in multiples of the layer's own, by their place in
# the tree: roots of the tree and of the gated branches, branches, leaf nets at the registers. On the
# routed top before these rules they were 4%, 15% and 7% coupling. No rule lowered the top's share,
# and the runs with spaced leaves ended 18 to 43 ps lower in setup at 1,250 MHz than the run without
# (runs/clock-ndr.rst).
set clock_spacing {root 2 branch 2 leaf 1}
# On the routed top a partition may see the clock only so much later than the registers that send to
# it, which the partitions' hold budgets assume (doc/budgets.rst): receivers, senders and the credit
# at each corner in ps. At SS every sender needs twice its FF time from clock to output.
set tree_order {
  {u_slice0 u_slice1 u_slice2 u_slice3 u_xbar} registers {SS 30 FF 5}
  u_xbar {u_slice0 u_slice1 u_slice2 u_slice3} {SS 30 FF 10}
}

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
# The inputs shift by up to 16.4 ps at the crosstalk bound with the clock rules in place, and sign-off's
# extraction reads their hold up to 2.8 ps below the flow's. They get that plus 3 ps, less the margin
# above, in repair alone (runs/clock-ndr.rst, runs/release-1.5.2.rst).
set hold_class_margins {inputs 12}
# Hold repair leaves every path 60 ps of setup slack at the flow's grade where it can. The fill
# inputs' padding had taken the top's setup at 1,250 MHz down to +30 ps.
set hold_setup_keep 60
# Hold is repaired on global routes, not behind the tree on placement estimates, which padded the
# fill inputs 14 ps past the margin.
set tree_hold_repair 0

# REPAIR OPTIONS
# Options of the router's own repair beyond OpenROAD's, which the flow scripts pass on. Without
# -hold_missed_only the hold repair also padded ends that met the margin with 20 to 40 ps to spare.
set hold_repair_options {-hold_missed_only}

# LAYOUT OPTIONS
# Set once on the placement stage's database, which keeps them for the later stages. Without an aim
# the repair still cures nets into and over hardened blocks against noise by buffering them for
# sharper edges (RSZ-9972): 3,112 buffers on 2,922 nets of the top at global route. A level that
# sets block_net_cures to 0 turns these cures off, and the library's slew limits then bound those
# nets. Only the top does, where they were counted.
proc tool_layout_options {} {
  if {[info exists ::block_net_cures] && !$::block_net_cures} {
    set_signoff_parts -noise_cures 0
  }
}

# ECO COMMANDS
# The router's own commands that the top's ECO stage (flow/eco_update.tcl) calls by these names.
# Under another router these procedures are where its equivalents go.

# The routed database takes on a new netlist. Cells and wires that still serve stay, new cells are
# placed, repaired and globally routed, and detailed routing follows in the stage.
proc eco_apply_netlist {netlist top extract_args setup_margin} {
  update_layout -top $top -extract_args $extract_args -setup_margin $setup_margin $netlist
}

# A session of small edits on the routed database
proc eco_edits_begin {} {
  follow_edits
}

# Places the cells and globally routes the nets that the edits changed, and ends the session
proc eco_edits_end {} {
  follow_edits
  global_route -end_incremental
}

# Setup, hold and limits repaired on extracted wires, each round routed and extracted again
proc eco_repair_routed {setup_margin hold_margin hold_args extract_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args $hold_args \
    -extract_args $extract_args
}

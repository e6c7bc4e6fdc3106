# REPAIR OPTIONS
# Options of the router's own repair beyond OpenROAD's, which the flow scripts pass on. Without
# -hold_missed_only the hold repair also padded ends that met the margin with 20 to 40 ps to spare.
set hold_repair_options {-hold_missed_only}

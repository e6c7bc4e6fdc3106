set checks {utilization slvt_share}
source [file join [file dirname [info script]] check_floorplan.tcl]

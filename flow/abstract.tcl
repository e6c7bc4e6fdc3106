source flow/load.tcl
read_db $results/6_final.odb

if {$::env(FLOW_VIEW) eq "lef"} {
  # LAYOUT VIEW
  # Every layer in use is blocked over the block, and its supply pins are the M6 straps alone.
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
} else {
  # TIMING VIEW
  # The routed block with its extracted wires and propagated clocks, so the view carries the
  # insertion delay of the tree. write_timing_model counts an input's driving cell into each arc,
  # so the view is made from a copy of the constraints without set_driving_cell.
  read_spef $results/6_final.spef
  set ::clock_tree_built 1
  set view_sdc $results/6_abstract_$corner.sdc
  set copy [open $view_sdc w]
  foreach sdc $::env(FLOW_SDC) {
    set source [open $sdc]
    foreach line [split [read $source] "\n"] {
      if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $copy $line
      }
    }
    close $source
  }
  close $copy
  read_sdc $view_sdc
  write_timing_model -library_name ${level}_$corner -cell_name $level $results/${level}_$corner.lib
}

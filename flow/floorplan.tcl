source flow/load.tcl
source flow/scan.tcl

read_verilog $results/1_synth.v
link_design $level
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
source $setrc_tcl
set_dont_use $dont_use_cells

# CELL AREA
# Flops are counted as their scan twins, since the swap follows before placement, and every
# signal port bit as the buffer that placement puts on it.
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set buffer [[ord::get_db] findMaster $port_buffer_cell]
set buffer_area [expr {[ord::dbu_to_microns [$buffer getWidth]] * [ord::dbu_to_microns [$buffer getHeight]]}]
set port_bits [llength [lmap port [all_inputs -no_clocks] {get_name $port}]]
incr port_bits [llength [all_outputs]]
set cell_area [expr {$cell_area + $port_bits * $buffer_area}]
puts [format "floorplan: standard cells %.1f um2 with scan flops and %d port buffers" $cell_area $port_bits]

# LEVEL FLOORPLAN
source flow/floorplan_$level.tcl

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $results/2_floorplan.odb

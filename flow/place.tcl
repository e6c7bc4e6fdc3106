source flow/load.tcl
read_db $results/4_scan.odb
tool_layout_options
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
source $setrc_tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
# A spread without timing gives the flops the places that order the chains.
global_placement -density $place_density

source flow/spares.tcl
source flow/scan_stitch.tcl

# TIMED PLACEMENT
global_placement -timing_driven -incremental -density $place_density -keep_resize_below_overflow $place_keep_resize

# REPAIR
estimate_parasitics -placement
# LVT port buffers keep the SLVT share for the late paths.
buffer_ports -buffer_cell $port_buffer_cell

# DELAY CELLS AS PORT BUFFERS
# Where a level names delay ports, the buffer of each such input is a delay cell, which gives the
# hold delay that repair would otherwise add behind it.
if {[info exists delay_ports]} {
  set delay_master [[ord::get_db] findMaster $delay_port_cell]
  set swapped 0
  foreach port [get_ports -quiet $delay_ports] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    foreach iterm [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getITerms] {
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        [$iterm getInst] swapMaster $delay_master
        incr swapped
      }
    }
  }
  puts "place: $swapped input buffers are $delay_port_cell"
}

repair_design
repair_tie_fanout -separation 1.0 [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout -separation 1.0 [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]

# PORT BUFFERS
# Every port that switches needs a buffer, and later repair can fold one into the logic behind it
# (fill_valid lost its own at the top). Each signal port keeps the buffer that it has after repair,
# and a port left with none gets one.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers {}
set added 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set buffer ""
  foreach iterm $iterms {
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set buffer [[$iterm getInst] getName]
    }
  }
  if {$buffer eq ""} {
    incr added
    set buffer [get_full_name [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
      -buffer_name port_buffer_$added -net_name port_net_$added]]
  }
  lappend port_buffers $buffer
}
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] port buffers kept, $added added where repair left none"

# PORT BAND
# Where a level names band ports, each of their buffers goes into the rows between the macro under
# the pins and the core's north edge, right under its own pin, so that both of its wires run
# straight up. West to east, each buffer takes the band row where it comes nearest its pin.
if {[info exists band_ports]} {
  set block [ord::get_db_block]
  set site_dbu [ord::microns_to_dbu $site_width]
  set band_bottom [expr {[[$block getCoreArea] yMax] - [ord::microns_to_dbu $port_band]}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_bottom} {
      lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
    }
  }
  set buffers {}
  foreach bterm [$block getBTerms] {
    if {![string match $band_ports [$bterm getName]]} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend buffers [list [$iterm getInst] $pin_x]
      }
    }
  }
  set next_free [lrepeat [llength $rows] -1]
  set displacement 0
  foreach buffer [lsort -integer -index 1 $buffers] {
    lassign $buffer inst pin_x
    set width [[$inst getMaster] getWidth]
    set want [expr {$pin_x - $width / 2}]
    set best ""
    for {set index 0} {$index < [llength $rows]} {incr index} {
      lassign [lindex $rows $index] row_left row_y row_right
      set free [lindex $next_free $index]
      set x [expr {max($want, $free, $row_left)}]
      set x [expr {$row_left + (($x - $row_left + $site_dbu - 1) / $site_dbu) * $site_dbu}]
      if {$x + $width > $row_right} {
        continue
      }
      if {$best eq "" || abs($x - $want) < abs([lindex $best 1] - $want)} {
        set best [list $index $x]
      }
    }
    if {$best eq ""} {
      error "no band row has room for the buffer of [$inst getName]"
    }
    lassign $best index x
    lassign [lindex $rows $index] row_left row_y row_right orient
    $inst setOrient $orient
    $inst setLocation $x $row_y
    lset next_free $index [expr {$x + $width}]
    set displacement [expr {max($displacement, abs($x - $want))}]
  }
  puts [format "band: %d port buffers in %d rows, at most %.2f um from their pins" \
    [llength $buffers] [llength [lsort -unique [lmap row $rows {lindex $row 1}]]] [ord::dbu_to_microns $displacement]]
}

# LEGAL PLACES
detailed_placement
optimize_mirroring
check_placement

# REPORTS
# Utilization counts standard cells over the core outside the macros; taps and fill are not cells.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set cells 0
set slvt 0
set spares 0
set spare_area 0.0
set spare_flops 0
set spare_flops_chained 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
    if {[$inst findITerm SI] ne "NULL"} {
      incr spare_flops
      if {[[$inst findITerm SI] getNet] ne "NULL" && [[$inst findITerm QN] getNet] ne "NULL"} {
        incr spare_flops_chained
      }
    }
  }
}
puts [format "utilization: %.1f%% (%.1f um2 of cells in %.1f um2 of core outside %.1f um2 of macros)" \
  [expr {100 * $cell_area / ($core_area - $macro_area)}] $cell_area [expr {$core_area - $macro_area}] $macro_area]
puts [format "threshold: %d of %d cells SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
puts [format "spares: %d of the %d cells and %.1f um2 of the cells in %d groups, %d of %d spare flops on scan chains" \
  $spares $cells $spare_area $spare_groups $spare_flops_chained $spare_flops]

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 1 -format end > $results/5_place_timing.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {capacitance slew fanout} -digits 1 \
  >> $results/5_place_timing.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $results/5_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/5_place_timing.rpt

# STATIC DROP
# Cell power from the Liberty at default activity, fed at the level's supply pins. The platform
# gives M8 and M9 no resistance, which stops the analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net VDD -voltage 0.63
foreach net {VDD VSS} {
  analyze_power_grid -net $net
}

write_db $results/5_place.odb
write_def $results/5_place.def
write_verilog $results/5_place.v

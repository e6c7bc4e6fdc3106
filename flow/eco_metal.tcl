set corners {SS FF}
source flow/load.tcl
source flow/report.tcl
read_db $::env(ECO_BASE)/6_final.odb
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
source $setrc_tcl
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/8_base.spef
read_spef $results/8_base.spef
report_corner_slack base

# BASE CELLS
# Master, place, orientation and status of every cell of the base, fill, decap and taps included,
# which a metal-only change must leave as they are
set block [ord::get_db_block]
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# CHANGE
# eco_connect takes a cell's input pin off its net and puts it on the net of a driving pin. The
# driving pin gets a net of its own where it had none, as a spare's output has. Spare cells and
# port buffers are held by dont_touch, which refuses any new connection, so the hold is lifted for
# the change and set again after.
set changed_nets [dict create]
proc eco_connect {inst_name pin_name driver_name driver_pin} {
  global block changed_nets
  foreach name [list $inst_name $driver_name] {
    if {[$block findInst $name] eq "NULL"} {
      error "eco: no cell $name"
    }
  }
  foreach name [list $inst_name $driver_name] {
    set inst [$block findInst $name]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      dict set ::held_cells $name 1
    }
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set driver [[$block findInst $driver_name] findITerm $driver_pin]
  if {$iterm eq "NULL" || $driver eq "NULL"} {
    error "eco: no pin $inst_name/$pin_name or $driver_name/$driver_pin"
  }
  if {![$iterm isInputSignal] || ![$driver isOutputSignal]} {
    error "eco: $inst_name/$pin_name must be an input and $driver_name/$driver_pin an output"
  }
  set net [$driver getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco_${driver_name}_$driver_pin"]
    $driver connect $net
  }
  set old [$iterm getNet]
  set old_name "no net"
  if {$old ne "NULL"} {
    set old_name [$old getName]
    dict set changed_nets $old_name 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed_nets [$net getName] 1
  puts "eco: $inst_name/$pin_name from $old_name to [$net getName]"
}

set held_cells [dict create]
global_route -start_incremental
source $::env(ECO_CHANGE)
global_route -end_incremental
foreach name [dict keys $held_cells] {
  [$block findInst $name] setDoNotTouch 1
}

# WIRES OF THE CHANGED NETS
# Each changed net loses its wires and is routed again whole, so that no stub of the old route
# stays on a pin that left it.
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed_nets] nets changed"
detailed_route -output_drc $results/8_eco_drc.rpt -droute_end_iter 64 -verbose 1
puts "route: [count_markers $results/8_eco_drc.rpt] violations after the ECO route"

# METAL ONLY
# Every cell of the base keeps its master, place and orientation, and no cell is added.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend moved "$name added"
  } elseif {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend moved "$name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
  lappend moved "[expr {[dict size $base_cells] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $moved] > 0} {
  error "eco: not metal-only: [join [lrange $moved 0 20] {, }]"
}
puts "eco: [dict size $base_cells] cells of the base kept in place"

# REPORTS
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/8_eco.spef
read_spef $results/8_eco.spef
report_corner_slack eco
report_clock_tree eco
write_db $results/6_4_eco.odb
write_def $results/6_4_eco.def
report_wire_length -summary -detailed_route
report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 1 > $results/8_eco_timing.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $results/8_eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/8_eco_timing.rpt

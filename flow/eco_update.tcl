set corners {SS FF}
source flow/load.tcl
source flow/report.tcl
source $::env(ECO_HOOKS)
read_db $::env(ECO_BASE)/6_4_eco.odb
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
source $setrc_tcl
set_dont_use $dont_use_cells
read_spef $::env(ECO_BASE)/6_3_route.spef
report_corner_slack base

# NEW NETLIST
# The port buffers are held by dont_touch, which the update refuses to touch. A change can give a
# net that one of them drives a new source, so the hold is lifted for the update and set again after.
set block [ord::get_db_block]
set port_buffers {}
set base_gates {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend port_buffers [$inst getName]
    $inst setDoNotTouch 0
  }
  if {[[$inst getMaster] getName] eq $clock_gate_cell || [string match ICG* [[$inst getMaster] getName]]} {
    dict set base_gates [$inst getName] 1
  }
}
eco_apply_netlist $::env(FLOW_RESULTS)/8_eco_scan.v $level [list -ext_model_file $rcx_rules] $setup_margin
foreach name $port_buffers {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_dont_use $dont_use_cells

# NEW CLOCK GATES
# The update hangs a new clock gate on a leaf net of the top's tree and drives its flops straight
# from the gate, which reached them about 100 ps after the top's other registers in release 1.2. Each
# new gate takes the place of a leaf buffer instead: it moves up to the net two levels ahead of its
# leaf, to the middle of its flops, and to a size that drives them as a leaf buffer does.
set eco_clock_gate ICGx4_ASAP7_75t_R
set eco_gate_levels 2
eco_edits_begin
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [dict exists $base_gates [$gate getName]]} {
    continue
  }
  set leaf_net [[$gate findITerm CLK] getNet]
  set leaf_buffer "NULL"
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq "NULL"} {
    puts "eco: new clock gate [$gate getName] left on [$leaf_net getName], which no buffer drives"
    continue
  }
  set trunk_net [[$leaf_buffer findITerm A] getNet]
  for {set level 1} {$level < $eco_gate_levels} {incr level} {
    foreach iterm [$trunk_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set trunk_net [[[$iterm getInst] findITerm A] getNet]
      }
    }
  }
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $trunk_net
  $gate swapMaster [[ord::get_db] findMaster $eco_clock_gate]
  set x 0
  set y 0
  set sinks 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      incr sinks
    }
  }
  if {$sinks > 0} {
    $gate setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
  }
  puts "eco: clock gate [$gate getName] on [$trunk_net getName] ahead of [$leaf_net getName], $eco_clock_gate for $sinks flops"
}

# PORT BUFFERS
# A port that the released netlist left unread and the change reads (ahb_hwdata[2] in release 1.2)
# gets a buffer of its own, as every other port has, placed at its pin.
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] == 0} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  incr added
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
    -buffer_name eco_port_buffer_$added -net_name eco_port_net_$added]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  $buffer_inst setLocation $pin_x $pin_y
  $buffer_inst setDoNotTouch 1
  puts "eco: port buffer for [$bterm getName]"
}
eco_edits_end

# DETAILED ROUTE OF THE CHANGED NETS
detailed_route -output_drc $::env(FLOW_RESULTS)/8_eco_drc.rpt -droute_end_iter 64 -verbose 1
puts "route: [count_markers $::env(FLOW_RESULTS)/8_eco_drc.rpt] violations after the ECO route"
for {set call 2} {$call <= 3 && [count_markers $::env(FLOW_RESULTS)/8_eco_drc.rpt] > 0} {incr call} {
  detailed_route -output_drc $::env(FLOW_RESULTS)/8_eco_drc.rpt -droute_end_iter 64 -verbose 1
  puts "route: [count_markers $::env(FLOW_RESULTS)/8_eco_drc.rpt] violations after ECO route call $call"
}
check_placement


# REPORTS
extract_parasitics -ext_model_file $rcx_rules
report_corner_slack eco
report_clock_tree eco

# REPAIR ON EXTRACTED WIRES
eco_repair_routed $setup_margin $hold_margin $hold_repair_options [list -ext_model_file $rcx_rules]
write_db $::env(FLOW_RESULTS)/6_4_eco.odb
write_def $::env(FLOW_RESULTS)/6_4_eco.def
extract_parasitics -ext_model_file $rcx_rules
report_corner_slack repaired
report_clock_tree repaired
report_wire_length -summary -detailed_route
report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 1 > $::env(FLOW_RESULTS)/8_eco_timing.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $::env(FLOW_RESULTS)/8_eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(FLOW_RESULTS)/8_eco_timing.rpt

source flow/load.tcl
source flow/scan.tcl
read_verilog $::env(FLOW_RESULTS)/1_synth.v
link_design $level
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}

# SCAN FLOPS
# The new netlist takes the scan structure of the released layout, so that the layout update keeps
# every chain and the buffers on it. Each plain flop becomes its scan twin under the same name, as
# in the scan stage of the flow.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set new_flops {}
set map_flops [dict create]
set chains [dict create]
set ports [dict create]
set map [open $::env(FLOW_RESULTS)/8_scan_map.txt]
while {[gets $map line] >= 0} {
  switch [lindex $line 0] {
    flop {dict set map_flops [lindex $line 1] [lrange $line 2 end]}
    port {dict set ports [lindex $line 1] [lrange $line 2 end]}
    chain {dict set chains [lindex $line 1] [lrange $line 2 end]}
  }
}
close $map

foreach inst [$block getInsts] {
  set twin [scan_twin $inst]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  if {![dict exists $map_flops $name]} {
    lappend new_flops $inst
  }
}

# Net that carries a scan source of the map
proc source_net {source} {
  set block [ord::get_db_block]
  switch [lindex $source 0] {
    port {
      return [[$block findBTerm [lindex $source 1]] getNet]
    }
    flop {
      set inst [$block findInst [lindex $source 1]]
      set pin QN
    }
    pin {
      set inst [$block findInst [lindex $source 1]]
      set pin [lindex $source 2]
    }
  }
  if {$inst eq "NULL"} {
    error "scan source $source is missing from the new netlist"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Drives an output port from a net, removing the tie and buffers that held it low. The scan stitch
# of the frozen flow has the same procedure, but its file runs the stitch when sourced.
proc drive_scan_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $upstream
  }
  $bterm connect $net
}

# RELEASED CHAINS
dict for {name source} $map_flops {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan flop $name of the released layout is missing from the new netlist"
  }
  [$inst findITerm SI] connect [source_net $source]
}

# NEW FLOPS
# They go at the head of the shortest of the top's chains on their clock, behind its input port, so
# that every scan output keeps its driver and port buffer.
set fab_flops [lmap cell [all_registers -clock fab_clk -cells] {string map {\\ {}} [get_full_name $cell]}]
set inserted [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
  set clock [expr {[lsearch -exact $fab_flops [string map {\\ {}} [$inst getName]]] >= 0 ? "fab_clk" : "core_clk"}]
  dict lappend inserted $clock $inst
}
dict for {clock flops} $inserted {
  set best ""
  dict for {index chain} $chains {
    lassign $chain chain_clock length
    if {$chain_clock eq $clock && ($best eq "" || $length < [lindex [dict get $chains $best] 1])} {
      set best $index
    }
  }
  if {$best eq ""} {
    error "no chain of the top runs on $clock"
  }
  set head ""
  dict for {name source} $map_flops {
    if {$source eq [list port "scan_in\[$best\]"]} {
      set head $name
    }
  }
  if {$head eq ""} {
    error "chain $best has no flop behind scan_in\[$best\]"
  }
  set previous [source_net [list port "scan_in\[$best\]"]]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [source_net [list flop [$inst getName]]]
  }
  [[$block findInst $head] findITerm SI] connect $previous
  set length [expr {[lindex [dict get $chains $best] 1] + [llength $flops]}]
  if {$length > $scan_chain_limit} {
    error "chain $best would hold $length flops"
  }
  dict set chains $best [list $clock $length]
  puts "eco scan: [llength $flops] new flops on $clock at the head of chain $best"
}
dict for {index chain} $chains {
  puts "scan: chain $index on [lindex $chain 0], [lindex $chain 1] flops"
}

# PORTS
dict for {port source} $ports {
  drive_scan_port $port [source_net $source]
}

global_connect
write_verilog $::env(FLOW_RESULTS)/8_eco_scan.v

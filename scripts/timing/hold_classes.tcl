source flow/load.tcl
read_db $results/6_final.odb
set block [ord::get_db_block]

# Buffers and delay cells pass a signal on unchanged
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Ends that a net reaches through buffers: instance pins (inst/pin) and ports (port name)
proc net_ends {net} {
  set ends {}
  if {$net eq "NULL"} {
    return $ends
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend ends {*}[net_ends [output_net $inst]]
    } else {
      lappend ends [list pin $inst [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [list port [$bterm getName]]
    }
  }
  return $ends
}

# Source of a net through buffers: input port or driving cell
proc net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list none]
    }
    if {![is_buffer $driver]} {
      return [list cell $driver]
    }
    set net [input_net $driver]
  }
  return [list none]
}

# CLASSES
# Only repair's own hold cells count. The spare hold buffers (spare_*) belong to no class.
set counts [dict create sram 0 input 0 scan 0 output 0 internal 0]
set areas [dict create sram 0.0 input 0.0 scan 0.0 output 0.0 internal 0.0]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set ends [net_ends [output_net $inst]]
  set source [net_source [input_net $inst]]
  set class internal
  set pins [lmap end $ends {expr {[lindex $end 0] eq "pin" ? [lindex $end 2] : "port"}}]
  set macros [lmap end $ends {expr {[lindex $end 0] eq "pin" && [[[lindex $end 1] getMaster] isBlock]}}]
  if {[lsearch $macros 1] >= 0} {
    set class sram
  } elseif {[lindex $source 0] eq "port"} {
    set class input
  } elseif {[llength $pins] > 0 && [lsearch -not $pins SI] < 0} {
    set class scan
  } elseif {[llength $pins] > 0 && [lsearch -not $pins port] < 0} {
    set class output
  }
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + $area}]
  incr total
}

puts [format "hold cells: %s %d in all" $::env(FLOW_LEVEL) $total]
dict for {class count} $counts {
  puts [format "hold cells: %s %-8s %5d  %7.1f um2" $::env(FLOW_LEVEL) $class $count [dict get $areas $class]]
}

# PLACED CELLS BY ORIGIN
# Fill, decap and tap cells are left out, as in the flow's own count. Spare cells, repair and the
# clock tree name their cells by a prefix; every other cell comes from synthesis, resized or not.
set origins [dict create synthesis 0 hold 0 repair 0 ports 0 clock 0 spare 0]
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match spare_* $name]} {
    set origin spare
  } elseif {[string match hold* $name]} {
    set origin hold
  } elseif {[regexp {^(rebuffer|load_slew|remap|max_cap|max_length|split|wire)} $name]} {
    set origin repair
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    set origin ports
  } elseif {[regexp {^(clkbuf|clkinv|clkload|cts)} $name]} {
    set origin clock
  } else {
    set origin synthesis
  }
  dict incr origins $origin
  incr placed
}
puts [format "placed cells: %s %d in all, %d from synthesis, %d hold repair, %d setup and slew repair, %d port buffers, %d clock tree, %d spare" \
  $::env(FLOW_LEVEL) $placed [dict get $origins synthesis] [dict get $origins hold] [dict get $origins repair] \
  [dict get $origins ports] [dict get $origins clock] [dict get $origins spare]]

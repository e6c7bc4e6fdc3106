# Hold-repair cells of a level by the class of endpoint they serve. Reads the final database, so it
# runs after the flow with FLOW_LEVEL and FLOW_RESULTS set as for a stage.
source flow/platform.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lef $::env(FLOW_BOX_LEFS) {
  read_lef $lef
}
read_db $::env(FLOW_RESULTS)/6_final.odb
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

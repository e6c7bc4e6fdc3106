source flow/load.tcl
read_db $results/5_place.odb
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Every message while the constraints are read names an object that is missing or a command left empty.
utl::redirectStringBegin
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set messages [utl::redirectStringEnd]
puts -nonewline $messages
foreach line [split $messages "\n"] {
  if {[regexp -nocase {^\[?(warning|error)} $line]} {
    lappend failures "constraints: $line"
  }
}
source $setrc_tcl
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
# check_setup also lists endpoints and inputs that only a set_max_delay bounds (scan_en); a listed
# object passes only when the timer finds a bounded path through it.
proc bounded {kind name} {
  if {$kind eq "port"} {
    set paths [find_timing_paths -from [get_ports $name] -path_delay max]
  } else {
    set paths [find_timing_paths -to [get_pins $name] -path_delay max]
  }
  foreach path $paths {
    if {[$path slack] < 1e29} {
      return 1
    }
  }
  return 0
}

utl::redirectStringBegin
check_setup -verbose
set messages [utl::redirectStringEnd]
set section ""
set listed [dict create]
foreach line [split $messages "\n"] {
  if {[regexp -nocase {^warning: (.*)} $line -> section]} {
    dict set listed $section {}
  } elseif {$section ne "" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    dict lappend listed $section $name
  }
}
set bounded_count 0
dict for {section names} $listed {
  set kind [expr {[regexp -nocase {input port} $section] ? "port" : "pin"}]
  set open {}
  if {[regexp -nocase {unconstrained endpoint|input port missing} $section]} {
    foreach name $names {
      if {[bounded $kind $name]} {
        incr bounded_count
      } else {
        lappend open $name
      }
    }
  } else {
    set open [list $section]
  }
  if {[llength $open] > 0} {
    lappend failures "check_setup: $section; not bounded: [lrange $open 0 9]"
  }
}
puts "check_setup: $bounded_count listed endpoints and inputs are bounded by set_max_delay"
# Every unconstrained end fails, but the open clock output of a spare clock gate, which drives nothing
# (doc/integration.rst, section Spare cells).
utl::redirectStringBegin
report_checks -unconstrained -path_group unconstrained -format end -group_path_count 1000000
set messages [utl::redirectStringEnd]
set unconstrained {}
set spare_ends 0
foreach line [split $messages "\n"] {
  if {![regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+\S+ \((MET|VIOLATED)\)} $line -> end]} {
    continue
  }
  set open_spare_output 0
  if {[regexp {^(spare_g[0-9]+_[a-z0-9_]+)/([A-Za-z0-9]+)$} $end -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        set open_spare_output 1
      }
    }
  }
  if {$open_spare_output} {
    incr spare_ends
  } else {
    lappend unconstrained $end
  }
}
puts "report_checks: $spare_ends open outputs of spare clock gates left out"
if {[regexp {group unconstrained|Path Group: unconstrained} $messages] && $spare_ends == 0 && \
    [llength $unconstrained] == 0} {
  lappend failures "report_checks: unconstrained paths in a form this check does not read"
}
if {[llength $unconstrained] > 0} {
  lappend failures "report_checks: [llength $unconstrained] unconstrained ends: [lrange $unconstrained 0 9]"
}

# MACROS
# Each macro is placed, inside the core, on the manufacturing grid and clear of every other macro.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {[$other getName] > $name
        && min([$box xMax], [$next xMax]) > max([$box xMin], [$next xMin])
        && min([$box yMax], [$next yMax]) > max([$box yMin], [$next yMin])} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# SUPPLIES
# Every supply pin sits on a supply net, and each supply net is one connected grid.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
      }
    }
  }
}
if {$open_pins > 10} {
  lappend failures "[expr {$open_pins - 10}] more supply pins are open"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# VERDICT
if {[llength $failures] > 0} {
  puts "CI checks failed:"
  foreach failure $failures {
    puts "  $failure"
  }
  error "[llength $failures] CI check failures"
}
puts "CI checks passed: constraints, endpoints, macros and supplies"

source flow/platform.tcl
set view $::env(CROSSTALK_VIEW)
set corner $::env(CROSSTALK_CORNER)
set mode $::env(CROSSTALK_MODE)
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set side [expr {$check eq "hold" ? "min" : "max"}]
lassign $::env(CROSSTALK_FACTORS) late_factor early_factor

# LIBRARIES
foreach lib [cell_libs $corner] {
  read_liberty $lib
}
read_liberty $sram_lib
foreach lib $::env(CROSSTALK_BOX_LIBS) {
  read_liberty $lib
}

# NETLISTS
foreach netlist $::env(CROSSTALK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CROSSTALK_DESIGN)

# PARASITICS
# Coupling is grounded at late_factor on late arrivals and at early_factor on early ones, on the
# clock paths as well as the data paths.
proc read_parasitics {} {
  global late_factor early_factor
  foreach {bound factor} [list -max $late_factor -min $early_factor] {
    read_spef $bound -coupling_reduction_factor $factor $::env(CROSSTALK_SPEF)
    foreach {instance spef} $::env(CROSSTALK_PARTITION_SPEFS) {
      read_spef $bound -coupling_reduction_factor $factor -path $instance $spef
    }
  }

  # Clock nets as extracted, where only the data nets take the bound
  if {[info exists ::env(CROSSTALK_CLOCK_SPEF)]} {
    read_spef $::env(CROSSTALK_CLOCK_SPEF)
    foreach {instance spef} $::env(CROSSTALK_PARTITION_CLOCK_SPEFS) {
      read_spef -path $instance $spef
    }
  }
}
read_parasitics

# CONSTRAINTS
# The port references are taken after the tree. The SPEF is read again afterwards because a load set
# after it is otherwise timed without it.
set ::clock_tree_built 1
foreach sdc $::env(CROSSTALK_SDC) {
  read_sdc $sdc
}
read_parasitics
puts "crosstalk: $view $mode $corner, coupling x$late_factor late and x$early_factor early,\
  [llength [get_cells -hierarchical *]] instances"

# CLOCKS
set ideal 0
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    incr ideal
  }
}
puts "result ideal_clocks $ideal"

# ANNOTATION
# Every driver with a load must carry parasitics. Unread ports and unused outputs drive nothing
# and are left out.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    set nets [get_nets -quiet -of_objects $pins]
  } else {
    set nets [get_nets -quiet $name]
  }
  if {![llength $nets] || $nets eq "NULL"} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $nets -filter "direction == input"] \
    [get_ports -quiet -of_objects $nets -filter "direction == output"]]
  if {[llength $loads]} {
    incr missing
    if {$missing <= 5} {
      puts "crosstalk: no parasitics on the net of $name"
    }
  }
}
puts "result unannotated $missing"

# UNTIMED REGISTERS
# The timer gives INF where no clock edge arrives.
set untimed 0
foreach edge {rise fall} {
  foreach pin [all_registers -edge_triggered -${edge}_clock [all_clocks] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_memory]} {
      continue
    }
    foreach bound {min max} {
      if {![string is double -strict [get_property $pin arrival_${bound}_$edge]]} {
        incr untimed
        if {$untimed <= 5} {
          puts "crosstalk: no clock $edge at [get_full_name $pin]"
        }
        break
      }
    }
  }
}
puts "result untimed $untimed"

# Partition instance or top
proc level_of {name} {
  if {[regexp {^(u_slice[0-9]+|u_xbar)/} $name -> instance]} {
    return $instance
  }
  return top
}

# START AND END POINTS
# Register pins by the kind of their cell and its level. A partition's timing model counts as a flop
# at the level of its instance. The timer lists no clock gate among the registers.
set starts [dict create]
set ends [dict create]
set cell_sets [dict create]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  set level [level_of $name]
  if {[get_property $cell is_clock_gate]} {
    set kind gate
  } elseif {[get_property $cell is_memory]} {
    set kind sram
  } elseif {[get_property $cell ref_name] in {osb_slice osb_xbar}} {
    set kind flop
    set level $name
  } else {
    set kind flop
  }
  dict set cell_sets $name [list $kind $level]
}
foreach {pins sets} [list [all_registers -clock_pins] starts [all_registers -data_pins] ends \
  [all_registers -async_pins] ends] {
  foreach pin $pins {
    set name [get_full_name $pin]
    dict lappend $sets [dict get $cell_sets [string range $name 0 [string last / $name]-1]] $pin
  }
}
foreach cell [get_cells -quiet -hierarchical * -filter "is_clock_gate == 1"] {
  set enables [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
  dict lappend ends [list gate [level_of [get_full_name $cell]]] {*}$enables
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# Pins of one kind at the levels that match any of the patterns
proc points {sets kind patterns} {
  set found {}
  dict for {key pins} [set ::$sets] {
    lassign $key this level
    if {$this ne $kind} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $level]} {
        lappend found {*}$pins
        break
      }
    }
  }
  return $found
}
set partitions [lsort -unique [lmap key [dict keys $starts] {lindex $key 1}]]
set partitions [lsearch -all -inline -not -exact $partitions top]

# PATH CLASSES
# Each class is one or more queries from a set of start points to a set of end points. No path falls
# in two classes.
set queries {}
proc query {class from to} {
  lappend ::queries [list $class $from $to]
}
set top_starts [points starts flop top]
set top_ends [points ends flop top]
set all_ends [concat [points ends flop *] [points ends sram *] $outputs]
query [expr {$view eq "osb_top" || $view eq "flat" ? "inside_top" : "inside"}] $top_starts $top_ends
query inputs $inputs [concat $top_ends $outputs]
query outputs $top_starts $outputs
if {[llength $partitions]} {
  query into_partitions [concat $top_starts $inputs] [points ends flop u_*]
  query out_of_partitions [points starts flop u_*] [concat $top_ends $outputs]
  foreach instance $partitions {
    set others [lsearch -all -inline -not -exact $partitions $instance]
    query between_partitions [points starts flop $instance] [points ends flop $others]
  }
}
if {$view eq "flat"} {
  foreach instance $partitions {
    set class [expr {$instance eq "u_xbar" ? "inside_crossbar" : "inside_slices"}]
    query $class [points starts flop $instance] [points ends flop $instance]
  }
}
query sram [points starts sram *] $all_ends
query sram any [points ends sram *]
query clock_gating any [points ends gate *]

# Names of the first list that the second lacks
proc name_difference {names others} {
  set known [dict create]
  foreach name $others {
    dict set known $name 1
  }
  return [lmap name $names {expr {[dict exists $known $name] ? [continue] : $name}}]
}

# Timer options of a query
proc path_bounds {side from to} {
  set bounds [list -path_delay $side -to $to]
  if {$from ne "any"} {
    lappend bounds -from $from
  }
  return $bounds
}

# Worst path of a query as {slack start end}, with the pins of its first and last point; empty when
# no path is constrained
proc worst_path {bounds} {
  set paths [find_timing_paths -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$bounds]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint]]
}

# End points of a query below zero slack
proc failing_ends {bounds} {
  set paths [find_timing_paths -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 {*}$bounds]
  return [lmap path $paths {get_full_name [get_property $path endpoint]}]
}

# One line of a class's worst path for the caller
proc class_line {check class slack failing start end} {
  return [format "class %s %s %.1f %d %s %s" $check $class $slack $failing [get_full_name $start] \
    [get_full_name $end]]
}

# TIMING
set report [open $::env(CROSSTALK_REPORT) w]
set worst [worst_slack -$side]
puts [format "result %s_wns_ps %.1f" $check $worst]
puts [format "result %s_tns_ps %.1f" $check [total_negative_slack -$side]]
set least ""
set classed {}
foreach entry $queries {
  lassign $entry class from to
  if {![llength $from] || ![llength $to]} {
    continue
  }
  set bounds [path_bounds $side $from $to]
  set found [worst_path $bounds]
  if {![llength $found]} {
    continue
  }
  lassign $found slack start end
  set failing {}
  if {$slack < 0} {
    set failing [failing_ends $bounds]
    lappend classed {*}$failing
  }
  puts [class_line $check $class $slack [llength $failing] $start $end]
  with_output_to_variable text {
    report_checks -path_delay $side -through $start -to $end -format full_clock_expanded \
      -fields {capacitance slew fanout} -digits 1
  }
  puts $report "CLASS $class\n$text"
  if {$least eq "" || $slack < $least} {
    set least $slack
  }
}

# UNCLASSED PATHS
# A worse path than every class found, or an end below zero that no class holds
set bounds [path_bounds $side any [concat $all_ends [points ends gate *]]]
set unclassed {}
if {$worst < 0} {
  set unclassed [lsort -unique [name_difference [failing_ends $bounds] $classed]]
}
if {$least eq "" || $worst < $least - 0.05 || [llength $unclassed]} {
  lassign [worst_path $bounds] slack start end
  puts [class_line $check other $slack [llength $unclassed] $start $end]
}
close $report
puts "crosstalk: done"

source flow/platform.tcl
set corner $::env(FLAT_CORNER)
set task $::env(FLAT_TASK)

# LIBRARIES
# Cells and SRAMs only: the partitions are linked as their netlists, never as their timing models.
foreach lib [cell_libs $corner] {
  read_liberty $lib
}
read_liberty $sram_lib

# NETLISTS
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design osb_top

# PARASITICS
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach {instance spef} $::env(FLAT_PARTITION_SPEFS) {
    read_spef -path $instance $spef
  }
}
read_parasitics

# CLOCK GATES IN SHIFT
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which would leave every
# gated register untimed in shift. Holding SE at 0 in the timer lets the clock through on the
# gate's unconditional arc, and the enable is then checked as well.
if {$::env(FLAT_MODE) eq "shift"} {
  set gates [get_cells -hierarchical * -filter "is_clock_gate == 1"]
  suppress_msg 1521
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}

# CONSTRAINTS
# The port references are taken after the tree, at this corner's arrivals. The SPEF is read again
# afterwards because a load set after it is otherwise timed without it.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
read_parasitics
puts "flat: linked [llength [get_cells -hierarchical *]] instances, corner $corner, mode $::env(FLAT_MODE)"
set ideal 0
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    puts "flat: clock [get_name $clock] is ideal"
    incr ideal
  }
}
puts "result ideal_clocks $ideal"

# ANNOTATION
# Every driver with a load must carry parasitics. Unread ports and unused carry outputs drive
# nothing and are left out.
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
  if {![llength $nets]} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $nets -filter "direction == input"] \
    [get_ports -quiet -of_objects $nets -filter "direction == output"]]
  if {[llength $loads]} {
    incr missing
    if {$missing <= 5} {
      puts "flat: no parasitics on the net of $name"
    }
  }
}
puts "result unannotated $missing"

# Whether a clock edge reaches a register's clock pin, early and late. The timer gives INF where
# none does.
proc clock_arrives {pin edge} {
  foreach side {min max} {
    if {![regexp {^-?[0-9.]+(e[-+]?[0-9]+)?$} [get_property $pin arrival_${side}_$edge]]} {
      return 0
    }
  }
  return 1
}

# Level of an instance or pin name: a partition instance or the top
proc level_of {name} {
  if {[regexp {^(u_slice[0-9]+|u_xbar)/} $name -> instance]} {
    return $instance
  }
  return top
}

# TIMING
if {$task eq "timing"} {
  foreach side {max min} check {setup hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    puts [format "result %s_wns_ps %.1f" $check $worst]
    puts [format "result %s_tns_ps %.1f" $check $total]
  }

  # A register whose active clock edge never arrives goes unchecked, so it is counted.
  set untimed 0
  foreach edge {rise fall} {
    foreach pin [all_registers -edge_triggered -${edge}_clock [all_clocks] -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_clock_gate] || [get_property $cell is_memory]} {
        continue
      }
      if {![clock_arrives $pin $edge]} {
        incr untimed
        if {$untimed <= 5} {
          puts "flat: no clock $edge at [get_full_name $pin]"
        }
      }
    }
  }
  puts "result untimed $untimed"

  # BOUNDARY PATHS
  # Every path that crosses a partition edge passes one of its port pins.
  set boundary [get_pins {u_slice*/* u_xbar/*}]
  set report $::env(FLAT_REPORT)
  foreach side {max min} check {setup hold} {
    set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 10 \
      -endpoint_path_count 1 -sort_by_slack]
    set ranked {}
    foreach end $ends {
      lappend ranked [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
    foreach path [lrange [lsort -real -index 0 $ranked] 0 9] {
      lassign $path slack from to
      puts [format "boundary %s %.1f %s %s %s %s" $check $slack [level_of $from] [level_of $to] $from $to]
    }
    report_checks -through $boundary -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 >> $report
  }

  # PATHS THROUGH NAMED PINS
  # The worst path each way through each pin of FLAT_THROUGH, such as the outputs of an ECO's gates
  foreach name [expr {[info exists ::env(FLAT_THROUGH)] ? $::env(FLAT_THROUGH) : {}}] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      puts "through missing $name"
      continue
    }
    foreach side {max min} check {setup hold} {
      set path [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
      if {[llength $path] == 0} {
        puts "through untimed $check $name"
        continue
      }
      puts [format "through %s %.1f %s %s %s" $check [get_property $path slack] $name \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      report_checks -through $pin -path_delay $side -format full_clock_expanded -fields {capacitance slew fanout} \
        -digits 1 >> $report
    }
  }
}

# PATH CLASSES
# The worst setup path of every endpoint within class_margin of failing, sorted into the classes of
# the read and fill pipelines by where it starts and ends. The first rule that matches wins.
if {$task eq "classes"} {
  set class_rules {
    sram_read        {u_sram_}                           {}
    sram_inputs      {}                                  {u_sram_}
    slice_to_xbar    {^u_slice}                          {^u_xbar/}
    xbar_realign     {^u_xbar/[ab]_slice_s5}             {^u_xbar/[ab]_aligned_s6}
    xbar_broadcast   {^u_xbar/[ab]_aligned_s6}           {^u_xbar/[ab]_half_s7}
    array_outputs    {^u_xbar/}                          {^arr_}
    fill_inputs      {^fill_}                            {}
    fill_to_slices   {^u_fill}                           {^u_slice}
    fill_rotation    {^u_fill}                           {}
    read_commands    {^u_(seq|swap|cmd)}                 {^u_slice|^u_xbar}
    sequencer_swap   {^u_(seq|swap|cmd)|^cmd_}           {}
    slice_internal   {^u_slice}                          {^u_slice}
    xbar_internal    {^u_xbar/}                          {^u_xbar/}
    registers_ahb    {^u_regs|^ahb_}                     {}
  }
  set margin $::env(FLAT_CLASS_MARGIN)
  set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  puts "result class_paths [llength $ends]"
  foreach end $ends {
    set slack [get_property $end slack]
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    set class other
    foreach {name from_rule to_rule} $class_rules {
      if {($from_rule eq "" || [regexp $from_rule $from]) && ($to_rule eq "" || [regexp $to_rule $to])} {
        set class $name
        break
      }
    }
    set edge [expr {[level_of $from] ne [level_of $to] ? "edge" : "inside"}]
    puts [format "path %s %s %.1f %s %s" $class $edge $slack $from $to]
  }
}

# CLOCK ARRIVALS
# Each core register's clock pin, midway between early and late rising arrival. Clock gates and
# SRAMs are no registers of the tree.
if {$task eq "skew"} {
  set count 0
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_memory]} {
      continue
    }
    set name [get_full_name $pin]
    if {![clock_arrives $pin rise]} {
      puts "result unclocked_register $name"
      continue
    }
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    puts [format "arrival %s %.2f %s" [level_of $name] $arrival $name]
    incr count
  }
  puts "result registers $count"

  # The fabric clock's registers, for the insertion delay from its pin
  set fabric {}
  foreach pin [all_registers -rise_clock fab_clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_clock_gate] || ![clock_arrives $pin rise]} {
      continue
    }
    lappend fabric [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  if {[llength $fabric] > 0} {
    puts [format "result fabric_mean %.2f" [expr {[tcl::mathop::+ {*}$fabric] / [llength $fabric]}]]
    puts [format "result fabric_spread %.2f" [expr {[tcl::mathfunc::max {*}$fabric] - [tcl::mathfunc::min {*}$fabric]}]]
  }
}

# POWER
# Activity of one window of a simulation of this netlist. Standard cells are the sequential,
# combinational and clock groups. The SRAMs fall in the macro group and are left out.
if {$task eq "power"} {
  read_vcd -scope $::env(FLAT_VCD_SCOPE) $::env(FLAT_VCD)
  with_output_to_variable text {report_activity_annotation}
  regexp -line {^vcd\s+(\d+)} $text -> from_vcd
  regexp -line {^unannotated\s+(\d+)} $text -> unannotated
  puts "result activity_pins $from_vcd"
  puts "result activity_missing $unannotated"
  with_output_to_variable text {report_power -digits 6}
  puts $text
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {[regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts]} {
      puts "result power_[string tolower $group]_w $watts"
    }
  }

  # POWER BY GROUP
  # Each leaf cell's power, summed by level and cell group, and for inserted cells by level and name
  # prefix. The caller checks the sums against the groups above. A failure here is reported, not
  # raised, so that the figures above still stand.
  set failed [catch {
    source scripts/timing/cell_groups.tcl
    set scene [sta::cmd_scene]
    set groups [dict create]
    set prefixes [dict create]
    foreach inst [get_cells -hierarchical *] {
      if {[get_property $inst is_hierarchical]} {
        continue
      }
      set name [get_full_name $inst]
      set level [level_of $name]
      set power [sta::instance_power $inst $scene]
      add_sums groups [list $level [cell_group $name [get_property $inst ref_name]]] [list 1 {*}$power]
      set inserted [inserted_cell $name]
      if {[llength $inserted]} {
        add_sums prefixes [list $level [lindex $inserted 0]] [list 1 [lindex $power 3]]
      }
    }
    foreach group $cell_groups {
      puts "label $group [dict get $cell_group_labels $group]"
    }
    foreach {prefix pattern group} $inserted_cells {
      puts "prefix $prefix $group"
    }
    foreach key [lsort [dict keys $groups]] {
      lassign [dict get $groups $key] count internal switching leakage total
      puts [format "group %s %s %d %.6e %.6e %.6e %.6e" {*}$key $count $internal $switching $leakage $total]
    }
    foreach key [lsort [dict keys $prefixes]] {
      lassign [dict get $prefixes $key] count total
      puts [format "inserted %s %s %d %.6e" {*}$key $count $total]
    }
  } message]
  if {$failed} {
    puts "result groups_error [string map {\n " "} $message]"
  }
}
puts "flat: done"

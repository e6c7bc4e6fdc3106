# Setup and hold slack at each corner, in ps, with one line per corner
proc report_corner_slack {stage} {
  global corners
  foreach view_corner $corners {
    set scene [sta::find_scene $view_corner]
    set values {}
    foreach side {max min} {
      lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts [format "slack: %s %s setup WNS %.1f TNS %.1f, hold worst %.1f TNS %.1f" $stage $view_corner {*}$values]
  }
}

# Clock arrival at a pin at one corner, midway between early and late; empty where the clock does not rise there
proc clock_arrival {pin view_corner} {
  with_output_to_variable text {report_arrival -scene $view_corner -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Markers in a congestion or routing check report
proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set source [open $report]
  set count [regexp -all -line {^violation type} [read $source]]
  close $source
  return $count
}

# Rising slew at a pin at one corner, midway between early and late
proc clock_slew {pin view_corner} {
  with_output_to_variable text {report_slews -scenes $view_corner $pin}
  regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late
  return [expr {($early + $late) / 2}]
}

# Clock tree paths of each partition's timing model at each corner: the slew index and the early
# and late rising delays, in ps
proc partition_models {} {
  global corners
  set found {}
  foreach view_corner $corners {
    foreach lib $::env(FLOW_BOX_LIBS_$view_corner) {
      set source [open $lib]
      set text [read $source]
      close $source
      if {![regexp {time_unit : "1ps"} $text]} {
        error "$lib is not in ps"
      }
      regexp {\mcell\s*\(\s*"?(\w+)"?\s*\)} $text -> master
      set pin [string first {pin("core_clk")} $text]
      set model {}
      foreach side {min max} {
        set at [string first "timing_type : ${side}_clock_tree_path;" $text $pin]
        if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
          error "$lib has no $side clock tree path on core_clk"
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)[^\}]*index_1\("([^"]+)"\)}]
        regexp $pattern $text -> index
        dict set model index [split $index ,]
        dict set model $side [split $values ,]
      }
      dict set found $master $view_corner $model
    }
  }
  return $found
}

# A model's insertion delay at a clock slew, midway between its early and late tables
proc model_latency {model slew} {
  set index [dict get $model index]
  set last [expr {[llength $index] - 1}]
  set at 0
  while {$at < $last - 1 && $slew > [lindex $index [expr {$at + 1}]]} {
    incr at
  }
  set low [lindex $index $at]
  set high [lindex $index [expr {$at + 1}]]
  set share [expr {max(0.0, min(1.0, ($slew - $low) / ($high - $low)))}]
  set sum 0.0
  foreach side {min max} {
    set table [dict get $model $side]
    set sum [expr {$sum + [lindex $table $at] + $share * ([lindex $table [expr {$at + 1}]] - [lindex $table $at])}]
  }
  return [expr {$sum / 2}]
}

# Insertion delay of core_clk at each corner, the registers' mean arrival from the clock port, with
# their spread and each macro's clock pin against their mean. The arrival at the port's first loads
# is printed too: it moved by 25 ps between placements whose registers' mean moved by 5. A partition's pin counts with the tree inside it, as its timing model gives at the pin's slew.
# A stage on estimated wires may allow the pins a wider offset.
proc report_clock_tree {stage {offset_allowed ""}} {
  global corners tree_latency tree_tolerance tree_offset tree_order
  if {$offset_allowed eq ""} {
    set offset_allowed $tree_offset
  }
  set models [partition_models]
  set block [ord::get_db_block]
  set registers {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {![[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  set roots [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]] -filter "direction == input"]
  set failures {}
  foreach view_corner $corners {
    set offsets [dict create]
    set arrivals [lmap pin $registers {clock_arrival $pin $view_corner}]
    set arrivals [lsort -real [lsearch -all -inline -not -exact $arrivals ""]]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    set root_arrivals [lmap pin $roots {clock_arrival $pin $view_corner}]
    set root [expr {[tcl::mathop::+ {*}$root_arrivals] / [llength $root_arrivals]}]
    set latency $mean
    set aim "no aim"
    if {[dict exists $tree_latency $view_corner]} {
      set aim [format "aim %.1f" [dict get $tree_latency $view_corner]]
      if {abs($latency - [dict get $tree_latency $view_corner]) > $tree_tolerance} {
        lappend failures [format "%s insertion delay %.1f ps is off the aim by more than %.1f ps" \
          $view_corner $latency $tree_tolerance]
      }
    }
    puts [format "tree: %s %s insertion delay %.1f ps (%s), first loads at %.1f ps, registers %.1f to %.1f ps, spread %.1f ps" \
      $stage $view_corner $latency $aim $root [lindex $arrivals 0] [lindex $arrivals end] $spread]
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
        set arrival [clock_arrival $pin $view_corner]
        if {$arrival eq ""} {
          continue
        }
        set inside 0.0
        if {[dict exists $models $master]} {
          set inside [model_latency [dict get $models $master $view_corner] [clock_slew $pin $view_corner]]
        }
        set offset [expr {$arrival + $inside - $mean}]
        puts [format "tree: %s %s %s at %.1f ps, %.1f ps inside, %+.1f ps from the registers" \
          $stage $view_corner [get_full_name $pin] $arrival $inside $offset]
        if {abs($offset) > $offset_allowed} {
          lappend failures [format "%s %s is %+.1f ps from the registers" $view_corner [get_full_name $pin] $offset]
        }
        dict set offsets [$inst getName] $offset
      }
    }

    # ORDER AT THE BOUNDARIES
    # The partitions' hold budgets allow a receiver to see the clock at most a stated credit later than
    # its sender (the top's registers at offset 0), once the top is routed.
    if {[info exists tree_order] && $offset_allowed == $tree_offset} {
      dict set offsets registers 0.0
      foreach {receivers senders credits} $tree_order {
        set credit [dict get $credits $view_corner]
        set worst_lag -1e9
        foreach receiver $receivers {
          foreach sender $senders {
            if {![dict exists $offsets $receiver] || ![dict exists $offsets $sender]} {
              lappend failures "$view_corner no clock arrival for $receiver or $sender"
              continue
            }
            set lag [expr {[dict get $offsets $receiver] - [dict get $offsets $sender]}]
            set worst_lag [expr {max($worst_lag, $lag)}]
            if {$lag > $credit} {
              lappend failures [format "%s %s sees the clock %.1f ps after %s" $view_corner $receiver $lag $sender]
            }
          }
        }
        puts [format "tree: %s %s %s see the clock at most %+.1f ps after %s (credit %.1f ps)" \
          $stage $view_corner [join $receivers ,] $worst_lag [join $senders ,] $credit]
      }
    }
  }
  return $failures
}

# Hold repair at the stage's margin. The platform bars the delay cells with the other weak cells.
# Hold repair may use them, which takes a third of the buffers that it would need otherwise. The
# tool's hook may limit the padding to the ends that miss the margin.
# A class in hold_class_margins gets its extra margin as a minimum delay on its paths, set for the
# repair alone and taken back after it, so that neither the stage's reports nor sign-off see it.
proc repair_hold {} {
  global hold_margin hold_repair_options hold_cells dont_use_cells
  set margins {}
  if {[info exists ::hold_class_margins]} {
    set margins $::hold_class_margins
  }
  set block [ord::get_db_block]
  set flops {}
  set macros {}
  foreach cell [all_registers -cells -edge_triggered] {
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
      lappend macros $cell
    } else {
      lappend flops $cell
    }
  }
  set paths [dict create inputs [list -from [all_inputs -no_clocks]] registers [list -from $flops -to $flops] \
    macros [list -to $macros]]
  dict for {class margin} $margins {
    set_min_delay $margin {*}[dict get $paths $class]
    puts [format "hold: %s ends get %.1f ps over the %.1f ps margin in repair" $class $margin $hold_margin]
  }
  # A level may ask hold repair to leave setup some slack, where padding would take the setup margin.
  set keep {}
  if {[info exists ::hold_setup_keep]} {
    set keep [list -setup_margin $::hold_setup_keep]
  }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin {*}$keep {*}$hold_repair_options -max_buffer_percent 40
  set_dont_use $dont_use_cells
  dict for {class margin} $margins {
    unset_path_exceptions -hold {*}[dict get $paths $class]
  }
}

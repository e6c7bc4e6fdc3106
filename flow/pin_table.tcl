set corners {SS FF}
source flow/load.tcl
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}

# WRITTEN CONSTRAINTS
# The port references resolve here to the register clock pin nearest the mean arrival at SS and FF,
# so the copy needs no helper script to be read.
set sdc_file $::env(PIN_TABLE_SDC)
write_sdc -no_timestamp $sdc_file

# Names inside every [get_ports {...}] or [get_pins {...}] of a statement
proc object_names {kind text} {
  set names {}
  set pattern [format {get_%s \{([^\}]*)\}} $kind]
  foreach {match list} [regexp -all -inline $pattern $text] {
    lappend names {*}$list
  }
  return $names
}

# PORT CONSTRAINTS
# Statements of the written copy, one a line once continuations are joined
set source [open $sdc_file]
set statements [split [string map {"\\\n" " "} [read $source]] "\n"]
close $source
set constraint {}
set constants {}
set path_delays {}
foreach statement $statements {
  set words [split [string trim $statement]]
  set command [lindex $words 0]
  switch -- $command {
    set_input_delay -
    set_output_delay {
      regexp {^\S+\s+(-?[0-9.]+)} $statement -> value
      regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $statement -> clock
      set bounds {max min}
      if {[regexp {\s-max\M} $statement]} {
        set bounds max
      } elseif {[regexp {\s-min\M} $statement]} {
        set bounds min
      }
      set kind [expr {$command eq "set_input_delay" ? "input_delay" : "output_delay"}]
      foreach port [object_names ports [regsub {\-reference_pin \[get_pins \{[^\}]*\}\]} $statement {}]] {
        dict set constraint $port kind $kind
        dict set constraint $port clock $clock
        foreach bound $bounds {
          dict set constraint $port $bound [format %g $value]
        }
      }
    }
    set_max_delay {
      set value [format %g [lindex $words end]]
      set to_at [string first " -to " $statement]
      set from_part [expr {$to_at < 0 ? $statement : [string range $statement 0 $to_at]}]
      set from_ports [object_names ports $from_part]
      foreach port $from_ports {
        dict set constraint $port kind max_delay
        dict set constraint $port max $value
      }
      if {![llength $from_ports] && $to_at >= 0} {
        lappend path_delays $value [object_names pins [string range $statement $to_at end]]
      }
    }
    create_clock {
      regexp {\-name \{?([^\s\}]+)} $statement -> clock
      regexp {\-period ([0-9.]+)} $statement -> period
      foreach port [object_names ports $statement] {
        dict set constraint $port kind "clock period [format %g $period]"
        dict set constraint $port clock $clock
      }
    }
    set_case_analysis {
      foreach port [object_names ports $statement] {
        dict set constants $port [lindex $words 1]
      }
    }
  }
}

# A bound set on endpoints alone (the top's scan enable) belongs to the input whose worst path
# ends on one of them.
foreach port [get_ports -quiet * -filter "direction == input"] {
  set name [get_full_name $port]
  if {[dict exists $constraint $name] || ![llength $path_delays]} {
    continue
  }
  foreach path_end [find_timing_paths -from $port -path_delay max] {
    if {![$path_end is_path_delay]} {
      continue
    }
    set endpoint [get_full_name [[$path_end vertex] pin]]
    foreach {value pins} $path_delays {
      if {$endpoint in $pins} {
        dict set constraint $name kind max_delay
        dict set constraint $name max $value
      }
    }
  }
}

# PIN SHAPES
set block [ord::get_db_block]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set direction [string tolower [$bterm getSigType]]
  }
  set layers {}
  set xs {}
  set ys {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  if {![llength $xs]} {
    lappend rows [list $name $direction none {} {} {}]
    continue
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  if {$y_max >= [$die yMax]} {
    set side north
  } elseif {$y_min <= [$die yMin]} {
    set side south
  } elseif {$x_max >= [$die xMax]} {
    set side east
  } elseif {$x_min <= [$die xMin]} {
    set side west
  } else {
    set side inside
  }
  set x [format %.3f [ord::dbu_to_microns [expr {($x_min + $x_max) / 2}]]]
  set y [format %.3f [ord::dbu_to_microns [expr {($y_min + $y_max) / 2}]]]
  lappend rows [list $name $direction $side [join $layers /] $x $y]
}

# TABLE
# North and south edges run west to east, east and west edges north to south.
set side_rank {north 0 east 1 south 2 west 3 inside 4 none 5}
set ordered [lsort -command {apply {{a b} {
  upvar side_rank side_rank
  set rank [expr {[dict get $side_rank [lindex $a 2]] - [dict get $side_rank [lindex $b 2]]}]
  if {$rank != 0} {return $rank}
  set along [expr {[lindex $a 2] in {north south} ? [lindex $a 4] - [lindex $b 4] : [lindex $b 5] - [lindex $a 5]}]
  return [expr {$along < 0 ? -1 : $along > 0}]
}}} $rows]

set table [open $::env(PIN_TABLE) w]
puts $table "pin,direction,side,layer,x_um,y_um,clock,constraint,max_ps,min_ps"
set unconstrained 0
foreach row $ordered {
  lassign $row name direction side layer x y
  set clock {}
  set kind none
  set max {}
  set min {}
  if {[dict exists $constraint $name]} {
    set fields [dict get $constraint $name]
    set kind [dict get $fields kind]
    foreach key {clock max min} {
      if {[dict exists $fields $key]} {
        set $key [dict get $fields $key]
      }
    }
  }
  # A constant port has no timing left to budget.
  if {[dict exists $constants $name]} {
    set kind "constant [dict get $constants $name]"
    set clock {}
    set max {}
    set min {}
  }
  if {$kind eq "none" && $direction ni {power ground}} {
    incr unconstrained
  }
  puts $table [join [list $name $direction $side $layer $x $y $clock $kind $max $min] ,]
}
close $table
puts "pin table: [llength $ordered] pins, $unconstrained signal pins without a constraint, in $::env(PIN_TABLE)"

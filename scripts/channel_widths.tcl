source flow/platform.tcl
set passed 0
set failed 0

proc report {ok text} {
  global passed failed
  if {$ok} {
    puts "PASS $text"
    incr passed
  } else {
    puts "FAIL $text"
    incr failed
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 ? 1 : 0}]
}

# LAYOUT
set def_file $::env(CHANNEL_DEF)
set limit 12.0
foreach file [concat $::env(CHANNEL_BOX_LEFS) [list $def_file]] {
  if {![file readable $file]} {
    report 0 "inputs: cannot read $file"
    finish
  }
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lef $::env(CHANNEL_BOX_LEFS) {
  read_lef $lef
}
foreach lib [cell_libs SS] {
  read_liberty $lib
}
read_def $def_file
set block [ord::get_db_block]
puts "channels: $def_file"

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# OUTLINES
# Each box is {name x0 y0 x1 y1} in um.
set die [$block getDieArea]
set die_box [list die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set partition_masters {}
foreach lef $::env(CHANNEL_BOX_LEFS) {
  set source [open $lef]
  foreach {line name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read $source]] {
    lappend partition_masters $name
  }
  close $source
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partition_masters} {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if {[llength $partitions] == 0} {
  report 0 "partitions: none placed in $def_file"
  finish
}
puts "channels: [llength $partitions] partitions in a die of [lindex $die_box 3] x [lindex $die_box 4] um"

# GAPS
# From every side of every partition, each stretch of that side looks straight out to the nearest
# partition that faces it, or to the die edge. A gap is {from to side a0 a1 edge near}: the stretch
# a0..a1 along the side, which lies at edge, and the facing outline at near.
proc side_gaps {box side} {
  global partitions die_box
  lassign $box name x0 y0 x1 y1
  switch $side {
    east  { set edge $x1; set a0 $y0; set a1 $y1 }
    west  { set edge $x0; set a0 $y0; set a1 $y1 }
    north { set edge $y1; set a0 $x0; set a1 $x1 }
    south { set edge $y0; set a0 $x0; set a1 $x1 }
  }
  set cuts [list $a0 $a1]
  set facing {}
  foreach other $partitions {
    if {[lindex $other 0] eq $name} {
      continue
    }
    lassign $other - ox0 oy0 ox1 oy1
    set b0 [expr {$side in {east west} ? $oy0 : $ox0}]
    set b1 [expr {$side in {east west} ? $oy1 : $ox1}]
    switch $side {
      east  { set face $ox0; set ahead [expr {$ox0 >= $x1}] }
      west  { set face $ox1; set ahead [expr {$ox1 <= $x0}] }
      north { set face $oy0; set ahead [expr {$oy0 >= $y1}] }
      south { set face $oy1; set ahead [expr {$oy1 <= $y0}] }
    }
    if {!$ahead || $b1 <= $a0 || $b0 >= $a1} {
      continue
    }
    lappend facing [list [lindex $other 0] $face $b0 $b1]
    lappend cuts [expr {max($a0, $b0)}] [expr {min($a1, $b1)}]
  }
  lassign $die_box - dx0 dy0 dx1 dy1
  set die_face [dict get [list east $dx1 west $dx0 north $dy1 south $dy0] $side]
  set cuts [lsort -real -unique $cuts]
  set gaps {}
  foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
    if {$high - $low < 1e-6} {
      continue
    }
    set middle [expr {($low + $high) / 2}]
    set target "die edge"
    set near $die_face
    foreach candidate $facing {
      lassign $candidate other face b0 b1
      if {$middle < $b0 || $middle > $b1} {
        continue
      }
      if {abs($face - $edge) < abs($near - $edge)} {
        set target $other
        set near $face
      }
    }
    # Neighbouring stretches that reach the same target at the same distance are one gap.
    set last [lindex $gaps end]
    if {[llength $last] && [lindex $last 1] eq $target && abs([lindex $last 6] - $near) < 1e-6 \
        && abs([lindex $last 4] - $low) < 1e-6} {
      lset gaps end 4 $high
    } else {
      lappend gaps [list $name $target $side $low $high $edge $near]
    }
  }
  return $gaps
}

set gaps {}
foreach box $partitions {
  foreach side {north south east west} {
    foreach gap [side_gaps $box $side] {
      lassign $gap from to
      # A gap between two partitions is seen from both sides: keep it once.
      if {$to ne "die edge" && [string compare $from $to] > 0} {
        continue
      }
      lappend gaps $gap
    }
  }
}

# Rectangle of a gap {x0 y0 x1 y1}
proc gap_rectangle {gap} {
  lassign $gap from to side a0 a1 edge near
  set low [expr {min($edge, $near)}]
  set high [expr {max($edge, $near)}]
  if {$side in {east west}} {
    return [list $low $a0 $high $a1]
  }
  return [list $a0 $low $a1 $high]
}

# Cells without a signal output (fill, decap, taps) hold no logic.
proc has_output {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set lib_cell [get_lib_cells -quiet */[$master getName]]
  if {[$master isBlock] || ![llength $lib_cell] || ![has_output $master]} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set logic 1
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter] || [string match TIE* [$master getName]]} {
    set logic 0
  }
  lappend cells [list $x $y $area $logic]
}

# Logic cell area inside a rectangle, in um2
proc logic_area {rectangle} {
  global cells
  lassign $rectangle x0 y0 x1 y1
  set total 0.0
  foreach cell $cells {
    lassign $cell x y area logic
    if {$logic && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set total [expr {$total + $area}]
    }
  }
  return $total
}

# Top pins on the die edge along a gap
proc edge_pins {gap} {
  global block
  lassign $gap from to side a0 a1 edge near
  set count 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set along [expr {$side in {east west} ? $y : $x}]
      set across [expr {$side in {east west} ? $x : $y}]
      if {$along >= $a0 && $along <= $a1 && abs($across - $near) < 1.0} {
        incr count
      }
    }
  }
  return $count
}

# KINDS OF GAP
# A gap is a channel when it is narrower than it is long; a wider one is an open region of the
# top. A channel to the die edge whose edge carries top pins is a port band, and one without pins
# is an edge gap; the limit is on channels between partitions, so edge gaps are only reported. A
# channel in which logic cells (not buffers, inverters or ties) cover more than logic_share of the
# area holds top logic by design. Every other channel is plain and must stay within the limit.
set logic_share 0.01
set widest ""
set widest_edge ""
foreach gap $gaps {
  lassign $gap from to side a0 a1 edge near
  set width [expr {abs($near - $edge)}]
  set length [expr {$a1 - $a0}]
  set logic [expr {[logic_area [gap_rectangle $gap]] / max($width * $length, 1e-6)}]
  set pins [expr {$to eq "die edge" ? [edge_pins $gap] : 0}]
  set where [format "%s %s to %s, %.2f um wide over %.2f um (logic %.1f%%)" $from $side $to $width $length [expr {100 * $logic}]]
  if {$width >= $length} {
    puts "open region: $where"
  } elseif {$pins > 0} {
    puts "port band: $where, $pins pins on the edge"
  } elseif {$to eq "die edge"} {
    puts "edge gap: $where"
    if {$widest_edge eq "" || $width > $widest_edge} {
      set widest_edge $width
    }
  } elseif {$logic > $logic_share} {
    puts "logic channel: $where"
  } else {
    report [expr {$width <= $limit}] [format "plain channel %s, limit %.1f um" $where $limit]
    if {$widest eq "" || $width > $widest} {
      set widest $width
    }
  }
}
if {$widest eq ""} {
  report 0 "channels: no plain channel found in $def_file"
} else {
  puts [format "FIGURE channel_max_um %.2f" $widest]
}
if {$widest_edge ne ""} {
  puts [format "FIGURE edge_gap_max_um %.2f" $widest_edge]
}
finish

# SPARE GROUP
# Kind, cell and count of each group's cells. The tie holds every input of the group low.
set spare_cells {
  flop  SDFHx1_ASAP7_75t_L  4
  gate  ICGx4_ASAP7_75t_R   1
  inv   INVx1_ASAP7_75t_L   4
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  ao21  AO21x2_ASAP7_75t_L  2
  ao221 AO221x2_ASAP7_75t_L 2
  oa211 OA211x2_ASAP7_75t_L 2
  xor2  XOR2x1_ASAP7_75t_L  2
  fa    FAx1_ASAP7_75t_L    2
  buf2  BUFx2_ASAP7_75t_L   2
  buf4  BUFx4_ASAP7_75t_L   1
  hold1 HB1xp67_ASAP7_75t_L 1
  hold2 HB2xp67_ASAP7_75t_L 1
  tie   TIELOx1_ASAP7_75t_L 1
}
foreach {kind cell count} $spare_cells {
  if {[[ord::get_db] findMaster $cell] eq "NULL"} {
    error "spare cell $cell is in no loaded library"
  }
}

# RULE
# A change of release 1.4 used up one group's AO21, AO221, NAND2 and OA211, so every logic kind comes
# at least twice. Buffers, hold buffers, flops, the clock gate and the tie are not logic kinds.
# Every AO and OA cell has the highest drive of its family among the LVT and RVT cells with timing
# views, because a spare that drives a tree into the partitions sets the path's delay.
proc drive_strength {cell} {
  if {![regexp {x(\d*)(?:p(\d+))?_ASAP7} $cell -> whole fraction]} {
    return 0
  }
  return [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : "0.$fraction")}]
}
set rule_failures {}
foreach {kind cell count} $spare_cells {
  if {$kind ni {flop gate tie buf2 buf4 hold1 hold2} && $count < 2} {
    lappend rule_failures "$count $kind"
  }
  if {[regexp {^((?:AO|OA)\d+)x} $cell -> family]} {
    if {[get_lib_cells -quiet */$cell] eq "" || ![regexp {_[LR]$} $cell]} {
      lappend rule_failures "$cell, not an LVT or RVT cell with a timing view"
    }
    set strongest $cell
    foreach lib_cell [get_lib_cells -quiet */${family}x*] {
      set name [get_name $lib_cell]
      if {[regexp "^${family}x\[0-9p\]+_ASAP7_75t_\[LR\]\$" $name] && [drive_strength $name] > [drive_strength $strongest]} {
        set strongest $name
      }
    }
    if {$strongest ne $cell} {
      lappend rule_failures "$cell, where $strongest drives more"
    }
  }
}
if {[llength $rule_failures] > 0} {
  error "spare cells: [join $rule_failures {, }]"
}

set block [ord::get_db_block]
set register_clock [[$block findBTerm core_clk] getNet]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "$level has no scan_en net"
}

# PLACES
# The cells that match a pattern list are sorted along their longer spread and cut into as many
# runs of equal count as the list has groups. A group goes to the cell of its run nearest the run's
# median point, since that point itself may lie over a macro.
set anchors {}
foreach {patterns count} $spare_places {
  set points {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }
  if {[llength $points] < $count} {
    error "spare cells: [llength $points] cells match {$patterns} for $count groups"
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  for {set run 0} {$run < $count} {incr run} {
    set members [lrange $points [expr {$run * [llength $points] / $count}] [expr {($run + 1) * [llength $points] / $count - 1}]]
    set middle [expr {[llength $members] / 2}]
    set median_x [lindex [lsort -integer [lmap point $members {lindex $point 0}]] $middle]
    set median_y [lindex [lsort -integer [lmap point $members {lindex $point 1}]] $middle]
    set nearest ""
    foreach point $members {
      lassign $point x y
      set distance [expr {abs($x - $median_x) + abs($y - $median_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 2]} {
        set nearest [list $x $y $distance]
      }
    }
    lappend anchors [list {*}[lrange $nearest 0 1] [lindex $patterns 0]]
  }
}
# ROOTS OF THE TREES INTO THE PARTITIONS
# One group for each entry of spare_roots, at the root of the tree that drives those partition pins.
# The tree is built by the repair after this point, and the timed placement pulls a gate that drives
# it toward the pins: the push gate moved 77 um from where this first placement had put it. So each
# net gives the median point of its driver and its partition pins, and the group goes to the median
# of these points. The driver is found through buffers and inverters.
proc tree_driver {net} {
  for {set step 0} {$step < 16} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] || [llength $inputs] != 1 || \
      [[lindex $inputs 0] getNet] eq "NULL"} {
      return $driver
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $driver
}
proc median {values} {
  return [lindex [lsort -integer $values] [expr {[llength $values] / 2}]]
}
proc middle {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![info exists spare_roots]} {
  set spare_roots {}
}
set root_first [llength $anchors]
foreach pin_pattern $spare_roots {
  lassign [split $pin_pattern /] inst_pattern term_pattern
  set net_pins [dict create]
  foreach inst [$block getInsts] {
    if {![string match $inst_pattern [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match $term_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        dict lappend net_pins [[$iterm getNet] getName] [middle [$iterm getBBox]]
      }
    }
  }
  set net_points {}
  set drivers [dict create]
  dict for {name pins} $net_pins {
    set driver [tree_driver [$block findNet $name]]
    if {$driver ne ""} {
      lappend pins [middle [$driver getBBox]]
      dict set drivers [$driver getName] 1
    }
    lappend net_points [list [median [lmap pin $pins {lindex $pin 0}]] [median [lmap pin $pins {lindex $pin 1}]]]
  }
  if {[dict size $drivers] == 0} {
    error "spare cells: no cell drives $pin_pattern"
  }
  set x [median [lmap point $net_points {lindex $point 0}]]
  set y [median [lmap point $net_points {lindex $point 1}]]
  set label "$pin_pattern ([dict size $net_pins] nets from [dict size $drivers] drivers such as [lindex [dict keys $drivers] 0])"

  # Shared root group
  set shared 0
  for {set index $root_first} {$index < [llength $anchors]} {incr index} {
    lassign [lindex $anchors $index] other_x other_y other_label
    if {abs($x - $other_x) + abs($y - $other_y) <= [ord::microns_to_dbu $spare_root_share]} {
      lset anchors $index 2 "$other_label, $label"
      set shared 1
      break
    }
  }
  if {!$shared} {
    lappend anchors [list $x $y $label]
  }
}

if {[llength $anchors] != $spare_groups} {
  error "spare cells: spare_places and spare_roots give [llength $anchors] groups, spare_groups $spare_groups"
}

# SHAPES THAT HOLD SITES
# Fixed cells (taps, and macros with their halo) and placement blockages, in database units
set halo [ord::microns_to_dbu $macro_halo]
set held_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend held_boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend held_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Puts a cell on the free site nearest a point, within a window of rows around it, and holds the
# sites. Spans of the rows near the point are taken from the held shapes once for each group.
proc place_spare {inst point_x point_y} {
  global row_spans held_boxes
  set width [[$inst getMaster] getWidth]
  set best ""
  dict for {key spans} $row_spans {
    lassign $key row_left row_bottom row_right row_top orient site
    set distance_y [expr {abs(($row_bottom + $row_top) / 2 - $point_y)}]
    set candidates [list [expr {$point_x - $width / 2}]]
    foreach span $spans {
      lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}]
    }
    foreach raw $candidates {
      set x [expr {$row_left + (($raw - $row_left) / $site) * $site}]
      if {$x < $raw} {
        incr x $site
      }
      if {$x < $row_left || $x + $width > $row_right} {
        continue
      }
      set free 1
      foreach span $spans {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      set cost [expr {abs($x + $width / 2 - $point_x) + $distance_y}]
      if {$free && ($best eq "" || $cost < [lindex $best 0])} {
        set best [list $cost $key $x]
      }
    }
  }
  if {$best eq ""} {
    error "spare cells: no free site near [ord::dbu_to_microns $point_x] [ord::dbu_to_microns $point_y] um for [$inst getName]"
  }
  lassign $best cost key x
  lassign $key row_left row_bottom row_right row_top orient site
  $inst setOrient $orient
  $inst setLocation $x $row_bottom
  $inst setPlacementStatus FIRM
  dict lappend row_spans $key [list $x [expr {$x + $width}]]
  lappend held_boxes [list $x $row_bottom [expr {$x + $width}] $row_top]
}

# GROUPS
# Each group takes free sites around its point and is fixed there, so that the timed placement and
# later repair leave it in place. Left to the placer, groups drifted up to 90 um from their logic.
# The search sees the rows up to 4 um above and below the point and 20 um to either side.
# Flop QN stays open for the chain stitch. The flops hang on the register clock itself. Behind a gate
# with its enable tied low the timer clocked them in no mode, so the scan inputs of the functional
# flops after them on a chain were unconstrained and their shift paths untimed. The clock gate hangs
# on the register clock with its output open, ready for a group of new flops.
set reach_x [ord::microns_to_dbu 20]
set reach_y [ord::microns_to_dbu 4]
set touched {}
set created 0
set flops 0
set group 0
foreach anchor $anchors {
  lassign $anchor x y near
  set row_spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs(([$box yMin] + [$box yMax]) / 2 - $y) > $reach_y || [$box xMax] < $x - $reach_x || [$box xMin] > $x + $reach_x} {
      continue
    }
    set spans {}
    foreach held $held_boxes {
      lassign $held left bottom right top
      if {$bottom < [$box yMax] && $top > [$box yMin] && $left < [$box xMax] && $right > [$box xMin]} {
        lappend spans [list $left $right]
      }
    }
    dict set row_spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]] $spans
  }

  set prefix spare_g$group
  set low [odb::dbNet_create $block ${prefix}_low]
  foreach {kind cell count} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
      set name ${prefix}_$kind[expr {[string is digit [string index $kind end]] ? "_" : ""}]$index
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
      place_spare $inst $x $y
      incr created
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        switch -- $kind/$pin {
          tie/L - gate/ENA - flop/D {
            $iterm connect $low
          }
          gate/CLK - flop/CLK {
            $iterm connect $register_clock
          }
          gate/SE - flop/SE {
            $iterm connect $scan_enable
          }
          default {
            if {$kind ni {flop gate} && [$iterm isInputSignal]} {
              $iterm connect $low
            }
          }
        }
      }
      if {$kind eq "flop"} {
        incr flops
      } else {
        lappend touched $name
      }
    }
  }
  puts [format "spares: group %d near %s at %.1f %.1f um" $group $near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr group
}
global_connect

# PROTECTION
# Gates, buffers, ties and the clock gate are held from now on. The tree builder refuses a held
# flop, so the flops are held once the tree is built.
set_dont_touch [get_cells $touched]
puts "spares: $spare_groups groups, $created cells, $flops flops for the scan chains"

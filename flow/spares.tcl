# SPARE GROUP
# Kind, cell and count of each group's cells. The tie holds every input of the group low.
set spare_cells {
  flop  SDFHx1_ASAP7_75t_L  4
  gate  ICGx4_ASAP7_75t_R   1
  inv   INVx1_ASAP7_75t_L   4
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  ao21  AO21x1_ASAP7_75t_L  2
  ao221 AO221x1_ASAP7_75t_L 1
  oa211 OA211x2_ASAP7_75t_L 1
  xor2  XOR2x1_ASAP7_75t_L  1
  fa    FAx1_ASAP7_75t_L    1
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
if {[llength $anchors] != $spare_groups} {
  error "spare cells: spare_places gives [llength $anchors] groups, spare_groups $spare_groups"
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

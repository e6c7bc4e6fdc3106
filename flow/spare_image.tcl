source flow/platform.tcl
set results $::env(FLOW_RESULTS)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lef $::env(FLOW_BOX_LEFS) {
  read_lef $lef
}
read_def $results/6_final.def

# SPARE GROUPS
set groups [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
if {[dict size $groups] == 0} {
  error "no spare cells in $results/6_final.def"
}

# ROOTS
# On a level with root groups, each tree into the partitions is traced back from every pin through
# buffers and inverters, and its root is the cell nearest the pins that all of a pin's paths share.
# The distance from each root to the nearest cell of a root group, and of any group, is reported,
# and that from the logic or register that drives the tree to the nearest group.
source flow/$::env(FLOW_LEVEL).tcl
set block [ord::get_db_block]
proc path_back {iterm} {
  set path {}
  for {set step 0} {$step < 16} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend path $driver
    set inputs {}
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$driver getMaster] getName]] || [llength $inputs] != 1} {
      break
    }
    set iterm [lindex $inputs 0]
  }
  return $path
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
# Distance from a point to the nearest cell of each group, in um
proc group_distances {point_x point_y} {
  global groups
  set nearest [dict create]
  dict for {group insts} $groups {
    foreach spare $insts {
      lassign [centre $spare] x y
      set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
      if {![dict exists $nearest $group] || $distance < [dict get $nearest $group]} {
        dict set nearest $group $distance
      }
    }
  }
  return $nearest
}
set first_root_group 0
foreach {patterns count} $spare_places {
  incr first_root_group $count
}
set roots {}
if {[info exists spare_roots]} {
  foreach pin_pattern $spare_roots {
    lassign [split $pin_pattern /] inst_pattern term_pattern
    set paths [dict create]
    foreach inst [$block getInsts] {
      if {[string match $inst_pattern [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          set term [[$iterm getMTerm] getName]
          if {[string match $term_pattern $term]} {
            dict lappend paths $term [path_back $iterm]
          }
        }
      }
    }
    set distances {}
    set closest_distances {}
    set source_distances {}
    set tree_roots [dict create]
    dict for {term term_paths} $paths {
      set root ""
      foreach inst [lindex $term_paths 0] {
        if {[llength [lsearch -all -exact [lmap path $term_paths {expr {$inst in $path}}] 1]] == [llength $term_paths]} {
          set root $inst
          break
        }
      }
      if {$root eq ""} {
        error "$pin_pattern: the paths back from $term share no cell"
      }
      dict set tree_roots [$root getName] $root
      set nearest [group_distances {*}[centre $root]]
      set closest [lindex [lsort -real -stride 2 -index 1 $nearest] 1]
      set from_source [group_distances {*}[centre [lindex $term_paths 0 end]]]
      lappend source_distances [lindex [lsort -real -stride 2 -index 1 $from_source] 1]
      set root_groups [dict filter $nearest script {other distance} {expr {$other >= $first_root_group}}]
      lappend distances [expr {[dict size $root_groups] > 0 ? [lindex [lsort -real -stride 2 -index 1 $root_groups] 1] : "inf"}]
      lappend closest_distances $closest
    }
    set distances [lsort -real $distances]
    set closest_distances [lsort -real $closest_distances]
    set source_distances [lsort -real $source_distances]
    puts [format "roots: %s, %d pin names, %d roots such as %s, to a root group %.1f to %.1f um (median %.1f), to any group %.1f to %.1f um, from the driving logic to any group %.1f to %.1f um" \
      $pin_pattern [dict size $paths] [dict size $tree_roots] [lindex [dict keys $tree_roots] 0] \
      [lindex $distances 0] [lindex $distances end] [lindex $distances [expr {[llength $distances] / 2}]] \
      [lindex $closest_distances 0] [lindex $closest_distances end] \
      [lindex $source_distances 0] [lindex $source_distances end]]
    lappend roots $term_pattern [dict values $tree_roots]
  }
}

# Highlights only draw in a running GUI, so the picture is taken inside one without a window.
# Each group is marked by its number at the middle of its cells.
gui::show {
  dict for {group insts} $groups {
    set xs {}
    set ys {}
    foreach inst $insts {
      gui::highlight_inst [$inst getName] 0
      set box [$inst getBBox]
      lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    gui::add_label [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {[tcl::mathfunc::max {*}$ys] + 1.5}] g$group center yellow 14
  }
  foreach {name tree_roots} $roots {
    foreach root $tree_roots {
      gui::highlight_inst [$root getName] 1
    }
    lassign [centre [lindex $tree_roots 0]] x y
    gui::add_label $x [expr {$y - 2.5}] $name center cyan 12
  }
  save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $results/6_final_spares.png
} false
puts "spares: [dict size $groups] groups and [expr {[llength $roots] / 2}] tree roots marked in $results/6_final_spares.png"

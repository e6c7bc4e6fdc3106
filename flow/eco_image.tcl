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
set stage $::env(FLOW_STAGE)
read_def $results/$stage.def
set block [ord::get_db_block]

# MARKED CELLS AND NETS
# Names from the footprint's lists, any of which may be empty: cells the ECO added, spare cells it
# used and nets it changed
proc read_names {path} {
  set file [open $path]
  set names [lsearch -all -inline -not -exact [split [read $file] "\n"] ""]
  close $file
  return $names
}
set added {}
foreach name [read_names $::env(ECO_CELLS)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cell $name is not in $results/$stage.def"
  }
  lappend added $inst
}
set spares {}
foreach name [read_names $::env(ECO_SPARES)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare cell $name is not in $results/$stage.def"
  }
  lappend spares $inst
}
set nets {}
set new_nets {}
foreach line [read_names $::env(ECO_NETS)] {
  lassign $line name status
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in $results/$stage.def"
  }
  lappend nets $net
  if {$status eq "new"} {
    lappend new_nets $net
  }
}
if {[llength $added] + [llength $spares] + [llength $nets] == 0} {
  error "nothing to mark: no added cell, used spare or changed net"
}

# SPARE GROUPS
set groups [dict create]
foreach inst $spares {
  regexp {^spare_g([0-9]+)_} [$inst getName] -> group
  dict lappend groups $group $inst
}

# Lower left and upper right corner in um around a list of cells
proc frame {insts margin} {
  set x_min Inf
  set y_min Inf
  set x_max -Inf
  set y_max -Inf
  foreach inst $insts {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [ord::dbu_to_microns [$box xMin]])}]
    set y_min [expr {min($y_min, [ord::dbu_to_microns [$box yMin]])}]
    set x_max [expr {max($x_max, [ord::dbu_to_microns [$box xMax]])}]
    set y_max [expr {max($y_max, [ord::dbu_to_microns [$box yMax]])}]
  }
  return [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
}

# Labels each group above its used cells, in the given size
proc label_groups {groups size} {
  set labels {}
  dict for {group insts} $groups {
    lassign [frame $insts 0] left bottom right top
    lappend labels [gui::add_label [expr {($left + $right) / 2}] [expr {$top + 1.5}] "g$group" center yellow $size]
  }
  return $labels
}

# The zoom takes every marked cell and every cell on a changed net, so that each new wire lies
# inside it.
set framed [concat $added $spares]
foreach net $nets {
  foreach iterm [$net getITerms] {
    lappend framed [$iterm getInst]
  }
}
set zoom [frame $framed 3]
puts "eco image: [llength $added] added cells, [llength $spares] used spares in [dict size $groups] groups,\
  [llength $nets] changed nets, zoom on $zoom um"

# Highlights only draw in a running GUI, so the pictures are taken inside one without a window.
# Cells added are group 0 of the highlights (green), used spares group 1 (yellow), new nets group 2
# (cyan) and the nets of the base that were routed again group 3 (magenta).
gui::show {
  foreach net $nets {
    gui::highlight_net [$net getName] [expr {$net in $new_nets ? 2 : 3}]
  }
  foreach inst $added {
    gui::highlight_inst [$inst getName] 0
  }
  foreach inst $spares {
    gui::highlight_inst [$inst getName] 1
  }
  set hidden_nets [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false}]

  # WHOLE TOP
  set labels [label_groups $groups 20]
  foreach inst $added {
    set box [$inst getBBox]
    lappend labels [gui::add_label [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] X center yellow 14]
  }
  save_image -width 1600 {*}$hidden_nets $results/${stage}_eco.png

  # ZOOM ON THE CHANGE
  foreach label $labels {
    gui::delete_label $label
  }
  set labels [label_groups $groups 14]

  # Loads of a new net more than 10 um from its driver carry their names, one label for the loads
  # within a 5 um square.
  set far [dict create]
  foreach net $new_nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [frame [list $driver] 0] left bottom
    foreach iterm [$net getITerms] {
      lassign [frame [list [$iterm getInst]] 0] load_left load_bottom load_right load_top
      if {abs($load_left - $left) + abs($load_bottom - $bottom) > 10} {
        set square [list [expr {round($load_left / 5)}] [expr {round($load_bottom / 5)}]]
        if {![dict exists $far $square]} {
          dict set far $square [list [expr {($load_left + $load_right) / 2}] [expr {$load_top + 0.8}] {}]
        }
        lassign [dict get $far $square] x y names
        dict set far $square [list $x $y [lsort -unique [concat $names [[$iterm getInst] getName]]]]
      }
    }
  }
  # Labels in the east half of the zoom end at their cells, so that none runs off the picture.
  dict for {square place} $far {
    lassign $place x y names
    set anchor [expr {$x > ([lindex $zoom 0] + [lindex $zoom 2]) / 2 ? "right center" : "left center"}]
    lappend labels [gui::add_label $x $y [join $names ", "] $anchor white 11]
  }

  # Layers and fill are hidden, so cells show as outlines and only the marked wires are drawn.
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width 1600 -area $zoom {*}$hidden_nets $results/${stage}_eco_zoom.png

  # ZOOM ON EACH USED GROUP
  # Close enough for the cell names to show
  foreach label $labels {
    gui::delete_label $label
  }
  gui::set_display_controls "Misc/Instances/Names" visible true
  dict for {group insts} $groups {
    save_image -width 1600 -area [frame $insts 1] {*}$hidden_nets $results/${stage}_eco_g$group.png
  }
} false

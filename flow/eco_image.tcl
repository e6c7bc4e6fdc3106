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

# ADDED CELLS
set file [open $::env(ECO_CELLS)]
set names [split [string trim [read $file]] "\n"]
close $file
if {[llength $names] == 0 || [lindex $names 0] == ""} {
  error "no cell names in $::env(ECO_CELLS)"
}
set block [ord::get_db_block]
set boxes {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "cell $name is not in $results/$stage.def"
  }
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Highlights only draw in a running GUI, so the pictures are taken inside one without a window.
gui::show {
  set x_min Inf
  set y_min Inf
  set x_max -Inf
  set y_max -Inf
  foreach name $names box $boxes {
    lassign [lmap value $box {ord::dbu_to_microns $value}] left bottom right top
    gui::highlight_inst $name 0
    gui::add_label [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}] X center yellow 14
    set x_min [expr {min($x_min, $left)}]
    set y_min [expr {min($y_min, $bottom)}]
    set x_max [expr {max($x_max, $right)}]
    set y_max [expr {max($y_max, $top)}]
  }

  # WHOLE TOP
  save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $results/${stage}_eco.png

  # ZOOM ON ADDED CELLS
  # Signal wires hide the highlighted cells at this scale.
  set margin 5
  save_image -width 1600 \
    -area [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $results/${stage}_eco_zoom.png
} false

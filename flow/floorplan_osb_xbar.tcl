# Port names of a bus in bit order
proc ordered_ports {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

# ARRAY PIN SLOTS
# The north edge carries every arr_ pin, west to east in quadrant and lane order, on M3 and M5
# at every second track, so the edge is as wide as those slots need. arr_valid sits in the middle.
set array_pins {}
foreach quadrant {0 1} {
  foreach operand {a b} {
    lappend array_pins {*}[ordered_ports arr_q${quadrant}_$operand*]
  }
}
lappend array_pins arr_valid
foreach quadrant {2 3} {
  foreach operand {a b} {
    lappend array_pins {*}[ordered_ports arr_q${quadrant}_$operand*]
  }
}

# Slots on both layers, up to a span that surely holds every pin, are merged west to east.
set corner_space 2.0
set reach [expr {$corner_space + 1.05 * [llength $array_pins] / (1 / 0.072 + 1 / 0.096)}]
set slots {}
foreach {layer offset step} {M3 0.009 0.072 M5 0.012 0.096} {
  set x [expr {$offset + ceil($corner_space / $step) * $step}]
  while {$x < $reach} {
    lappend slots [list $layer $x]
    set x [expr {$x + $step}]
  }
}
set slots [lrange [lsort -real -index 1 $slots] 0 [expr {[llength $array_pins] - 1}]]
set pin_span [expr {[lindex $slots end 1] + $corner_space}]

# SIZE
# The outline is frozen, so the cell area sets only the utilization that results.
set margin [expr {4 * $row_height}]
lassign $outline die_width die_height
if {$pin_span > $die_width + 1e-6} {
  error [format "array pins need %.2f um of the %.2f um north edge" $pin_span $die_width]
}
set core_width [expr {floor(($die_width - 2 * $margin) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $margin) / $row_height + 1e-6) * $row_height}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $tracks_tcl

# ARRAY PINS
foreach pin $array_pins slot $slots {
  lassign $slot layer x
  place_pin -pin_name $pin -layer $layer -location [list $x $die_height] -force_to_die_boundary
}

# SLICE AND CONTROL PINS
# Slice 0 arrives from the west, slice 1 from the east, slices 2 and 3 and the control from the south.
set third [expr {$die_width / 3}]
set_io_pin_constraint -pin_names [concat [ordered_ports slice0_a*] [ordered_ports slice0_b*]] -region left:* -group -order
set_io_pin_constraint -pin_names [concat [ordered_ports slice1_a*] [ordered_ports slice1_b*]] -region right:* -group -order
set_io_pin_constraint -pin_names [concat [ordered_ports slice2_a*] [ordered_ports slice2_b*]] -region bottom:0-$third -group -order
set_io_pin_constraint -pin_names [concat [ordered_ports slice3_a*] [ordered_ports slice3_b*]] \
  -region bottom:[expr {2 * $third}]-$die_width -group -order
set_io_pin_constraint -pin_names [concat [get_ports in_*] [get_ports core_*] [get_ports scan_*]] \
  -region bottom:$third-[expr {2 * $third}]
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks

# PARTITIONS
set slices {}
set xbar ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "osb_slice"} {
    lappend slices $inst
  } elseif {$master eq "osb_xbar"} {
    set xbar $inst
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
if {[llength $slices] != 4 || $xbar eq ""} {
  error "top holds [llength $slices] slices and [expr {$xbar eq "" ? 0 : 1}] crossbar"
}
# Each slice netlist must hold its four SRAMs, sixteen in the design.
set source [open [file dirname $results]/osb_slice/1_synth.v]
set srams [regexp -all -line {^\s*fakeram_256x128\s} [read $source]]
close $source
puts "floorplan: [llength $slices] slices of $srams SRAMs, [expr {[llength $slices] * $srams}] in the design"
if {[llength $slices] * $srams != 16} {
  error "design holds [expr {[llength $slices] * $srams}] SRAMs, expected 16"
}

set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set xbar_width [ord::dbu_to_microns [[$xbar getMaster] getWidth]]
set xbar_height [ord::dbu_to_microns [[$xbar getMaster] getHeight]]

# SIZE
# Slices take the corners, the crossbar sits between the upper two under a band of port buffers,
# and every channel between partitions is at most channel_max wide. The outline is frozen: the
# smallest 3:2 rectangle around that row, whose height also holds both slices and a middle band as
# wide as a channel.
set margin [expr {4 * $row_height}]
lassign $outline die_width die_height
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set channel [expr {($core_width - 2 * $slice_width - $xbar_width) / 2}]
puts [format "floorplan: die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um, channels %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $channel]
if {$channel > $channel_max + 0.2 || $channel < 0} {
  error [format "channel of %.2f um is outside 0 to %.1f um" $channel $channel_max]
}
if {2 * $slice_height > $core_height || $xbar_height + $port_band + $slice_height > $core_height} {
  error "partitions do not fit the outline's height"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $tracks_tcl

# PARTITION PLACES
# Origins stay on a common multiple of the M3 and M5 pitches across, and of M4 and M6 upwards,
# so the partitions' pins stay on the top's tracks, mirrored copies too.
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set west $core_left
set east [expr {$core_right - $slice_width}]
set south $core_bottom
set north [expr {$core_top - $slice_height}]

# The middle band between slices 0 and 2 holds the register block under the west pins. On the east
# side nothing needs it, so slices 1 and 3 close up to a plain channel and the rest of the band goes
# to their gaps at the die's north and south edges.
set band [expr {$core_height - 2 * $slice_height}]
set east_inset [expr {max(0.0, ($band - $channel_max) / 2)}]
set places [list \
  [list [lindex $slices 0] $west $north R0] \
  [list [lindex $slices 1] $east [expr {$north - $east_inset}] MY] \
  [list [lindex $slices 2] $west $south R0] \
  [list [lindex $slices 3] $east [expr {$south + $east_inset}] MY] \
  [list $xbar [expr {$core_left + $slice_width + $channel}] [expr {$core_top - $port_band - $xbar_height}] R0]]
foreach place $places {
  lassign $place inst x y orientation
  set x [expr {ceil($x / 0.144 - 1e-6) * 0.144}]
  set y [expr {ceil($y / 0.192 - 1e-6) * 0.192}]
  if {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] > $core_right} {
    set x [expr {$x - 0.144}]
  }
  if {$y + [ord::dbu_to_microns [[$inst getMaster] getHeight]] > $core_top} {
    set y [expr {$y - 0.192}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ARRAY PINS
# Each arr_ pin stands straight above the crossbar pin that drives it, on the same layer.
foreach iterm [$xbar getITerms] {
  set name [[$iterm getMTerm] getName]
  if {![string match arr_* $name]} {
    continue
  }
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  place_pin -pin_name $name -layer [$layer getName] -location [list $x $die_height] -force_to_die_boundary
}

# WEST, SOUTH AND CLOCK PINS
# Commands, registers and scan enter the middle band between slices 0 and 2, with the clocks and
# resets at its centre. The fill link enters under the centre of the die.
set band_low [expr {$core_bottom + $slice_height}]
set band_high [expr {$core_top - $slice_height}]
set band_middle [expr {($band_low + $band_high) / 2}]
set_io_pin_constraint -pin_names [concat [get_ports cmd_*] [get_ports ahb_*] [get_ports scan_*] [get_ports *_rst_n]] \
  -region left:$band_low-$band_high
set_io_pin_constraint -pin_names [concat [get_ports core_clk] [get_ports fab_clk]] -region left:[expr {$band_middle - 1}]-[expr {$band_middle + 1}]
set fill_low [expr {$die_width / 2 - $xbar_width / 2}]
set fill_high [expr {$die_width / 2 + $xbar_width / 2}]
set_io_pin_constraint -pin_names [get_ports fill_*] -region bottom:$fill_low-$fill_high
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks

# TOP LOGIC ROOM
set free_area [expr {$core_width * $core_height - 4 * $slice_width * $slice_height - $xbar_width * $xbar_height}]
puts [format "floorplan: top cells %.1f um2 in %.1f um2 outside the partitions (%.1f%%)" \
  $cell_area $free_area [expr {100 * $cell_area / $free_area}]]

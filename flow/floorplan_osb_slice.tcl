# SRAMS
# The four SRAMs stand in one row, full core height. Ping and pong of one operand face each other
# across a channel that holds the ping/pong select and the reuse registers. A pong and B ping stand
# back to back, and the strip between B pong and the east edge holds the fill buffer and the ports.
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp {sram_([ab])_(ping|pong)} [$inst getName] -> operand bank]} {
    error "SRAM [$inst getName] names no operand and bank"
  }
  dict set srams $operand$bank $inst
}
if {[dict size $srams] != 4} {
  error "slice holds [dict size $srams] SRAMs, expected 4"
}
set sram_master [[dict get $srams aping] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# SIZE
# The outline is frozen, so the cell area sets only the utilization that results. The SRAMs stand
# full core height.
set margin [expr {4 * $row_height}]
lassign $outline die_width die_height
set core_width [expr {floor(($die_width - 2 * $margin) / $site_width + 1e-6) * $site_width}]
set core_height [expr {ceil($sram_height / $row_height) * $row_height}]
if {$core_height + 2 * $margin > $die_height + 1e-6} {
  error [format "SRAMs of %.2f um do not fit the %.2f um outline" $sram_height $die_height]
}
set free_area [expr {$core_width * $core_height - 4 * $sram_width * $sram_height}]
puts [format "floorplan: outline %.2f x %.2f um, utilization %.1f%% outside the SRAMs" \
  $die_width $die_height [expr {100.0 * $cell_area / $free_area}]]

# CHANNELS
# Each operand channel gets room for its reuse file at the slice's utilization beside the macro
# halos, and the strip takes the rest.
set channel_min 6.0
set free_width [expr {$core_width - 4 * $sram_width}]
foreach operand {a b} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match "u_reuse_${operand}.*" [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  set width [expr {max($channel_min, $area / $utilization / $core_height + 2 * $macro_halo)}]
  set channel($operand) [expr {round($width / $site_width) * $site_width}]
}
set strip [expr {$free_width - $channel(a) - $channel(b)}]
if {$strip < $channel_min} {
  error [format "slice strip %.1f um is narrower than %.1f um" $strip $channel_min]
}
puts [format "floorplan: core %.2f x %.2f um, channels A %.2f B %.2f, strip %.2f um" \
  $core_width $core_height $channel(a) $channel(b) $strip]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $tracks_tcl

# SRAM PLACES
# MY turns the pins, which the macro has on its left edge, to the right. The M4 pins lie on the
# track grid only where the macro stands on a multiple of the 0.048 um M4 pitch, so the row of
# SRAMs starts at the first such height in the core; off it the router finds no way into them.
set x $margin
set y [expr {ceil($margin / 0.048 - 1e-6) * 0.048}]
if {$y + $sram_height > $margin + $core_height} {
  error [format "SRAMs at %.3f um overrun the core top" $y]
}
place_macro -macro_name [[dict get $srams aping] getName] -location [list $x $y] -orientation MY -exact
set x [expr {$x + $sram_width + $channel(a)}]
place_macro -macro_name [[dict get $srams apong] getName] -location [list $x $y] -orientation R0 -exact
set x [expr {$x + $sram_width}]
place_macro -macro_name [[dict get $srams bping] getName] -location [list $x $y] -orientation MY -exact
set x [expr {$x + $sram_width + $channel(b)}]
place_macro -macro_name [[dict get $srams bpong] getName] -location [list $x $y] -orientation R0 -exact
foreach inst [dict values $srams] {
  $inst setPlacementStatus FIRM
}

# PINS
# Every pin is on the east edge: read data in the upper half, commands and fill in the lower half.
# The pins stand three M4 tracks apart and 0.2 um long, since pins two tracks apart and under 0.1 um
# long left the top's router shorts against the slice's obstruction. They stay off M6, where the
# top's supply straps end beside the edge and left spacing markers at pins next to them, and the
# edge holds them all on M4 when the command group takes only the room that it needs.
set top_edge [expr {$die_height - $margin}]
set middle [expr {$die_height / 2}]
set quarter [expr {$die_height / 4}]
set pin_step [expr {3 * 0.048}]
set control_pins [concat [get_ports rd_*] [get_ports core_*] [get_ports scan_*]]
set control_low [expr {$middle - 1.25 * $pin_step * [llength $control_pins]}]
set_io_pin_constraint -pin_names [lsort -dictionary [lmap port [get_ports out_a*] {get_name $port}]] \
  -region right:[expr {$middle + $quarter}]-$top_edge -group -order
set_io_pin_constraint -pin_names [lsort -dictionary [lmap port [get_ports out_b*] {get_name $port}]] \
  -region right:$middle-[expr {$middle + $quarter}] -group -order
set_io_pin_constraint -pin_names $control_pins -region right:$control_low-$middle
set_io_pin_constraint -pin_names [get_ports fill_*] -region right:$margin-$control_low
set_pin_length -hor_length 0.2 -ver_length 0.2
place_pins -hor_layers {M4} -ver_layers {M5} -min_distance 3 -min_distance_in_tracks

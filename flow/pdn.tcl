source flow/load.tcl
read_db $results/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL ROWS
# Rails on M1 and M2, M5 straps across them.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

if {$grid_pin_layer eq "M6"} {
  # PARTITION STRAPS
  # The M6 straps are the block's only supply pins, which the parent reaches from M7.
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M5 M6}
} else {
  # TOP STRAPS
  # M6 and M7 carry the rows' supply up to the M8 and M9 mesh. M6 and M8 both run horizontally,
  # so the M7 straps run on over the partitions and meet their M6 pins by vias. That takes about
  # 11% of the M7 tracks over each partition (reported below), and leaves the partitions free of
  # the M8 pitch, on which they would otherwise have to be placed.
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $top_m7_pitch -offset 1.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $top_mesh_pitch -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $top_mesh_pitch -offset 2.0
  add_pdn_connect -grid core -layers {M5 M6}
  # V6 and V7 cuts 78 nm apart meet the deck's spacing, V8 cuts 114 nm apart its wire rules.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {osb_slice osb_xbar} -halo {0 0 0 0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

# SRAMS
# The macro's supply pins are M4 rails, met by M5 straps over it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# M7 TRACK COST
# Share of the M7 tracks over each partition that the supply straps take, with their spacing.
set m7 [[[ord::get_db] getTech] findLayer M7]
set m7_pitch [$m7 getPitch]
set m7_spacing [$m7 getSpacing]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  set taken 0
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
          continue
        }
        if {[$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax] && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
          incr taken [expr {int(ceil(double([$wire getDX] + $m7_spacing) / $m7_pitch))}]
        }
      }
    }
  }
  set tracks [expr {[$box getDX] / $m7_pitch}]
  puts [format "grid: M7 straps take %d of %d tracks over %s (%.1f%%)" $taken $tracks [$inst getName] [expr {100.0 * $taken / $tracks}]]
}
write_db $results/3_pdn.odb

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
  save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $results/6_final_spares.png
} false
puts "spares: [dict size $groups] groups marked in $results/6_final_spares.png"

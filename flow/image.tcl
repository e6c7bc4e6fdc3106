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

# Supply straps would hide the cells.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $results/$stage.png

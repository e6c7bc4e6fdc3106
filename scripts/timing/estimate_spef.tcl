source flow/platform.tcl

# PLACED LEVEL
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lef $::env(ESTIMATE_BOX_LEFS) {
  read_lef $lef
}
foreach lib [cell_libs SS] {
  read_liberty $lib
}
read_liberty $sram_lib
read_def $::env(ESTIMATE_DEF)

# WIRES FROM PLACEMENT
# The kit's layer values, as the flow uses them before routing
source $setrc_tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
puts "estimate: wrote $::env(ESTIMATE_SPEF)"

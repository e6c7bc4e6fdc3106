set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
source flow/platform.tcl
source flow/$level.tcl

set_thread_count $::env(FLOW_THREADS)

# VIEWS
# One corner a session: SS unless the stage asks for another.
set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lef $::env(FLOW_BOX_LEFS) {
  read_lef $lef
}
foreach lib [cell_libs $corner] {
  read_liberty $lib
}
read_liberty $sram_lib
foreach lib $::env(FLOW_BOX_LIBS_$corner) {
  read_liberty $lib
}

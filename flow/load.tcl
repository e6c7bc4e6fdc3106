set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
source flow/platform.tcl
source flow/$level.tcl

set_thread_count $::env(FLOW_THREADS)

# TOOL OPTIONS
# The tool's own options, where its hook file gives them
set hold_repair_options {}
proc tool_layout_options {} {}
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

# VIEWS
# One corner a session: SS unless the stage asks for another. A stage that repairs at SS and FF
# together names both in corners before it sources this file.
set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
if {![info exists corners]} {
  set corners [list $corner]
}
set corner [lindex $corners 0]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lef $::env(FLOW_BOX_LEFS) {
  read_lef $lef
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach view_corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  foreach lib [cell_libs $view_corner] {
    read_liberty {*}$scene $lib
  }
  read_liberty {*}$scene $sram_lib
  foreach lib $::env(FLOW_BOX_LIBS_$view_corner) {
    read_liberty {*}$scene $lib
  }
}

set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
source flow/platform.tcl
source flow/$level.tcl

set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# Slow corner only, LVT first for the units, macro views last.
read_liberty {*}[cell_libs SS]
read_liberty $sram_lib
foreach box_lib $::env(FLOW_BOX_LIBS) {
  read_liberty $box_lib
}
set_dont_use $dont_use_cells
read_lef $tech_lef {*}$cell_lefs $sram_lef

# Leakier twins count as larger, which keeps SLVT to the late paths.
set_layout_estimate -figures [list leak_price $slvt_leak_price]

# REGISTERS
# Every register of the RTL keeps its cell and its polarity, so that equivalence and sign-off pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set blackbox_options {}
foreach module $::env(FLOW_BLACKBOXES) {
  lappend blackbox_options -blackbox $module
}
read_rtl -top $level {*}$blackbox_options {*}$::env(FLOW_SOURCES)
foreach sdc $::env(FLOW_SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}

synthesize -stages $results/1_synth_stages
report_results
report_cell_usage > $results/1_synth_cells.rpt

# MACRO COUNT
foreach {master expected} $macro_count {
  set found [llength [get_cells -filter "ref_name == $master"]]
  puts "macros: $found $master (expected $expected)"
  if {$found != $expected} {
    error "$level holds $found $master, expected $expected"
  }
}

# THRESHOLD SHARE
set cells [get_cells -filter "ref_name =~ *_ASAP7_75t_*"]
set slvt [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]
set share [expr {double([llength $slvt]) / [llength $cells]}]
puts [format "threshold: %d of %d cells SLVT (%.1f%%, limit %.0f%%)" \
  [llength $slvt] [llength $cells] [expr {100 * $share}] [expr {100 * $slvt_share_max}]]
if {$share > $slvt_share_max} {
  error "SLVT share [format %.3f $share] over $slvt_share_max"
}

write_netlist $results/1_synth.v

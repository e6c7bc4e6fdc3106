set level $::env(FLOW_LEVEL)
set work $::env(EQUIV_WORK)
source flow/platform.tcl
source flow/$level.tcl

# REFERENCE
# The RTL as word-level cells, with the scan outputs taken off: the RTL ties them low, the
# stitched netlist drives them from its chains.
set libs [concat [cell_libs SS] [list $sram_lib]]
read_liberty {*}$libs
read_rtl -top $level {*}$::env(FLOW_SOURCES)
remove_ports scan_out
write_reference -findings $work/in/ref.findings $work/in/ref.v

# JOB
# Only the core clock ticks in a partition; scan_en is held low, so every scan flop takes D.
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join [lmap lib $libs {format '%s' $lib}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['core_clk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'equiv.log'"
puts $job "threads: $::env(FLOW_THREADS)"
puts $job "budget_wall_s: 1800"
close $job

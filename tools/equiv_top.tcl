set level osb_top
set work $::env(EQUIV_WORK)
source flow/platform.tcl
source flow/$level.tcl

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

set sources $::env(EQUIV_SOURCES)

# REFERENCE
# Partitions are boxes, compared at their pins. The RTL ties the scan outputs low while the
# stitched netlist drives them from its chains, so both sides lose them.
# Libraries by absolute path, since the checker runs in the work folder
set libs [concat [cell_libs SS] [lmap lib $::env(FLOW_BOX_LIBS_SS) {file normalize $lib}]]
read_liberty {*}$libs
read_rtl -top $level -blackbox osb_slice -blackbox osb_xbar {*}$sources
remove_ports scan_out
write_reference -findings $work/in/ref.findings $work/in/ref.v

# NETLIST COPY
# The scan outputs become plain wires, so that their chains stay and nothing reads them.
set netlist [read_text $::env(EQUIV_NETLIST)]
set header_end [string first ");" $netlist [string first "module $level" $netlist]]
set header [string range $netlist 0 $header_end]
set removed [regsub {,\s*scan_out\s*\)$} $header ")" header]
if {!$removed} {
  set removed [regsub {\mscan_out\s*,\s*} $header "" header]
}
if {$removed != 1} {
  error "no port scan_out in the header of $level"
}
set body [string range $netlist [expr {$header_end + 1}] end]
if {[regsub {\moutput\s*(\[\d+:0\])\s*scan_out\s*;} $body {wire \1 scan_out;} body] != 1} {
  error "no single output declaration of scan_out in $level"
}
write_text $work/in/net.v $header$body

# JOB
# Both clocks tick, so the control rule is off and the crossings go unchecked here. scan_en is held
# low, so every scan flop takes D.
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
puts $job "clock: \['core_clk', 'fab_clk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
if {[file isdirectory $work/in/stages]} {
  puts $job "hints: \['in/stages'\]"
}
puts $job "report_json: 'report.json'"
puts $job "log_file: 'equiv.log'"
puts $job "threads: $::env(FLOW_THREADS)"
puts $job "budget_wall_s: 3600"
close $job

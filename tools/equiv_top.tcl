set level osb_top
set work $::env(EQUIV_WORK)
source flow/platform.tcl
source flow/$level.tcl

# Replaces one exact piece of a source text, and stops where it is not found exactly once
proc replace_once {text old new where} {
  set at [string first $old $text]
  if {$at < 0 || [string first $old $text [expr {$at + 1}]] >= 0} {
    error "$where does not hold '$old' exactly once"
  }
  return [string replace $text $at [expr {$at + [string length $old] - 1}] $new]
}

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

# STAND-IN REFERENCE
# The checker has no cut points and drops only whole output ports, so the containment proof reads
# the 1.1 sources with x in place of what release 1.2 adds or changes, and takes x as a don't-care:
# CTRL bit 2 as read back, the ID_VERSION bit that changed, and STATUS[12:11] as the core snapshot
# takes them. The new registers have no partner and reach the ports only through these bits.
# Note that the don't-care also covers the two x defaults of the 1.1 reference, which the proof
# against the RTL of the release shows to be unseen.
set sources $::env(EQUIV_SOURCES)
if {$::env(EQUIV_STAND_IN) eq "1"} {
  file mkdir $work/stand_in
  set edits {
    osb_pkg.sv
    {localparam logic [15:0] ID_VERSION = 16'h0100;}
    {localparam logic [15:0] ID_VERSION = 16'b0000_0001_0000_00x0;}
    osb_regs.sv
    {({32{read_ctrl}} & {30'd0, ctrl_fab})}
    {({32{read_ctrl}} & {29'd0, 1'bx, ctrl_fab})}
    osb_regs.sv
    {assign status = {21'd0, pipe_busy, cmd_occupancy, fill_occupancy, fill_bank, read_bank, bank_full};}
    {assign status = {19'd0, 2'bxx, pipe_busy, cmd_occupancy, fill_occupancy, fill_bank, read_bank, bank_full};}
  }
  set edited [dict create]
  foreach {name old new} $edits {
    set index [lsearch -glob $sources */$name]
    if {$index < 0} {
      error "no source $name among the sources"
    }
    if {![dict exists $edited $name]} {
      dict set edited $name [read_text [lindex $sources $index]]
    }
    dict set edited $name [replace_once [dict get $edited $name] $old $new $name]
    lset sources $index $work/stand_in/$name
  }
  dict for {name text} $edited {
    write_text $work/stand_in/$name $text
  }
}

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
# low, so every scan flop takes D. Only the stand-in reference holds deliberate x.
set golden_x free
if {$::env(EQUIV_STAND_IN) eq "1"} {
  set golden_x dont_care
}
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join [lmap lib $libs {format '%s' $lib}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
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

# CELL GROUPS
# Every placed cell falls in exactly one group, judged by its leaf name and its master. Cells that
# the flow inserts are known by their name whatever their master, so the names are tried first.
# Spare cells go apart from everything else once they exist.
set cell_groups {clock_tree registers clock_gates logic hold repair ports spare fill_tap macro}
set cell_group_labels {
  clock_tree  "clock tree"
  registers   "registers"
  clock_gates "clock gates"
  logic       "logic"
  hold        "hold cells"
  repair      "setup and slew repair"
  ports       "port buffers"
  spare       "spare cells"
  fill_tap    "fill and tap"
  macro       "SRAMs"
}

# Inserted cells: name prefix, pattern of the leaf name, group
set inserted_cells {
  spare       {^spare_}        spare
  hold        {^hold}          hold
  rebuffer    {^rebuffer}      repair
  load_slew   {^load_slew}     repair
  split       {^split}         repair
  wire        {^wire}          repair
  max_cap     {^max_cap}       repair
  max_length  {^max_length}    repair
  remap       {^remap}         repair
  input       {^input[0-9]+$}  ports
  output      {^output[0-9]+$} ports
  port_buffer {^port_buffer_}  ports
  clkbuf      {^clkbuf}        clock_tree
  clkinv      {^clkinv}        clock_tree
  clkload     {^clkload}       clock_tree
  cts         {^cts}           clock_tree
}

# Prefix and group of an inserted cell, empty for a cell from synthesis. A name from the flat
# netlist carries its instance path, which is cut off.
proc inserted_cell {name} {
  set leaf [lindex [split $name /] end]
  foreach {prefix pattern group} $::inserted_cells {
    if {[regexp $pattern $leaf]} {
      return [list $prefix $group]
    }
  }
  return {}
}

proc cell_group {name master} {
  set inserted [inserted_cell $name]
  if {[llength $inserted]} {
    return [lindex $inserted 1]
  }
  if {[regexp {^fakeram} $master]} {
    return macro
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    return fill_tap
  }
  if {[regexp {^ICG} $master]} {
    return clock_gates
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    return registers
  }
  return logic
}

# Master without its threshold flavour (BUFx2_ASAP7_75t_L gives BUFx2)
proc master_size {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master "" size
  return $size
}

# Adds a list of values to the running sums under a key
proc add_sums {var key values} {
  upvar 1 $var sums
  if {![dict exists $sums $key]} {
    dict set sums $key [lrepeat [llength $values] 0]
  }
  dict set sums $key [lmap sum [dict get $sums $key] value $values {expr {$sum + $value}}]
}

# Scan twin of a register instance, or "" for a cell that stays as it is
proc scan_twin {inst} {
  global scan_exclude
  set name [$inst getName]
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  set cell [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x[1-3])_(ASAP7_75t_\w+)$} $cell -> size flavour]} {
    return SDFH${size}_$flavour
  }
  if {[regexp {^DFFLQN(x[1-3])_(ASAP7_75t_\w+)$} $cell -> size flavour]} {
    return SDFL${size}_$flavour
  }
  return ""
}

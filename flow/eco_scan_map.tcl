source flow/load.tcl
read_db $::env(ECO_BASE)/6_4_eco.odb
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}

# Source of a scan input: the flop, partition pin or port behind the buffers that hold repair put on
# the net
proc scan_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return [list pin [$inst getName] [[$driver getMTerm] getName]]
    }
    if {[$inst findITerm SI] ne "NULL"} {
      return [list flop [$inst getName]]
    }
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      error "scan path through [$inst getName] ([$master getName])"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# SCAN MAP
# Every scan input and scan output port of the released layout with its source, and the clock and
# length of each of the top's own chains
set block [ord::get_db_block]
set map [open $::env(FLOW_RESULTS)/8_scan_map.txt w]
set flops 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} {
    continue
  }
  set source [scan_source [$si getNet]]
  if {$source eq ""} {
    error "scan input of [$inst getName] has no source"
  }
  puts $map [list flop [$inst getName] {*}$source]
  incr flops
}
set fab_flops [lmap cell [all_registers -clock fab_clk -cells] {string map {\\ {}} [get_full_name $cell]}]
for {set index 0} {$index < $scan_first + $scan_chains} {incr index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set source [scan_source [$bterm getNet]]
  if {$source eq ""} {
    error "scan_out\[$index\] has no source"
  }
  puts $map [list port "scan_out\[$index\]" {*}$source]
  if {$index < $scan_first} {
    continue
  }
  set length 0
  set clock core_clk
  while {[lindex $source 0] eq "flop"} {
    set name [lindex $source 1]
    if {$length == 0 && [lsearch -exact $fab_flops [string map {\\ {}} $name]] >= 0} {
      set clock fab_clk
    }
    incr length
    set source [scan_source [[[$block findInst $name] findITerm SI] getNet]]
  }
  puts $map [list chain $index $clock $length]
  puts "scan map: chain $index on $clock, $length flops"
}
close $map
puts "scan map: $flops scan inputs"

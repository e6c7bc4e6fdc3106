# Clock port of a flop, traced back from its clock pin through clock gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set inputs [lmap candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {set candidate} else {continue}
      }]
      if {[llength $inputs] != 1} {
        return ""
      }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

# Drives an output port from a net in place of the constant that the RTL gives it
proc drive_port {bterm net} {
  set old [$bterm getNet]
  $bterm disconnect
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $upstream
  }
  $bterm connect $net
}

# SCAN FLOPS BY CLOCK
# A chain never changes clock, so each clock port gets its own chains, in proportion to its flops.
set block [ord::get_db_block]
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan flop [$inst getName] has a clock from no port"
  }
  dict lappend flops_by_clock $clock $inst
}

set flop_total 0
dict for {clock flops} $flops_by_clock {
  incr flop_total [llength $flops]
}
if {[dict size $flops_by_clock] > $scan_chains} {
  error "$level has [dict size $flops_by_clock] scan clocks for $scan_chains chains"
}

set chain_sets {}
set chains_left $scan_chains
set clocks_left [dict size $flops_by_clock]
dict for {clock flops} $flops_by_clock {
  set share [expr {max(1, min($chains_left - $clocks_left + 1, round(double($scan_chains) * [llength $flops] / $flop_total)))}]
  if {$clocks_left == 1} {
    set share $chains_left
  }
  incr chains_left -$share
  incr clocks_left -1

  # Flops behind one clock gate share a branch of the tree, while branches reach the flops up to
  # 25 ps apart. A chain that hops between branches at every flop needs hold padding on most of its
  # links, so each gate's flops are stitched in a run of their own, and the runs follow each other
  # from west to east. A run sweeps its flops in upright strips, up one and down the next. The strip
  # width sqrt(3 A / n) for n flops over an area A keeps the sweep shortest.
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set runs {}
  dict for {net members} $groups {
    set xs [lmap inst $members {lindex [$inst getLocation] 0}]
    set ys [lmap inst $members {lindex [$inst getLocation] 1}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set width [expr {[tcl::mathfunc::max {*}$xs] - $x_low}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set strip [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $members]))}]
    set strips [dict create]
    foreach inst $members x $xs y $ys {
      dict lappend strips [expr {int(($x - $x_low) / $strip)}] [list $inst $y $x]
    }
    set ordered_run {}
    set upward 1
    foreach index [lsort -integer [dict keys $strips]] {
      set column [lsort -integer -index 1 [lsort -integer -index 2 [dict get $strips $index]]]
      if {!$upward} {
        set column [lreverse $column]
      }
      set upward [expr {!$upward}]
      foreach member $column {
        lappend ordered_run [lindex $member 0]
      }
    }
    lappend runs [list [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs]}] $ordered_run]
  }
  set ordered {}
  foreach run [lsort -real -index 0 $runs] {
    lappend ordered {*}[lindex $run 1]
  }
  set size [expr {int(ceil(double([llength $ordered]) / $share))}]
  if {$size > $scan_chain_limit} {
    error "clock $clock needs chains of $size flops, over the limit of $scan_chain_limit"
  }
  for {set band 0} {$band < $share} {incr band} {
    lappend chain_sets [list $clock [lrange $ordered [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]]
  }
  puts "scan: clock $clock, flops of [dict size $groups] clock gates in $share chains"
}

# STITCH
# Chain i runs from scan_in[first + i] to scan_out[first + i].
set chain_index $scan_first
foreach chain_set $chain_sets {
  lassign $chain_set clock flops
  set in_term [$block findBTerm "scan_in\[$chain_index\]"]
  set out_term [$block findBTerm "scan_out\[$chain_index\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "$level has no scan port pair $chain_index"
  }
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    $in_term connect $in_net
  }

  # Flops nearest the input port start the chain.
  set first_box [[lindex $flops 0] getBBox]
  set last_box [[lindex $flops end] getBBox]
  lassign [$in_term getFirstPinLocation] ok port_x port_y
  set first_distance [expr {abs([$first_box xMin] - $port_x) + abs([$first_box yMin] - $port_y)}]
  set last_distance [expr {abs([$last_box xMin] - $port_x) + abs([$last_box yMin] - $port_y)}]
  if {$last_distance < $first_distance} {
    set flops [lreverse $flops]
  }

  # A synchronizer's first stage never ends a chain, since the port would then sample it. First
  # stages often sit side by side, so the last flop that is none of them moves to the end.
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $flops $index] getName]
    set first_stage 0
    foreach pattern $scan_not_last {
      if {[string match $pattern $name]} {
        set first_stage 1
      }
    }
    if {!$first_stage} {
      break
    }
  }
  if {$index >= 0 && $index < [llength $flops] - 1} {
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
  }

  set previous $in_net
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  drive_port $out_term $previous
  puts "scan: chain $chain_index on $clock, [llength $flops] flops"
  incr chain_index
}

# PARTITION CHAINS
# A partition's chains come out on its own scan_out pins and go straight to the top's ports.
foreach {name first} $scan_partitions {
  set inst [$block findInst $name]
  set index 0
  while {[set iterm [$inst findITerm "scan_out\[$index\]"]] ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_scan_out\[$index\]"]
      $iterm connect $net
    }
    drive_port [$block findBTerm "scan_out\[[expr {$first + $index}]\]"] $net
    incr index
  }
  puts "scan: $index chains of $name on scan_out\[$first\] and up"
}

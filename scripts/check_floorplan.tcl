set passed 0
set failed 0

proc report {ok name detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name $detail"
    incr passed
  } else {
    puts "FAIL $name $detail"
    incr failed
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 ? 1 : 0}]
}

# INPUTS
# CHECK_SETTINGS defaults to the flow's settings of the level.
foreach name {CHECK_LEVEL CHECK_DEF CHECK_LEFS CHECK_RULES} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    report 0 inputs "$name is not set"
    finish
  }
}
set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set lef_files $::env(CHECK_LEFS)
set rules_file $::env(CHECK_RULES)
set settings_file flow/$level.tcl
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
  set settings_file $::env(CHECK_SETTINGS)
}
foreach file [concat $lef_files $rules_file [list $def_file $settings_file]] {
  if {![file readable $file]} {
    report 0 inputs "cannot read $file"
    finish
  }
}

# RULES AND FLOW SETTINGS
# Both are plain Tcl variables, read in safe interpreters so that neither can run commands here.
# A later rules file overrides an earlier one.
proc load_values {paths} {
  set interp [interp create -safe]
  foreach path $paths {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[catch {$interp eval $text} message]} {
      interp delete $interp
      error "$path does not read as Tcl: $message"
    }
  }
  return $interp
}
if {[catch {
  set rules [load_values $rules_file]
  set settings [load_values [list $settings_file]]
} message]} {
  report 0 inputs $message
  finish
}

proc rule {name} {
  global rules
  if {![$rules eval [list info exists $name]]} {
    error "no rules file sets $name"
  }
  return [$rules eval [list set $name]]
}

proc has_setting {name} {
  global settings
  return [$settings eval [list info exists $name]]
}

proc setting {name} {
  global settings settings_file
  if {![has_setting $name]} {
    error "$settings_file sets no $name"
  }
  return [$settings eval [list set $name]]
}

proc number {value what} {
  if {![string is double -strict $value]} {
    error "$what is '$value', not a number"
  }
  return [expr {double($value)}]
}

# Upper layer of a range such as M2-M6
proc upper_layer {range what} {
  if {![regexp {^M\d+-(M\d+)$} $range -> layer]} {
    error "$what is '$range', not a layer range"
  }
  return $layer
}

proc routing_level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    error "$name is no routing layer"
  }
  return [$layer getRoutingLevel]
}

# LAYOUT
if {[catch {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $def_file
} message]} {
  report 0 inputs "reading the layout failed: $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  report 0 inputs "$def_file gives no design"
  finish
}
if {[$block getName] ne $level} {
  report 0 inputs "$def_file holds [$block getName], not $level"
  finish
}
set die [$block getDieArea]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc overlap_um2 {a b} {
  set width [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {[um $width] * [um $height]}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc first_few {items} {
  set text [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append text ", ..."
  }
  return $text
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  # Taps, end caps, fillers and decaps are not counted as standard cells.
  set type [$master getType]
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type] || [string match PAD* $type]
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  lappend cells $inst
}

# CHECKS
proc check_utilization {} {
  global block macros cells
  # Core: the bounding box of the rows and the macros, since the rows are cut around each macro.
  set core {}
  foreach row [$block getRows] {
    lappend core [corners [$row getBBox]]
  }
  foreach inst $macros {
    lappend core [corners [$inst getBBox]]
  }
  if {[llength $core] == 0} {
    error "the design has no rows"
  }
  set core_box [list \
    [tcl::mathfunc::min {*}[lmap box $core {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $core {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $core {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $core {lindex $box 3}]]]
  set core_area [overlap_um2 $core_box $core_box]
  set macro_area 0.0
  foreach inst $macros {
    set macro_area [expr {$macro_area + [overlap_um2 [corners [$inst getBBox]] $core_box]}]
  }
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set free_area [expr {$core_area - $macro_area}]
  if {$free_area <= 0} {
    error "the macros fill the core"
  }
  set percent [expr {100.0 * $cell_area / $free_area}]
  puts [format "FIGURE utilization_pct %.1f" $percent]

  set target [rule utilization_target]
  set detail [format "%.1f%% = standard cells %.1f um2 / (core %.1f um2 - macros %.1f um2), keep-outs counted as core" \
    $percent $cell_area $core_area $macro_area]
  if {$target eq ""} {
    puts "NOTE utilization $detail; no band at $::level"
    return
  }
  set target [expr {100.0 * [number $target utilization_target]}]
  set band [expr {100.0 * [number [rule utilization_band] utilization_band]}]
  set low [expr {$target - $band}]
  if {[$::rules eval {info exists utilization_floor}]} {
    set low [expr {100.0 * [number [rule utilization_floor] utilization_floor]}]
  }
  report [expr {$percent >= $low && $percent <= $target + $band}] utilization \
    [format "%s; %.0f%% to %.0f%% (plan %.0f%%)" $detail $low [expr {$target + $band}] $target]
}

proc check_slvt_share {} {
  global cells
  set slvt 0
  foreach inst $cells {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  if {[llength $cells] == 0} {
    error "the design has no standard cells"
  }
  set percent [expr {100.0 * $slvt / [llength $cells]}]
  puts [format "FIGURE slvt_pct %.1f" $percent]
  set limit [expr {100.0 * [number [rule slvt_share_max] slvt_share_max]}]
  report [expr {$percent <= $limit}] slvt_share \
    [format "%.1f%% (%d of %d standard cells end in _SL); limit %.0f%%" $percent $slvt [llength $cells] $limit]
}

proc check_keepout {} {
  global block macros settings_file
  if {[llength $macros] == 0} {
    return
  }
  if {[has_setting macro_halo]} {
    set halo [number [setting macro_halo] "macro_halo of $settings_file"]
    set source $settings_file
  } else {
    set halo [number [rule macro_halo] "macro_halo of the rules"]
    set source "the rules"
  }
  set halo_dbu [ord::microns_to_dbu $halo]
  set rings {}
  foreach inst $macros {
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    lappend rings [list [$inst getName] [list [expr {$x0 - $halo_dbu}] [expr {$y0 - $halo_dbu}] \
      [expr {$x1 + $halo_dbu}] [expr {$y1 + $halo_dbu}]]]
  }
  set offenders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [corners [$inst getBBox]]
    foreach ring $rings {
      lassign $ring name ring_box
      if {[overlap_um2 $box $ring_box] > 0} {
        lappend offenders "[$inst getName] at $name"
      }
    }
  }
  report [expr {[llength $offenders] == 0}] keepout \
    [format "%d cells inside the %.2f um halo (from %s) of %d macros%s" [llength $offenders] $halo $source \
      [llength $macros] [expr {[llength $offenders] ? ": [first_few $offenders]" : ""}]]
}

proc check_macros {} {
  global macros
  set expected [rule macro_count]
  set found [dict create]
  foreach inst $macros {
    dict incr found [[$inst getMaster] getName]
  }
  set wrong {}
  foreach name [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
    set want [expr {[dict exists $expected $name] ? [dict get $expected $name] : 0}]
    set have [expr {[dict exists $found $name] ? [dict get $found $name] : 0}]
    if {$want != $have} {
      lappend wrong "$have $name where $want are expected"
    }
  }
  report [expr {[llength $wrong] == 0}] macros \
    [expr {[llength $wrong] ? [join $wrong ", "] : "found [expr {[dict size $found] ? $found : "none"}]"}]
}

proc find_macros {pattern} {
  global macros
  return [lmap inst $macros {
    if {[string match $pattern [$inst getName]]} {set inst} else {continue}
  }]
}

proc check_macro_orientation {} {
  global macros
  set expected [rule macro_orientation]
  if {[llength $macros] == 0 && [llength $expected] == 0} {
    return
  }
  set wrong {}
  set checked 0
  foreach inst $macros {
    set want ""
    foreach {pattern orientation} $expected {
      if {[string match $pattern [$inst getName]]} {
        set want $orientation
        break
      }
    }
    if {$want eq ""} {
      lappend wrong "[$inst getName] has no rule"
    } elseif {[$inst getOrient] ne $want} {
      lappend wrong "[$inst getName] [$inst getOrient] (wants $want)"
    }
    incr checked
  }
  foreach {pattern orientation} $expected {
    if {[llength [find_macros $pattern]] == 0} {
      lappend wrong "no macro matches $pattern"
    }
  }
  report [expr {[llength $wrong] == 0}] macro_orientation \
    [expr {[llength $wrong] ? [first_few $wrong] : "$checked macros as the rules give"}]
}

# Side of a macro on which its signal pins lie, from their placed shapes
proc pin_face {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {$count == 0} {
    error "[$inst getName] has no signal pins"
  }
  return [expr {$sum / $count > $centre ? "east" : "west"}]
}

proc check_macro_facing {} {
  set pairs [rule macro_facing]
  if {[llength $pairs] == 0} {
    return
  }
  set wrong {}
  set channels {}
  foreach pair $pairs {
    set found [lmap pattern $pair {find_macros $pattern}]
    if {[llength $pair] != 2 || [llength [lindex $found 0]] != 1 || [llength [lindex $found 1]] != 1} {
      lappend wrong "pair {$pair} does not name two macros"
      continue
    }
    set west [lindex $found 0 0]
    set east [lindex $found 1 0]
    if {[[$west getBBox] xMin] > [[$east getBBox] xMin]} {
      lassign [list $east $west] west east
    }
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {[pin_face $west] ne "east" || [pin_face $east] ne "west" || $channel <= 0} {
      lappend wrong [format "%s pins %s, %s pins %s, channel %.2f um" [$west getName] [pin_face $west] \
        [$east getName] [pin_face $east] $channel]
    } else {
      lappend channels [format "%.2f" $channel]
    }
  }
  report [expr {[llength $wrong] == 0}] macro_facing \
    [expr {[llength $wrong] ? [first_few $wrong] : "[llength $pairs] pairs face each other across channels of $channels um"}]
}

proc check_macro_places {} {
  global die
  set places [rule macro_places]
  if {[llength $places] == 0} {
    return
  }
  set die_box [corners $die]
  set middle_x [expr {([lindex $die_box 0] + [lindex $die_box 2]) / 2.0}]
  set middle_y [expr {([lindex $die_box 1] + [lindex $die_box 3]) / 2.0}]
  set wrong {}
  foreach place $places {
    lassign $place pattern kind side distance
    set found [find_macros $pattern]
    if {[llength $found] != 1} {
      lappend wrong "$pattern matches [llength $found] macros"
      continue
    }
    lassign [corners [[lindex $found 0] getBBox]] x0 y0 x1 y1
    switch -- "$kind $side" {
      "half west" {set ok [expr {$x1 <= $middle_x}]}
      "half east" {set ok [expr {$x0 >= $middle_x}]}
      "half north" {set ok [expr {$y0 >= $middle_y}]}
      "half south" {set ok [expr {$y1 <= $middle_y}]}
      "edge north" {set gap [um [expr {[lindex $die_box 3] - $y1}]]}
      "edge south" {set gap [um [expr {$y0 - [lindex $die_box 1]}]]}
      default {error "place '$place' is not understood"}
    }
    if {$kind eq "edge"} {
      set ok [expr {$gap <= [number $distance "distance of $pattern"]}]
      if {!$ok} {
        lappend wrong [format "%s %.2f um from the %s edge (at most %s)" $pattern $gap $side $distance]
      }
    } elseif {!$ok} {
      lappend wrong "$pattern not in the $side half"
    }
  }
  report [expr {[llength $wrong] == 0}] macro_places \
    [expr {[llength $wrong] ? [first_few $wrong] : "[llength $places] places met"}]
}

# PINS
proc signal_pins {} {
  return [lmap bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {continue} else {set bterm}
  }]
}

# Die edges that a pin's shapes touch, or "" for a pin that is not placed
proc pin_edges {bterm} {
  global die
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {NONE UNPLACED} && [llength [$bpin getBoxes]] > 0} {
      set placed 1
    }
  }
  if {!$placed} {
    return ""
  }
  set box [$bterm getBBox]
  set edges {}
  if {[$box xMin] <= [$die xMin]} {lappend edges west}
  if {[$box xMax] >= [$die xMax]} {lappend edges east}
  if {[$box yMin] <= [$die yMin]} {lappend edges south}
  if {[$box yMax] >= [$die yMax]} {lappend edges north}
  if {[llength $edges] == 0} {
    return inside
  }
  return $edges
}

proc check_pin_sides {} {
  set sides [rule pin_sides]
  set wrong {}
  set pins [signal_pins]
  foreach bterm $pins {
    set name [$bterm getName]
    set want ""
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} {
        set want $side
        break
      }
    }
    set edges [pin_edges $bterm]
    if {$want eq ""} {
      lappend wrong "$name has no rule"
    } elseif {$edges eq ""} {
      lappend wrong "$name not placed"
    } elseif {$want ni $edges} {
      lappend wrong "$name [join $edges /] (wants $want)"
    }
  }
  report [expr {[llength $wrong] == 0 && [llength $pins] > 0}] pin_sides \
    [format "%d of %d signal pins off their side%s" [llength $wrong] [llength $pins] \
      [expr {[llength $wrong] ? ": [first_few $wrong]" : ""}]]
}

proc check_pin_parts {} {
  global die
  set parts [rule pin_parts]
  if {[llength $parts] == 0} {
    return
  }
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set wrong {}
  set checked 0
  foreach {pattern part} $parts {
    set matched 0
    foreach bterm [signal_pins] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      incr matched
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      switch -- $part {
        upper {set ok [expr {$y > $middle_y}]}
        lower {set ok [expr {$y < $middle_y}]}
        western {set ok [expr {$x < $middle_x}]}
        eastern {set ok [expr {$x > $middle_x}]}
        default {error "part '$part' is not understood"}
      }
      if {!$ok} {
        lappend wrong "[$bterm getName] not in the $part part"
      }
    }
    if {$matched == 0} {
      lappend wrong "no pin matches $pattern"
    }
    incr checked $matched
  }
  report [expr {[llength $wrong] == 0}] pin_parts \
    [format "%d of %d pins out of their part%s" [llength $wrong] $checked \
      [expr {[llength $wrong] ? ": [first_few $wrong]" : ""}]]
}

proc check_pin_order {} {
  set orders [rule pin_order]
  if {[llength $orders] == 0} {
    return
  }
  set wrong {}
  set checked 0
  foreach {edge buses} $orders {
    set sequence {}
    foreach bus $buses {
      set bits {}
      foreach bterm [signal_pins] {
        if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base bit] && $base eq $bus} {
          lappend bits [list $bit $bterm]
        }
      }
      if {[llength $bits] == 0} {
        lappend wrong "no pins of $bus"
      }
      foreach bit [lsort -integer -index 0 $bits] {
        lappend sequence [lindex $bit 1]
      }
    }
    set previous ""
    set last -inf
    foreach bterm $sequence {
      set box [$bterm getBBox]
      if {$edge in {north south}} {
        set position [expr {([$box xMin] + [$box xMax]) / 2.0}]
      } else {
        set position [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
      if {$position <= $last} {
        lappend wrong [format "%s at %.3f um is not past %s" [$bterm getName] [um [expr {int($position)}]] $previous]
      }
      set last $position
      set previous [$bterm getName]
    }
    incr checked [llength $sequence]
  }
  report [expr {[llength $wrong] == 0}] pin_order \
    [format "%d pins out of order among %d%s" [llength $wrong] $checked \
      [expr {[llength $wrong] ? ": [first_few $wrong]" : ""}]]
}

# SCAN
# Buffers and inverters (ASAP7 names) that a chain may pass through
proc is_buffer {master} {
  if {![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {incr inputs}
    if {[$mterm getIoType] eq "OUTPUT"} {incr outputs}
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan flop inputs, partition scan inputs and scan outputs that a net reaches through buffers
proc chain_stops {net} {
  set stops {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend stops [list port $index]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          lappend stops [list partition $index $inst]
        }
      } elseif {$pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[is_buffer $master]} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $stops
}

# Follows chain index from its scan_in port: {end flops hops problem}
proc trace_chain {index} {
  set block [ord::get_db_block]
  set flops {}
  set hops {}
  set seen [dict create]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {1} {
    set stops [chain_stops $net]
    if {[llength $stops] == 0} {
      return [list "" $flops $hops "stops after [llength $flops] flops"]
    }
    if {[llength $stops] > 1} {
      return [list "" $flops $hops "forks after [llength $flops] flops"]
    }
    lassign [lindex $stops 0] kind where inst
    if {$kind eq "port"} {
      return [list $where $flops $hops ""]
    }
    if {$kind eq "flop"} {
      if {[dict exists $seen $where]} {
        return [list "" $flops $hops "loops at [$where getName]"]
      }
      dict set seen $where 1
      lappend flops $where
      set net [output_net $where]
    } else {
      lappend hops [list [$inst getName] $where]
      set out [$inst findITerm "scan_out\[$where\]"]
      if {$out eq "NULL"} {
        return [list "" $flops $hops "[$inst getName] has no scan_out\[$where\]"]
      }
      set net [$out getNet]
    }
  }
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc check_scan_chains {} {
  global block
  set limit [expr {int([number [rule scan_chain_limit] scan_chain_limit])}]
  set unscanned [rule scan_unscanned]
  lassign [rule scan_own_chains] own_first own_last
  set expected [dict create]
  for {set index $own_first} {$index <= $own_last} {incr index} {
    dict set expected $index own
  }
  foreach {partition range} [rule scan_partition_chains] {
    lassign $range first last
    for {set index $first} {$index <= $last} {incr index} {
      dict set expected $index [list $partition [expr {$index - $first}]]
    }
  }

  set scan_flops {}
  set driven 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend scan_flops $inst
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr driven
    }
  }

  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> way index] && ![dict exists $expected $index]} {
      lappend wrong "[$bterm getName] belongs to no chain of the rules"
    }
  }
  set traces [dict create]
  set own_flops 0
  dict for {index owner} $expected {
    foreach way {in out} {
      if {[$block findBTerm "scan_$way\[$index\]"] eq "NULL"} {
        lappend wrong "no port scan_$way\[$index\]"
      }
    }
    if {[$block findBTerm "scan_in\[$index\]"] eq "NULL"} {
      continue
    }
    dict set traces $index [trace_chain $index]
    if {$owner eq "own"} {
      incr own_flops [llength [lindex [dict get $traces $index] 1]]
    }
  }

  # UNSTITCHED
  if {$own_flops == 0 && $driven == 0} {
    set stitched [number [rule scan_stitched] scan_stitched]
    report [expr {!$stitched}] scan_chains [format "unstitched: %d scan flops, no scan input connected%s" \
      [llength $scan_flops] [expr {$stitched ? "; the rules ask for stitched chains" : ""}]]
    return
  }

  # STITCHED
  set in_chain [dict create]
  set longest 0
  dict for {index trace} $traces {
    lassign $trace end flops hops problem
    set owner [dict get $expected $index]
    foreach inst $flops {
      if {[dict exists $in_chain $inst]} {
        lappend wrong "[$inst getName] is in two chains"
      }
      dict set in_chain $inst $index
      if {[matches_any $unscanned [$inst getName]]} {
        lappend wrong "[$inst getName] is a reset synchronizer flop in chain $index"
      }
    }
    if {$problem ne ""} {
      lappend wrong "chain $index $problem"
      continue
    }
    if {$end != $index} {
      lappend wrong "chain $index ends at scan_out\[$end\]"
    }
    if {$owner eq "own"} {
      if {[llength $hops] > 0} {
        lappend wrong "chain $index passes through [lindex $hops 0 0]"
      }
      if {[llength $flops] == 0 || [llength $flops] > $limit} {
        lappend wrong "chain $index holds [llength $flops] flops"
      }
    } elseif {[llength $flops] > 0 || [llength $hops] != 1 || [lindex $hops 0] ne $owner} {
      lappend wrong "chain $index goes through [llength $flops] flops of $::level and {$hops}, not only {$owner}"
    }
    set longest [expr {max($longest, [llength $flops])}]
  }
  set left 0
  foreach inst $scan_flops {
    if {![dict exists $in_chain $inst] && ![matches_any $unscanned [$inst getName]]} {
      incr left
    }
  }
  if {$left > 0} {
    lappend wrong "$left scan flops in no chain"
  }
  report [expr {[llength $wrong] == 0}] scan_chains \
    [expr {[llength $wrong] ? [first_few $wrong] : \
      "[dict size $traces] chains, [dict size $in_chain] flops of $::level, longest $longest (limit $limit)"}]
}

proc check_scan_unscanned {} {
  global block
  set patterns [rule scan_unscanned]
  if {[llength $patterns] == 0} {
    return
  }
  set flops 0
  set scanned {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![matches_any $patterns [$inst getName]] || [$master findMTerm CLK] eq "NULL"
        || ([$master findMTerm QN] eq "NULL" && [$master findMTerm Q] eq "NULL")} {
      continue
    }
    incr flops
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] ne "NULL"} {
      lappend scanned [$inst getName]
    }
  }
  report [expr {$flops > 0 && [llength $scanned] == 0}] scan_unscanned \
    [format "%d reset synchronizer flops (%s), %d with a connected scan input%s" $flops [join $patterns " "] \
      [llength $scanned] [expr {[llength $scanned] ? ": [first_few $scanned]" : ""}]]
}

# LAYERS
proc shape_levels {boxes} {
  set levels {}
  foreach box $boxes {
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$box getTechLayer]
    }
    lappend levels [list [$layer getName] [$layer getRoutingLevel]]
  }
  return $levels
}

proc check_routing_layers {} {
  global settings_file
  set top [rule top_routing_layer]
  set top_level [routing_level $top]
  set wrong {}
  foreach name {signal_layers clock_layers} {
    set layer [upper_layer [setting $name] "$name of $settings_file"]
    if {$layer ne $top} {
      lappend wrong "$name [setting $name] ends at $layer"
    }
  }
  set pins [signal_pins]
  foreach bterm $pins {
    foreach bpin [$bterm getBPins] {
      foreach level [shape_levels [$bpin getBoxes]] {
        if {[lindex $level 1] > $top_level} {
          lappend wrong "[$bterm getName] on [lindex $level 0]"
        }
      }
    }
  }
  report [expr {[llength $wrong] == 0}] routing_layers \
    [expr {[llength $wrong] ? [first_few $wrong] : \
      "signal_layers [setting signal_layers] and clock_layers [setting clock_layers] end at $top; [llength $pins] signal pins at or below it"}]
}

proc check_supply_layers {} {
  global block
  set top [rule top_supply_layer]
  set top_level [routing_level $top]
  set wrong {}
  set shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach level [shape_levels [$swire getWires]] {
        incr shapes
        if {[lindex $level 1] > $top_level} {
          lappend wrong "[$net getName] on [lindex $level 0]"
        }
      }
    }
  }
  set wrong [lsort -unique $wrong]
  report [expr {[llength $wrong] == 0 && $shapes > 0}] supply_layers \
    [expr {[llength $wrong] ? [first_few $wrong] : "$shapes supply shapes, none above $top"}]
}

proc check_flow_settings {} {
  global settings_file
  set wrong {}
  set target [rule utilization_target]
  if {$target ne "" && abs([number [setting utilization] utilization] - [number $target utilization_target]) > 0.005} {
    lappend wrong "utilization [setting utilization], plan $target"
  }
  if {[number [setting slvt_share_max] slvt_share_max] > [number [rule slvt_share_max] slvt_share_max]} {
    lappend wrong "slvt_share_max [setting slvt_share_max] over [rule slvt_share_max]"
  }
  if {[number [setting scan_chain_limit] scan_chain_limit] > [number [rule scan_chain_limit] scan_chain_limit]} {
    lappend wrong "scan_chain_limit [setting scan_chain_limit] over [rule scan_chain_limit]"
  }
  lassign [rule scan_own_chains] first last
  if {[setting scan_first] != $first || [setting scan_chains] != $last - $first + 1} {
    lappend wrong "chains [setting scan_chains] from [setting scan_first], plan $first to $last"
  }
  set partitions [lmap {name range} [rule scan_partition_chains] {list $name [lindex $range 0]}]
  if {[join $partitions] ne [join [setting scan_partitions]]} {
    lappend wrong "scan_partitions {[setting scan_partitions]}, plan {[join $partitions]}"
  }
  if {[lsort [setting scan_exclude]] ne [lsort [rule scan_unscanned]]} {
    lappend wrong "scan_exclude {[setting scan_exclude]}, plan {[rule scan_unscanned]}"
  }
  if {[lsort -stride 2 -index 0 [setting macro_count]] ne [lsort -stride 2 -index 0 [rule macro_count]]} {
    lappend wrong "macro_count {[setting macro_count]}, plan {[rule macro_count]}"
  }
  report [expr {[llength $wrong] == 0}] flow_settings \
    [expr {[llength $wrong] ? [join $wrong ", "] : "$settings_file agrees with the rules"}]
}

# RUN
# A script that sources this one may narrow the list.
if {![info exists checks]} {
  set checks {
    flow_settings utilization slvt_share keepout macros macro_orientation macro_facing macro_places
    pin_sides pin_parts pin_order scan_chains scan_unscanned routing_layers supply_layers
  }
}
puts "checking $def_file as $level with $rules_file and $settings_file"
foreach check $checks {
  if {[catch {check_$check} message]} {
    report 0 $check "not judged: $message"
  }
}
finish

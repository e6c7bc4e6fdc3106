source flow/platform.tcl
source scripts/timing/cell_groups.tcl

# PLACED LEVEL
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lef $::env(PLACED_BOX_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

# CELLS BY GROUP
# Count and area by group, by inserted prefix, and for hold and repair cells by prefix and master.
# The partitions placed at the top are counted in their own runs. A cell that is not placed is
# counted apart and nowhere else.
set groups [dict create]
set prefixes [dict create]
set masters [dict create]
set unplaced 0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] && ![regexp {^fakeram} $master_name]} {
    incr partitions
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set name [$inst getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set group [cell_group $name $master_name]
  add_sums groups $group [list 1 $area]
  set inserted [inserted_cell $name]
  if {[llength $inserted]} {
    add_sums prefixes [lindex $inserted 0] [list 1 $area]
  }
  if {$group in {hold repair}} {
    add_sums masters [list [lindex $inserted 0] [master_size $master_name]] [list 1 $area]
  }
}

foreach group $cell_groups {
  puts "label $group [dict get $cell_group_labels $group]"
}
foreach {prefix pattern group} $inserted_cells {
  puts "prefix $prefix $group"
}
dict for {group sums} $groups {
  puts [format "placed %s %d %.3f" $group {*}$sums]
}
dict for {prefix sums} $prefixes {
  puts [format "inserted %s %d %.3f" $prefix {*}$sums]
}
dict for {key sums} $masters {
  puts [format "master %s %s %d %.3f" {*}$key {*}$sums]
}
puts "result partitions $partitions"
puts "result unplaced $unplaced"
puts "placed: done"

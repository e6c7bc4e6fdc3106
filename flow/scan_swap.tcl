source flow/load.tcl
source flow/scan.tcl
read_db $results/3_pdn.odb

# FLOP SWAP
# Each plain flop is rebuilt as its scan twin under the same name, with its enable on scan_en.
# The scan input stays open until the chains are stitched by location after global placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "$level has no scan_en net"
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set twin [scan_twin $inst]
  if {$twin eq ""} {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      incr kept
    }
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  $inst setOrient $orient
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped, $kept flops left unscanned"

write_db $results/4_scan.odb

source flow/load.tcl
set stage 5_place
if {[info exists ::env(EQUIV_STAGE)]} {
  set stage $::env(EQUIV_STAGE)
}
read_db $results/$stage.odb

# The equivalence copy of the netlist leaves out the scan outputs, which the RTL ties low.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIV_NETLIST)

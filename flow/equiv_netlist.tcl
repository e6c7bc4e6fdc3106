source flow/load.tcl
read_db $results/5_place.odb

# The equivalence copy of the placed netlist leaves out the scan outputs, which the RTL ties low.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIV_NETLIST)

# Netlists of a placed level for the equivalence check

source flow/platform.tcl
read_db $env(LAYOUT_DB)
write_verilog $env(NETLIST_OUT)/netlist.v

# The copy for the check leaves out the scan outputs, which the RTL ties low and the chains now drive
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $env(NETLIST_OUT)/functional.v

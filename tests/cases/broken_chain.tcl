# Bad netlist for the scan shift simulation: the routed partition with one scan flop's scan input cut
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_db $env(LAYOUT_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    puts "scan input of [$inst getName] cut"
    [$inst findITerm SI] disconnect
    break
  }
}
write_verilog $env(CASE_NETLIST)

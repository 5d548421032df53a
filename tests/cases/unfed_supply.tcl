# Bad layout for the placement check: the placed partition with one flop's VDD pin taken off the grid
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_db $env(LAYOUT_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $env(CASE_DB)

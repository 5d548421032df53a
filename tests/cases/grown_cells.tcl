# Bad layout for the floorplan check: the placed partition recording 10% more synthesized cell area than its outline was sized for
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_db $env(LAYOUT_DB)
set property [odb::dbDoubleProperty_find [ord::get_db_block] synthesized_cell_area]
$property setValue [expr {[$property getValue] * 1.1}]
write_db $env(CASE_DB)

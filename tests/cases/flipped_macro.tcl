# Bad layout for the floorplan check: the placed partition with its taps macro turned back to R0,
# so that its pins face the west edge
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_db $env(LAYOUT_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
write_db $env(CASE_DB)

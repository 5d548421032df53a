# Bad layout for the top floorplan check: the top with u_partition2 turned upright (R0) in its place, its pins facing east
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef [concat $env(MACRO_LEFS) $env(BLOCK_LEFS)] {
  read_lef $lef
}
read_db $env(LAYOUT_DB)
set inst [[ord::get_db_block] findInst u_partition2]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM
write_db $env(CASE_DB)

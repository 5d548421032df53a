# Bad layout for the top floorplan check: the top with weight bank 1 moved 12 um east, over the edge of u_partition2
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef [concat $env(MACRO_LEFS) $env(BLOCK_LEFS)] {
  read_lef $lef
}
read_db $env(LAYOUT_DB)
set block [ord::get_db_block]
set inst [$block findInst u_bank1.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + round(12 * [$block getDefUnits])}] $y
$inst setPlacementStatus FIRM
write_db $env(CASE_DB)

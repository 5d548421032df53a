# Bad layout for the top floorplan check: the top with its die grown 1.5 um south and the south partitions moved with it
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef [concat $env(MACRO_LEFS) $env(BLOCK_LEFS)] {
  read_lef $lef
}
read_db $env(LAYOUT_DB)
set block [ord::get_db_block]
set step [expr {round(1.5 * [$block getDefUnits])}]
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [expr {[$die yMin] - $step}] [$die xMax] [$die yMax]]
foreach name {u_partition1 u_partition3} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y - $step}]
  $inst setPlacementStatus FIRM
}
write_db $env(CASE_DB)

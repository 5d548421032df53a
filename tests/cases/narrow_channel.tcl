# Bad layout for the floorplan check: the placed partition with its middle history macro moved 1 um west, into its pin channel
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_db $env(LAYOUT_DB)
set block [ord::get_db_block]
set history {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend history [list [[$inst getBBox] xMin] $inst]
  }
}
set inst [lindex [lsort -integer -index 0 $history] 1 1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - [$block getDefUnits]}] $y
$inst setPlacementStatus FIRM
write_db $env(CASE_DB)

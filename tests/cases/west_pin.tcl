# Bad layout for the floorplan check: the placed partition with the pin of wr_valid moved to the west edge
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_db $env(LAYOUT_DB)
set box [[lindex [[[ord::get_db_block] findBTerm wr_valid] getBPins] 0] getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDefUnits]}]
place_pin -pin_name wr_valid -layer M4 -location [list 0 $y] -force_to_die_boundary
write_db $env(CASE_DB)

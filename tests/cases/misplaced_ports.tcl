# Bad layout for the top floorplan check: the top with the pin of snd_valid moved to the north edge and that of wt_last up to M8
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef [concat $env(MACRO_LEFS) $env(BLOCK_LEFS)] {
  read_lef $lef
}
read_db $env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set x [expr {[$die xMin] / double($dbu) + 20.0}]
set y [expr {[$die yMax] / double($dbu)}]
place_pin -pin_name snd_valid -layer M5 -location [list $x $y] -force_to_die_boundary

set box [[lindex [[$block findBTerm wt_last] getBPins] 0] getBBox]
set x [expr {[$die xMax] / double($dbu)}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
place_pin -pin_name wt_last -layer M8 -location [list $x $y] -force_to_die_boundary
write_db $env(CASE_DB)

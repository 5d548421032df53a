# Bad layout for the cell class check: the routed partition with one placed buffer under a name that no
# step of the flow gives
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_db $env(LAYOUT_DB)
set block [ord::get_db_block]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] spare_buffer_1]
set core [$block getCoreArea]
$buffer setLocation [$core xMin] [$core yMin]
$buffer setPlacementStatus PLACED
write_db $env(CASE_DB)

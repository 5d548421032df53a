# Bad netlist for the clock check across the levels: the routed top with six buffers added ahead of the
# clock pin of u_partition0, so that its registers lag the top's
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef [concat $env(MACRO_LEFS) $env(BLOCK_LEFS)] {
  read_lef $lef
}
read_db $env(LAYOUT_DB)
set block [ord::get_db_block]
set pin [[$block findInst u_partition0] findITerm clk]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set stage 0} {$stage < 6} {incr stage} {
  set net [$pin getNet]
  set buffer [odb::dbInst_create $block $buffer_master late_clock_$stage]
  set late [odb::dbNet_create $block late_clock_$stage]
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $late
  $pin connect $late
}
write_verilog $env(CASE_NETLIST)

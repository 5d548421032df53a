# Bad layout for the floorplan check: the placed partition with an inverter between scan_en and one scan flop's enable
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_db $env(LAYOUT_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] inverted_scan_enable]
    set inverted [odb::dbNet_create $block inverted_scan_enable]
    $pin disconnect
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted
    $pin connect $inverted
    puts "scan enable of [$inst getName] inverted"
    break
  }
}
write_db $env(CASE_DB)

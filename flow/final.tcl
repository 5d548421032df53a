# Final database, netlist, parasitics and GDS of a level, and its timing on extracted wires

source flow/platform.tcl
read_db [expr {[info exists env(ROUTED_DB)] ? $env(ROUTED_DB) : "$env(RESULTS)/route.odb"}]
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]

# The database and DEF are written before extraction, which drops the router's patches
write_db $env(RESULTS)/final.odb
write_def $env(RESULTS)/final.def
write_verilog $env(RESULTS)/final.v
source $env(LAYOUT_HOOKS)
write_level_gds [concat $env(CELL_GDS) [expr {[info exists env(BLOCK_GDS)] ? $env(BLOCK_GDS) : {}}]] $env(RESULTS)/final.gds

extract_parasitics -ext_model_file $env(RCX_RULES)
write_spef $env(RESULTS)/final.spef
foreach corner $corners {
  read_spef -corner $corner $env(RESULTS)/final.spef
}

report_clock_skew -digits 1
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $env(RESULTS)/final_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $env(RESULTS)/final_paths.txt
report_design_area

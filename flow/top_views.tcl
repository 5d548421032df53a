# prc_top views for chip integration from a final database: the timing model of the one corner in CORNERS,
# in a session of its own and without the port drivers, and at SS the abstract

source flow/platform.tcl
read_db $env(RESULTS)/final.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]

set corner [lindex $corners 0]
read_spef -corner $corner $env(RESULTS)/final.spef
write_timing_model -corner $corner -library_name prc_top_$corner $env(VIEWS_OUT)/prc_top_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $env(VIEWS_OUT)/prc_top.lef
}

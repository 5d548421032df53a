# A level's constraints in the mode of SIGNOFF_MODE, as read on its final database with the built trees

source flow/platform.tcl
read_db $env(RESULTS)/final.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
read_spef $env(RESULTS)/final.spef
write_sdc -no_timestamp $env(SDC_OUT)

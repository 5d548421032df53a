# prc_partition views for the top, for the one corner in CORNERS

source flow/platform.tcl
read_db $env(LAYOUT_DB)

# The ports' drivers are left out, as the model would count them into every arc
rename ::set_driving_cell ::kept_set_driving_cell
proc ::set_driving_cell {args} {}
source flow/read_constraints.tcl
rename ::set_driving_cell {}
rename ::kept_set_driving_cell ::set_driving_cell

# Each corner is written in a session of its own, since a session with several gives the fast view the slow
# corner's clock-to-output
estimate_parasitics -placement
set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name prc_partition_$corner $env(RESULTS)/prc_partition_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $env(RESULTS)/prc_partition.lef
}

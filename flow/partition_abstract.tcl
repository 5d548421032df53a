# prc_partition views for the top from the final database: the abstract, and the timing model of the one
# corner in CORNERS. Each corner is written in a session of its own, since a session with several gives the
# fast view the slow corner's clock-to-output.

source flow/platform.tcl
read_db $env(RESULTS)/final.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]

set corner [lindex $corners 0]
read_spef -corner $corner $env(RESULTS)/final.spef
write_timing_model -corner $corner -library_name prc_partition_$corner $env(RESULTS)/prc_partition_$corner.lib

# The model gives the latest register's clock latency; the top also needs the registers' mean
set latencies {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_macro]} {
    lappend latencies [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
}
set handle [open $env(RESULTS)/prc_partition_$corner.latency w]
puts $handle [format "%.1f" [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
close $handle
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $env(RESULTS)/prc_partition.lef
}

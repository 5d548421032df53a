# prc_partition clock tree and timing repair behind it

source flow/platform.tcl
read_db $env(RESULTS)/place.odb
source flow/read_constraints.tcl
source flow/macro_clocks.tcl
source $env(LAYOUT_HOOKS)

# Clock wires are estimated on M5, where the tree is routed; the platform's figure is that of M2
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M4-M5

# Strong LVT buffers, which keep the tree shallow, and skew bounded so that the tree does not trade it for slack
set memory_clocks [detach_memory_clocks]
# CLOCK_BUFFERS, with commas between the names, replaces the list below the root
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
if {[info exists env(CLOCK_BUFFERS)] && $env(CLOCK_BUFFERS) ne ""} {
  set clock_buffers [split $env(CLOCK_BUFFERS) ,]
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers {*}$tree_skew_limit
attach_memory_clocks $memory_clocks

# Chains stitched again with each leaf's flops together
set scan_chains {clk {0 1 2 3}}
set scan_not_last {{*_sync.stage\[0\]*} {*u_reset_sync.meta\[0\]*}}
set scan_by_leaf 1
source flow/scan_stitch.tcl
detailed_placement

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Setup keeps 30 ps for the later RC update, hold 6 ps for flat timing across the levels. A build on the
# updated kit keeps only SETUP_MARGIN, and with HOLD_AT_CTS=0 leaves hold to the repair on global routes.
set setup_margin [expr {[info exists env(SETUP_MARGIN)] ? $env(SETUP_MARGIN) : 30}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
if {![info exists env(HOLD_AT_CTS)] || $env(HOLD_AT_CTS)} {
  repair_timing -hold -hold_margin 6
}
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 1
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area

write_db $env(RESULTS)/cts.odb

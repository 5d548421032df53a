# prc_top global and detailed routing: signals up to M7, M8 and M9 for power

source flow/platform.tcl
read_db $env(RESULTS)/cts.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
source $env(LAYOUT_HOOKS)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Global route, then repair on its wires
global_route -congestion_report_file $env(RESULTS)/congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
set setup_margin [expr {[info exists env(SETUP_MARGIN)] ? $env(SETUP_MARGIN) : 30}]
repair_timing -setup -setup_margin $setup_margin
# Options of the hold repair (with HOLD_MISSED_ONLY, no padding of ends that already meet the margin)
source tools/hold_repair.tcl
repair_timing -hold -hold_margin 6 {*}$hold_repair_options
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $env(RESULTS)/grt.odb

# Every row filled before detailed routing, so that the router sees the decaps' metal
source flow/fill_cells.tcl
filler_placement $fill_cells
global_connect
check_placement

set lowest_layer M2
set highest_layer M7
detailed_route -output_drc $env(RESULTS)/route_drc.rpt -bottom_routing_layer $lowest_layer -top_routing_layer $highest_layer
source flow/route_violations.tcl
check_antennas

write_db $env(RESULTS)/route.odb

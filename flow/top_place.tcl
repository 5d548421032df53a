# prc_top placement

source flow/platform.tcl
read_db $env(RESULTS)/floorplan.odb
source flow/read_constraints.tcl

set density 0.60
global_placement -timing_driven -density $density -skip_io

# Two chains on clk and one on hclk; chains 0 to 15 run through the partitions
set scan_chains {clk {16 17} hclk {18}}
set scan_not_last {*_sync.stage\[0\]*}
source flow/scan_stitch.tcl
global_placement -timing_driven -density $density -skip_io -skip_initial_place -incremental

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
detailed_placement
optimize_mirroring

# Setup repair on the placed cells, before the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $env(RESULTS)/place_paths.txt
report_design_area

write_db $env(RESULTS)/place.odb
write_def $env(RESULTS)/place.def

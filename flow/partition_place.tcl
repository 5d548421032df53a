# prc_partition placement

source flow/platform.tcl
read_db $env(RESULTS)/floorplan.odb
source flow/read_constraints.tcl
source $env(LAYOUT_HOOKS)

# Timing- and routability-driven placement. The pins are fixed by the floorplan, so the placer needs no
# -skip_io, which would turn both aims off. The global route keeps a quarter of every layer's tracks for
# pin access and detours, as the platform does, and the placer swells cells where its routes would crowd.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
set density 0.60
# The placer's own buffering and sizing passes are kept unless PLACER_REPAIR bounds them by overflow (0 keeps none)
set placer_repair [expr {[info exists env(PLACER_REPAIR)] ? [list -keep_resize_below_overflow $env(PLACER_REPAIR)] : {}}]
global_placement -timing_driven -routability_driven -density $density {*}$placer_repair

set scan_chains {clk {0 1 2 3}}
set scan_not_last {{*_sync.stage\[0\]*} {*u_reset_sync.meta\[0\]*}}
source flow/scan_stitch.tcl
global_placement -timing_driven -routability_driven -density $density -skip_initial_place -incremental {*}$placer_repair

# A buffer at every port, held against removal by later repair. Inputs that buffer_ports passes over,
# such as the asynchronous reset, get theirs one by one.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set port_buffers {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    continue
  }
  set first [[lindex [$net getITerms] 0] getInst]
  if {[llength [$net getITerms]] > 1 || ![string match BUF* [[$first getMaster] getName]]} {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set name [regsub -all {\W} [get_full_name $port] _]input
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -buffer_name $name -net_name $name
    set first [[lindex [[$bterm getNet] getITerms] 0] getInst]
  }
  lappend port_buffers [$first getName]
}
set_dont_touch [get_cells $port_buffers]

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
detailed_placement
optimize_mirroring

# Setup repair on the placed cells, before the clock tree. PLACE_SETUP_REPAIR can narrow its moves, since
# the clock tree and the repairs behind it follow.
set place_setup_repair [expr {[info exists env(PLACE_SETUP_REPAIR)] ? $env(PLACE_SETUP_REPAIR) : {}}]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 {*}$place_setup_repair
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $env(RESULTS)/place_paths.txt
report_design_area

write_db $env(RESULTS)/place.odb
write_def $env(RESULTS)/place.def

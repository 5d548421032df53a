# prc_top clock trees and timing repair behind them

source flow/platform.tcl
read_db $env(RESULTS)/place.odb
source flow/read_constraints.tcl
source flow/macro_clocks.tcl
source $env(LAYOUT_HOOKS)

# Clock wires are estimated on M5, where the trees' lower levels are routed
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The partitions' clock pins stay on the tree, which allows for the latency that their timing views give.
# The weight banks' pins come back one stage ahead of their registers.
set memory_clocks [detach_memory_clocks]
# CLOCK_BUFFERS, with commas between the names, replaces the list below the root
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
if {[info exists env(CLOCK_BUFFERS)] && $env(CLOCK_BUFFERS) ne ""} {
  set clock_buffers [split $env(CLOCK_BUFFERS) ,]
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers {*}$tree_skew_limit
attach_memory_clocks $memory_clocks

# Chains stitched again with each leaf's flops together
set scan_chains {clk {16 17} hclk {18}}
set scan_not_last {{*_sync.stage\[0\]*} {*u_reset_sync.meta\[0\]*}}
# SCAN_NOT_LAST, with commas between them, adds patterns of flops that must not end a chain
if {[info exists env(SCAN_NOT_LAST)] && $env(SCAN_NOT_LAST) ne ""} {
  lappend scan_not_last {*}[split $env(SCAN_NOT_LAST) ,]
}
set scan_by_leaf 1
source flow/scan_stitch.tcl
detailed_placement

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# The views give a partition's latest register as its clock latency, and the tree builder balances the
# partitions' clock pins against that. Their registers lie on average some 40 ps earlier, so each pin gets
# buffers until the mean of its registers meets the mean of the top's at SS.
proc arrival_at {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clock arrives at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}
set handle [open $env(BLOCK_LATENCY)]
set block_latency [string trim [read $handle]]
close $handle
estimate_parasitics -placement
set target [expr {[mean_clock_arrival clk ss] - $block_latency}]
foreach inst [get_cells -filter "ref_name == prc_partition" *] {
  set name [get_full_name $inst]
  set pin [get_pins $name/clk]
  # A buffer stays only where it brings the pin nearer its target
  for {set added 0} {$added < 12} {incr added} {
    set gap [expr {$target - [arrival_at $pin ss]}]
    if {$gap <= 0} {
      break
    }
    set upstream [$pin net]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -buffer_name ${name}_clock_delay \
      -net_name ${name}_clock_delay]
    estimate_parasitics -placement
    if {abs($target - [arrival_at $pin ss]) >= $gap} {
      set inserted [$pin net]
      disconnect_pin $inserted $pin
      connect_pin $upstream $pin
      delete_instance $buffer
      delete_net $inserted
      estimate_parasitics -placement
      break
    }
  }
  puts [format "%s clock pin at %.1f ps with %d delay buffers, for registers at %.1f against the top's %.1f" \
    $name [arrival_at $pin ss] $added [expr {[arrival_at $pin ss] + $block_latency}] [expr {$target + $block_latency}]]
}
detailed_placement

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

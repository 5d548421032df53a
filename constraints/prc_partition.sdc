# prc_partition constraints, in ps and fF

# Sign-off names the mode. Synthesis and layout time func with scan_en left free, so that shift paths
# through the scan inputs also get hold repair.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock. The speed grade sets its func period in CORE_PERIOD (ps): 1176 for 850 MHz, 1000 for 1 GHz.
set core_period 1176.0
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
set clk_period [expr {$mode eq "shift" ? 10000.0 : $core_period}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls: held low in func and high in shift, by the mode's definition
if {[info exists ::env(SIGNOFF_MODE)]} {
  set test_level [expr {$mode eq "shift" ? 1 : 0}]
  set_case_analysis $test_level [get_ports {scan_en test_mode}]
} else {
  # Layout times func, where test_mode is low
  set_case_analysis 0 [get_ports test_mode]
  # scan_en stays free here, so that shift paths get hold repair. Each sign-off mode holds it constant,
  # and it changes only between shift and capture with a shift period to settle, so its own paths are
  # timed over eight core periods.
  set_multicycle_path -setup 8 -from [get_ports scan_en]
  set_multicycle_path -hold 7 -from [get_ports scan_en]
}

# On-chip variation: 5% on cells and wires, 10% on the memories, whose only view is typical. The timing
# views for the top keep the derates, so that the top reads no check at a partition's inputs better than
# flat timing does. The top derates the model's arcs once more, which only adds margin.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# Drivers and loads: every port faces a top-level register in the channel next to it. The timing views
# leave the drivers out too, because the model would count them into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half [expr {0.5 * $clk_period}]
set test_share [expr {0.3 * $clk_period}]

# Reset, synchronized at the top and used synchronously here
set_input_delay {*}$outside -max $half [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Channel write
set_input_delay {*}$outside -max $half [get_ports {ch_valid ch_data[*] ch_index[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ch_valid ch_data[*] ch_index[*]}]
set_output_delay {*}$outside -max $half [get_ports ch_ready]
set_output_delay {*}$outside -min 0 [get_ports ch_ready]

# Control
set_input_delay {*}$outside -max $half [get_ports {ctl_start ctl_slot[*] ctl_depth[*] ctl_alpha[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ctl_start ctl_slot[*] ctl_depth[*] ctl_alpha[*]}]
set_output_delay {*}$outside -max $half [get_ports ctl_busy]
set_output_delay {*}$outside -min 0 [get_ports ctl_busy]

# Tap access
set_input_delay {*}$outside -max $half [get_ports {tap_valid tap_write tap_addr[*] tap_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tap_valid tap_write tap_addr[*] tap_wdata[*]}]
set_output_delay {*}$outside -max $half [get_ports {tap_ready tap_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {tap_ready tap_rdata[*]}]

# Weight write
set_input_delay {*}$outside -max $half [get_ports wr_ready]
set_input_delay {*}$outside -min 0 [get_ports wr_ready]
set_output_delay {*}$outside -max $half [get_ports {wr_valid wr_data[*] wr_index[*]}]
set_output_delay {*}$outside -min 0 [get_ports {wr_valid wr_data[*] wr_index[*]}]

# Test: scan ports pass through the top to the tester, which allows 30% of the period
set_input_delay {*}$outside -max $test_share [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $test_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# prc_top constraints, in ps and fF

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

# AHB clock
set hclk_period [expr {$mode eq "shift" ? 10000.0 : 4000.0}]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test controls: held low in func and high in shift, by the mode's definition
if {[info exists ::env(SIGNOFF_MODE)]} {
  set test_level [expr {$mode eq "shift" ? 1 : 0}]
  set_case_analysis $test_level [get_ports {scan_en test_mode}]
} else {
  # Layout times func and shift together: scan_en and test_mode stay free, so that shift paths and the
  # core reset's test path get hold repair. Each sign-off mode holds them constant, and they change only
  # between modes with a shift period to settle, so their own paths are timed over eight core periods.
  set_multicycle_path -setup 8 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 7 -from [get_ports {scan_en test_mode}]
}

# On-chip variation: 5% on cells and wires, 10% on the weight banks, whose only view is typical
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Drivers and loads. The timing views for chip integration leave the drivers out, because the model would
# count them into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set core_test [expr {0.3 * $clk_period}]
set fabric_test [expr {0.3 * $hclk_period}]
set fabric_delay [expr {$mode eq "shift" ? $fabric_test : 1800}]

# Crossings between clk and hclk: two- and three-flop synchronizers and data held behind a four-phase
# handshake. The clocks are asynchronous, so each path keeps only a bound, taken from the func core period in
# both modes: one core period towards hclk, and two core periods towards clk, which held data always has
# before its request clears the three-flop synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from [get_clocks hclk] -to [get_clocks clk]
# The AHB reset enters the core's reset-state synchronizer straight from its pin, after its outside delay
set_max_delay -ignore_clock_latency [expr {$fabric_delay + $core_period}] -from [get_ports ahb_hresetn] -to [get_clocks clk]
# No hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# No hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Core reset. In func it is asynchronous and reaches only the clear pins of the reset synchronizer, so it
# keeps a bound of one core period. In shift test_mode passes it straight to the core as a tester input.
if {$mode eq "shift"} {
  set_input_delay {*}$core -max $core_test [get_ports rst_n]
  set_input_delay {*}$core -min 0 [get_ports rst_n]
  # The tester's reset also enters the AHB side's core-state synchronizer, after its outside delay
  set_max_delay -ignore_clock_latency [expr {$core_test + $core_period}] -from [get_ports rst_n] -to [get_clocks hclk]
} else {
  # Asynchronous assertion into the reset synchronizer, bounded by one core period
  set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
  if {[info exists ::env(SIGNOFF_MODE)]} {
    # Asynchronous assertion into the reset synchronizer has no hold relation to clk
    set_false_path -hold -from [get_ports rst_n]
  } else {
    set_input_delay {*}$core -min 0 [get_ports rst_n]
  }
}

# Sounding input (west edge)
set sounding_in [get_ports {snd_valid snd_data[*] snd_last}]
set sounding_delay [expr {$mode eq "shift" ? $core_test : 590}]
set_input_delay {*}$core -max $sounding_delay $sounding_in
set_input_delay {*}$core -min 0 $sounding_in
set_output_delay {*}$core -max $sounding_delay [get_ports snd_ready]
set_output_delay {*}$core -min 0 [get_ports snd_ready]

# Weight output (east edge)
set weight_out [get_ports {wt_valid wt_data[*] wt_last}]
set weight_delay [expr {$mode eq "shift" ? $core_test : 470}]
set_output_delay {*}$core -max $weight_delay $weight_out
set_output_delay {*}$core -min 0 $weight_out
set_input_delay {*}$core -max $weight_delay [get_ports wt_ready]
set_input_delay {*}$core -min 0 [get_ports wt_ready]

# AHB-Lite slave (north edge); ahb_hresetn is released synchronously to hclk and timed as an AHB input
set fabric_in [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fabric_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
set_input_delay {*}$fabric -max $fabric_delay $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max $fabric_delay $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# Test (north edge): chains 0 to 17 shift on clk, chain 18 on hclk
set core_scan_in [get_ports {scan_en test_mode}]
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $core_test $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_test $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max $fabric_test [get_ports {scan_in[18]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$fabric -max $fabric_test [get_ports {scan_out[18]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[18]}]

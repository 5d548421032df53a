# Synthesis of one level, set up by the Makefile through the environment

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(THREADS)

# Slow corner libraries: standard cells first, since they set the units, macros last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

# Registers keep their names and polarity so that the layout pairs with the RTL register by register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Layout views and the platform's wire values for the estimate of the layout
read_lef $env(SYNTH_LEFS)
flow_source $env(SYNTH_WIRE_RC)

# Hardened blocks stay instances, timed by their own views among the libraries
set boxes {}
foreach box [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : {}}] {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$env(SYNTH_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -effort high -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 5 > $out/synth_paths.txt
write_netlist $out/synth.v

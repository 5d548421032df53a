# Timing across the partitions' ports as the top sees it through their timing views, at the corner in
# CORNERS and the mode in SIGNOFF_MODE, for comparison with flat timing

set corner [expr {[info exists env(CORNERS)] ? $env(CORNERS) : ""}]
set mode [expr {[info exists env(SIGNOFF_MODE)] ? $env(SIGNOFF_MODE) : ""}]
proc fail {message} {
  puts "BOUNDARY FAIL $::corner $::mode: $message"
  exit 1
}

# Inputs
if {[llength $corner] != 1 || $mode ni {func shift}} {
  fail "CORNERS must name one corner and SIGNOFF_MODE func or shift"
}
foreach name [list TOP_NETLIST TOP_SPEF SDC BLOCK_LIBS_[string toupper $corner]] {
  if {![info exists env($name)] || ![llength $env($name)]} {
    fail "$name is not set"
  }
  foreach file $env($name) {
    if {![file isfile $file]} {
      fail "missing input $file"
    }
  }
}

# The top's netlist with the partitions as their views
source flow/platform.tcl
read_verilog $env(TOP_NETLIST)
link_design prc_top
set partitions [get_cells -filter "ref_name == prc_partition" *]
if {[llength $partitions] != 4} {
  fail "the top places [llength $partitions] partitions, not 4"
}
if {[catch {read_spef $env(TOP_SPEF)} message]} {
  fail "$env(TOP_SPEF) does not read ($message)"
}
set ::clock_tree_built 1
if {[catch {source flow/read_constraints.tcl} message]} {
  fail "$env(SDC) does not read ($message)"
}
set_propagated_clock [all_clocks]

# Worst path into and out of a partition
proc section {title delay args} {
  set path [lindex [find_timing_paths -path_delay $delay {*}$args -sort_by_slack] 0]
  if {$path eq ""} {
    fail "no path for $title"
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  with_output_to_variable report {
    report_checks -path_delay $delay -from $start -to $end -format full_clock_expanded -digits 1
  }
  if {![regexp {slack \((MET|VIOLATED)\)} $report]} {
    fail "no report for $title"
  }
  puts "\n$title\n$report"
  lappend ::summary [format "%-25s %+8.1f ps  %s to %s" $title [get_property $path slack] [get_full_name $start] \
    [get_full_name $end]]
}
set into [get_pins -of_objects $partitions -filter "direction == input"]
set out_of [get_pins -of_objects $partitions -filter "direction == output"]
set summary {}
section "setup into a partition" max -to $into
section "setup out of a partition" max -through $out_of
section "hold into a partition" min -to $into
section "hold out of a partition" min -through $out_of

# Worst setup and hold slack through each partition pin, for comparison with the other way of timing. The
# clock pin is left out, since flat timing sees no data path through it.
if {[info exists env(PIN_SLACKS)]} {
  set handle [open $env(PIN_SLACKS) w]
  puts $handle "pin,direction,check,slack_ps,arrival_ps,required_ps,port"
  # Port paths count from the register at the core clock's mean arrival, which differs between the two ways
  # of timing: its late and early clock arrival go first
  set reference [lindex $core [expr {[lsearch $core -reference_pin] + 1}]]
  puts $handle [join [list reference clk both "" [format %.2f [get_property $reference arrival_max_rise]] \
    [format %.2f [get_property $reference arrival_min_rise]] [get_full_name $reference]] ,]
  foreach pin [get_pins -of_objects $partitions -filter "name != clk"] {
    foreach delay {max min} check {setup hold} {
      set path [lindex [find_timing_paths -path_delay $delay -through $pin] 0]
      if {$path eq ""} {
        puts $handle [join [list [get_full_name $pin] [get_property $pin direction] $check "" "" "" ""] ,]
        continue
      }
      set port none
      if {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]} {
        set port start
      } elseif {[llength [get_ports -quiet [get_full_name [get_property $path endpoint]]]]} {
        set port end
      }
      set times [lmap name {slack arrival required} {format %.2f [get_property $path $name]}]
      puts $handle [join [list [get_full_name $pin] [get_property $pin direction] $check {*}$times $port] ,]
    }
  }
  close $handle
}

puts "\nboundary timing from the views at $corner in $mode, worst slack and path"
puts [join $summary \n]
puts "BOUNDARY DONE $corner $mode"

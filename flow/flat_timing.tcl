# Flat timing of the top and its four partitions, at the corner in CORNERS and the mode in SIGNOFF_MODE

set corner [expr {[info exists env(CORNERS)] ? $env(CORNERS) : ""}]
set mode [expr {[info exists env(SIGNOFF_MODE)] ? $env(SIGNOFF_MODE) : ""}]
proc fail {message} {
  puts "FLAT FAIL $::corner $::mode: $message"
  exit 1
}

# Inputs
if {[llength $corner] != 1 || $mode ni {func shift}} {
  fail "CORNERS must name one corner and SIGNOFF_MODE func or shift"
}
set inputs {}
foreach name [list TECH_LEF CELL_LEF MACRO_LEFS CELL_LIBS_[string toupper $corner] MACRO_LIBS TOP_NETLIST \
  PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC] {
  if {![info exists env($name)] || ![llength $env($name)]} {
    fail "$name is not set"
  }
  lappend inputs {*}$env($name)
}
foreach file $inputs {
  if {![file isfile $file]} {
    fail "missing input $file"
  }
}

# Both netlists, linked with their hierarchy
source flow/platform.tcl
read_verilog $env(PARTITION_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design -hier prc_top

# The top's parasitics, then the partition's once for each placement. Linking with the hierarchy names
# the second to fourth copies prc_partition_u_partitionN.
set partitions [get_cells -filter "ref_name =~ prc_partition*" *]
if {[llength $partitions] != 4} {
  fail "the top places [llength $partitions] partitions, not 4"
}
if {[catch {read_spef $env(TOP_SPEF)} message]} {
  fail "$env(TOP_SPEF) does not read ($message)"
}
foreach partition $partitions {
  if {[catch {read_spef -path [get_full_name $partition] $env(PARTITION_SPEF)} message]} {
    fail "$env(PARTITION_SPEF) does not read for [get_full_name $partition] ($message)"
  }
}

# Constraints of the mode on the built trees
set ::clock_tree_built 1
if {[catch {source flow/read_constraints.tcl} message]} {
  fail "$env(SDC) does not read ($message)"
}
set_propagated_clock [all_clocks]

# Parasitics on every net that has a load. An output that drives nothing, such as an unused adder
# carry, has no wire and is not counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> \
  unannotated listed partial]} {
  fail "no parasitic annotation report"
}
set loaded {}
foreach name [regexp -all -inline {\S+} $listed] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $pin]
    || [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} {
    lappend loaded $name
  }
}
puts "parasitics: $unannotated drivers without, [llength $loaded] of them with loads; $partial in part"
if {[llength $loaded] || $partial} {
  fail "parasitics missing on [llength $loaded] loaded nets and partly on $partial: [lrange $loaded 0 9]"
}

# Worst path of each kind over all path groups, in full
proc section {title delay args} {
  set path [lindex [find_timing_paths -path_delay $delay {*}$args -sort_by_slack] 0]
  if {$path eq ""} {
    fail "no path for $title"
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  with_output_to_variable report {
    report_checks -path_delay $delay -from $start -to $end -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1
  }
  if {![regexp {slack \((MET|VIOLATED)\)} $report]} {
    fail "no report for $title"
  }
  puts "\n$title\n$report"
  set slack [get_property $path slack]
  lappend ::summary [format "%-25s %+8.1f ps  %s to %s" $title $slack [get_full_name $start] [get_full_name $end]]
  return $slack
}
set into [get_pins -of_objects $partitions -filter "direction == input"]
set out_of [get_pins -of_objects $partitions -filter "direction == output"]
set summary {}
set setup [section "setup" max]
section "setup into a partition" max -through $into
section "setup out of a partition" max -through $out_of
set hold [section "hold" min]
section "hold into a partition" min -through $into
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

# Violating endpoints
set setup_violations [sta::endpoint_violation_count max]
set hold_violations [sta::endpoint_violation_count min]
puts "\nflat timing at $corner in $mode, worst slack and path"
puts [join $summary \n]
puts "violating endpoints: $setup_violations setup, $hold_violations hold"

if {$setup < 0 || $hold < 0 || $setup_violations || $hold_violations} {
  fail [format "setup %+.1f ps, hold %+.1f ps, %d setup and %d hold endpoints violate" $setup $hold \
    $setup_violations $hold_violations]
}
puts [format "FLAT PASS %s %s: setup %+.1f ps, hold %+.1f ps, no violating endpoint" $corner $mode $setup $hold]

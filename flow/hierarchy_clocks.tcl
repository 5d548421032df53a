# Clock insertion delay and skew across the levels, at the one corner in CORNERS: the final netlists of
# the top and of the partition, linked flat, with each level's extracted parasitics. Each partition's
# registers must see, on average, the latency of the top's registers on the same clock within
# LEVEL_SKEW_LIMIT ps, because the top's tree allows for the latency of the partition's views.

source flow/platform.tcl
read_verilog $env(PARTITION_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design -hier prc_top
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]

set corner [lindex $corners 0]
read_spef -corner $corner $env(TOP_SPEF)
set handle [open $env(TOP_NETLIST)]
set partitions [lsort [lmap {match name} [regexp -all -inline {\mprc_partition\s+(\S+)\s*\(} [read $handle]] {set name}]]
close $handle
if {![llength $partitions]} {
  error "the top's netlist places no partition"
}
foreach name $partitions {
  read_spef -corner $corner -path $name $env(PARTITION_SPEF)
}

# Latency of each register's clock pin, midway between its early and late arrival
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_macro]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    continue
  }
  set level top
  regexp {^(u_partition\d+)/} [get_full_name $pin] -> level
  foreach clock [get_property $pin clocks] {
    lappend latency([get_name $clock],$level) [expr {($early + $late) / 2}]
    dict set levels [get_name $clock] $level 1
  }
}
if {![info exists levels]} {
  error "no register clock pin has an arrival"
}

set limit $env(LEVEL_SKEW_LIMIT)
set faults {}
puts [format "corner %s, latency in ps" $corner]
puts [format "%-6s %-14s %9s %8s %8s %8s %8s" clock level registers min mean max skew]
dict for {clock names} $levels {
  set all {}
  foreach level [lsort -dictionary [dict keys $names]] {
    set values [lsort -real $latency($clock,$level)]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $level $mean
    puts [format "%-6s %-14s %9d %8.1f %8.1f %8.1f %8.1f" $clock $level [llength $values] [lindex $values 0] $mean \
      [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
    lappend all {*}$values
  }
  set all [lsort -real $all]
  puts [format "%-6s %-14s %9d %8.1f %8s %8.1f %8.1f" $clock "all levels" [llength $all] [lindex $all 0] "" \
    [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
  if {![dict exists $means $clock top]} {
    continue
  }
  foreach partition $partitions {
    if {![dict exists $means $clock $partition]} {
      continue
    }
    set apart [expr {[dict get $means $clock $partition] - [dict get $means $clock top]}]
    puts [format "%-6s %-14s mean %+.1f ps from the top's" $clock $partition $apart]
    if {abs($apart) > $limit} {
      lappend faults [format "%s registers of %s lie %+.1f ps from the top's, over %s ps" $clock $partition $apart $limit]
    }
  }
}
foreach partition $partitions {
  if {![info exists latency(clk,$partition)]} {
    lappend faults "no register of $partition is clocked"
  }
}

# Flat timing across the levels, for comparison with each level's own
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {[llength $faults]} {
  puts "CLOCKS FAIL at $corner: [join $faults {; }]"
  exit 1
}
puts "CLOCKS PASS at $corner: every partition within $limit ps of the top"

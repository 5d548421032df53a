# Flat timing of the top and its four partitions with every coupling capacitance of the extraction grounded
# at a Miller factor: 2 for setup at SS, as if each neighbour switched against the net, and 0 for hold at
# FF, as if it switched with it

set corner [expr {[info exists env(CORNERS)] ? $env(CORNERS) : ""}]
set mode [expr {[info exists env(SIGNOFF_MODE)] ? $env(SIGNOFF_MODE) : ""}]
proc fail {message} {
  puts "CROSSTALK FAIL $::corner $::mode: $message"
  exit 1
}

# Inputs
if {$corner ni {ss ff} || $mode ni {func shift}} {
  fail "CORNERS must name ss or ff and SIGNOFF_MODE func or shift"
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

# Check of the corner. Its capture clock is timed on the other side: by default at the check's own factor,
# and with CLOCK_COUPLING=opposite at the other factor, so that coupling on the clock tree counts against
# the check as well.
if {$corner eq "ss"} {
  set delay max
  set check setup
  set factor 2
} else {
  set delay min
  set check hold
  set factor 0
}
set clock_coupling [expr {[info exists env(CLOCK_COUPLING)] ? $env(CLOCK_COUPLING) : "same"}]
if {$clock_coupling eq "same"} {
  set factors [dict create max $factor min $factor]
  set bound "coupling factor $factor"
} elseif {$clock_coupling eq "opposite"} {
  set factors {max 2 min 0}
  set bound "coupling factor 2 late and 0 early"
} else {
  fail "CLOCK_COUPLING must be same or opposite"
}

# Both netlists, linked with their hierarchy
source flow/platform.tcl
read_verilog $env(PARTITION_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design -hier prc_top
set partitions [get_cells -filter "ref_name =~ prc_partition*" *]
if {[llength $partitions] != 4} {
  fail "the top places [llength $partitions] partitions, not 4"
}
set partition_names [lmap partition $partitions {get_full_name $partition}]

# Ground and coupling capacitance of each net of a SPEF file in fF, and whether the net reaches a port or a
# partition pin. A coupling whose neighbour is neither a net of the file nor a pin of one of its instances,
# or a net named as a supply, would be scaled like a switching neighbour, so either fails the check.
proc spef_caps {file blocks} {
  set handle [open $file r]
  fconfigure $handle -buffersize 1048576
  set names {}
  set scale ""
  while {[gets $handle line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      break
    }
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names *$index [string map {\\ {}} $name]
    } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set scale [expr {$value * [dict get {PF 1000.0 FF 1.0} [string toupper $unit]]}]
    }
  }
  if {$scale eq ""} {
    fail "$file has no capacitance unit"
  }
  set nets {}
  set instances {}
  set neighbours {}
  set count 0
  while {![eof $handle]} {
    if {[string match {\*D_NET *} $line]} {
      set net [lindex [split $line] 1]
      set boundary 0
    } elseif {[string match {\*P *} $line]} {
      set boundary 1
    } elseif {[string match {\*I *} $line]} {
      set node [lindex [split $line] 1]
      set instance [string range $node 0 [expr {[string last : $node] - 1}]]
      dict set instances $instance 1
      if {[dict exists $names $instance] && [dict get $names $instance] in $blocks} {
        set boundary 1
      }
    } elseif {$line eq "*CAP"} {
      set ground 0.0
      set coupling 0.0
      while {[gets $handle line] >= 0 && ![string match {\**} $line]} {
        set fields [split $line]
        if {[llength $fields] == 4} {
          set coupling [expr {$coupling + [lindex $fields 3]}]
          incr count
          foreach node [lrange $fields 1 2] {
            set owner [string range $node 0 [expr {[string last : $node] - 1}]]
            if {$owner ne $net && $owner ne ""} {
              dict set neighbours $owner 1
            }
          }
        } elseif {[llength $fields] == 3} {
          set ground [expr {$ground + [lindex $fields 2]}]
        } elseif {[string trim $line] ne ""} {
          fail "unparsed capacitance in $file: $line"
        }
      }
      set name [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
      dict set nets $name [list [expr {$ground * $scale}] [expr {$coupling * $scale}] $boundary]
      continue
    }
    gets $handle line
  }
  close $handle
  set strangers {}
  dict for {neighbour -} $neighbours {
    set name [expr {[dict exists $names $neighbour] ? [dict get $names $neighbour] : $neighbour}]
    if {![dict exists $nets $name] && ![dict exists $instances $neighbour]} {
      lappend strangers $name
    }
  }
  set supplies {}
  foreach supply {VDD VSS} {
    if {[dict exists $nets $supply]} {
      lappend supplies $supply
    }
  }
  return [list $nets $count $strangers $supplies]
}

# Capacitances as the files give them
foreach level {top partition} file [list $env(TOP_SPEF) $env(PARTITION_SPEF)] {
  lassign [spef_caps $file $partition_names] caps($level) count strangers supplies
  if {[llength $strangers]} {
    fail "[llength $strangers] coupling neighbours in $file are not signal nets: [lrange $strangers 0 9]"
  }
  if {[llength $supplies]} {
    fail "$file holds the supply nets $supplies, whose couplings would be scaled as switching neighbours"
  }
  set ground 0.0
  set coupling 0.0
  foreach {net values} $caps($level) {
    set ground [expr {$ground + [lindex $values 0]}]
    set coupling [expr {$coupling + [lindex $values 1]}]
  }
  if {!$count || $coupling <= 0} {
    fail "$file has no coupling capacitance"
  }
  puts [format "%s parasitics: %d nets, %d couplings, %.1f pF coupling and %.1f pF to ground, no supply neighbour" \
    $level [dict size $caps($level)] $count [expr {$coupling / 1000}] [expr {$ground / 1000}]]
}

# The top's parasitics, then the partition's once for each placement, with the couplings scaled for late
# and for early paths
dict for {side scale} $factors {
  if {[catch {read_spef -$side -coupling_reduction_factor $scale $env(TOP_SPEF)} message]} {
    fail "$env(TOP_SPEF) does not read for $side paths ($message)"
  }
  foreach partition $partition_names {
    if {[catch {read_spef -$side -coupling_reduction_factor $scale -path $partition $env(PARTITION_SPEF)} message]} {
      fail "$env(PARTITION_SPEF) does not read for $side paths of $partition ($message)"
    }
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

# The factors must show in the timer's wire capacitance of the nets with the most coupling, in every
# placement of the partition: a reading that ignored them would time the extraction as it stands.
proc wire_caps {name} {
  if {![llength [get_nets -quiet $name]]} {
    fail "no net $name for the coupling check"
  }
  with_output_to_variable report {report_net -digits 4 $name}
  if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?\s} $report -> early late]} {
    fail "no wire capacitance of $name"
  }
  return [dict create min $early max [expr {$late eq "" ? $early : $late}]]
}
set probes 0
foreach level {top partition} {
  set inner [dict filter $caps($level) script {net values} {expr {![lindex $values 2]}}]
  foreach {net values} [lrange [lsort -real -decreasing -stride 2 -index {1 1} $inner] 0 5] {
    lassign $values ground coupling
    set unscaled [expr {$ground + $coupling}]
    set names [expr {$level eq "top" ? [list $net] : [lmap partition $partition_names {string cat $partition / $net}]}]
    foreach name $names {
      set read [wire_caps $name]
      dict for {side scale} $factors {
        set expected [expr {$ground + $scale * $coupling}]
        set cap [dict get $read $side]
        if {abs($cap - $expected) > 0.01 * $expected + 0.01 || abs($cap - $unscaled) < 0.05 * $unscaled} {
          fail [format "%s wire capacitance of %s reads %.2f fF, not %.2f fF (ground %.2f plus %d times coupling %.2f)" \
            $side $name $cap $expected $ground $scale $coupling]
        }
      }
      if {!$probes} {
        set example [format "%s %.2f fF late and %.2f fF early against %.2f fF unscaled" $name [dict get $read max] \
          [dict get $read min] $unscaled]
      }
      incr probes
    }
  }
}
puts "$bound seen on $probes nets, such as $example"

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
  return [list $slack [get_full_name $end] $path]
}
set into [get_pins -of_objects $partitions -filter "direction == input"]
set out_of [get_pins -of_objects $partitions -filter "direction == output"]
set summary {}
lassign [section $check $delay] worst endpoint worst_path
section "$check into a partition" $delay -through $into
section "$check out of a partition" $delay -through $out_of

# Extracted nets of a path, each with its level and its name there
proc path_nets {path} {
  set found {}
  foreach point [get_property $path points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {![llength $net]} {
      continue
    }
    set name [get_full_name $net]
    set level top
    foreach partition $::partition_names {
      if {[string first $partition/ $name] == 0} {
        set level partition
        set name [string range $name [string length $partition/] end]
      }
    }
    if {[dict exists $::caps($level) $name]} {
      dict set found [get_full_name $net] [list $level $name]
    }
  }
  return $found
}

# Nets of the worst paths with the most coupling, a partition's net once for all its placements
set nets {}
foreach path [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  dict for {net place} [path_nets $path] {
    dict lappend nets $place $net
  }
}
set ranked {}
dict for {place names} $nets {
  lassign [dict get $caps([lindex $place 0]) [lindex $place 1]] ground coupling
  lappend ranked [list [lindex $place 1] [lsort -unique $names] $coupling $ground]
}
puts "\nnets of the 20 worst $check paths with the most coupling"
puts [format "%-60s %9s %9s %6s %9s  %s" net coupling ground share added "on the paths as"]
foreach entry [lrange [lsort -real -decreasing -index 2 $ranked] 0 9] {
  lassign $entry net names coupling ground
  puts [format "%-60s %6.2f fF %6.2f fF %5.1f%% %+6.2f fF  %s" $net $coupling $ground \
    [expr {$coupling + $ground > 0 ? 100.0 * $coupling / ($coupling + $ground) : 0}] [expr {($factor - 1) * $coupling}] \
    [join $names]]
}

# Nets of the worst path, for the case that scales their coupling
if {[info exists env(PATH_NETS)]} {
  set handle [open $env(PATH_NETS) w]
  dict for {net place} [path_nets $worst_path] {
    puts $handle [join $place]
  }
  close $handle
}

# Violating endpoints of the bounded check
set violations [sta::endpoint_violation_count $delay]
puts "\ncrosstalk timing at $corner in $mode, $bound, worst $check slack and path"
puts [join $summary \n]
puts [format "crosstalk timing %s %s: %s worst %+.1f ps at %s, %d violating endpoints" $corner $mode $check $worst \
  $endpoint $violations]

if {$worst < 0 || $violations} {
  fail [format "%s %+.1f ps at %s, %d endpoints violate at %s" $check $worst $endpoint \
    $violations $bound]
}
puts [format "CROSSTALK PASS %s %s: %s %+.1f ps, no violating endpoint at %s" $corner $mode \
  $check $worst $bound]

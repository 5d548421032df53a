# prc_top views for chip integration from a final database: the timing model of the one corner in CORNERS
# and the mode in SIGNOFF_MODE, in a session of its own and without the port drivers, and with func at SS
# the abstract

set mode [expr {[info exists env(SIGNOFF_MODE)] ? $env(SIGNOFF_MODE) : ""}]
if {$mode ni {func shift}} {
  error "SIGNOFF_MODE must be func or shift"
}

source flow/platform.tcl
read_db $env(RESULTS)/final.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]

if {[llength $corners] != 1} {
  error "CORNERS must name one corner"
}
set corner [lindex $corners 0]
read_spef -corner $corner $env(RESULTS)/final.spef
# Func keeps the names of release 1.0
set library [expr {$mode eq "func" ? "prc_top_$corner" : "prc_top_${mode}_$corner"}]
set model $env(VIEWS_OUT)/$library.lib
file delete -force $model
write_timing_model -corner $corner -library_name $library $model.written

# The model writes an input's checks against its clock pin less the tree's latency, which a bound that
# ignores clock latency never adds back, so such inputs read optimistic by that latency. Their setup and
# recovery arcs on the bounded clocks are raised by the clock's largest insertion delay, and at least to
# the port's worst path under the bound, because the bound also ends at pins without a check (in func,
# rst_n at the test gate that test_mode holds), which the model has no arc for. Timed against the clock
# instead, these arcs read pessimistic by up to the latency spread, which is harmless on these asynchronous
# resets and crossings. The rise and fall tables of an arc are raised alike, so the transition that is not
# the worst reads pessimistic by the difference. Hold and removal arcs carry the latency with the other sign
# and stay as written.

# Latency-free bounds as read in this mode
set handle [file tempfile sdc_file]
close $handle
write_sdc -no_timestamp $sdc_file
set handle [open $sdc_file]
set statements [split [string map [list "\\\n" "\x01"] [read $handle]] "\n"]
close $handle
file delete $sdc_file
set bounds {}
foreach statement $statements {
  if {![regexp {^set_max_delay\M} $statement] || ![string match "*-ignore_clock_latency*" $statement]} {
    continue
  }
  set from {}
  set to {}
  foreach part [lrange [split $statement "\x01"] 1 end] {
    if {![regexp {^\s*-(\w+)\s+(.*)$} $part -> option objects]} {
      error "latency-free bound not understood: [string map {"\x01" " "} $statement]"
    }
    set found [regexp -all -inline {get_(\w+) \{([^\}]*)\}} $objects]
    foreach {match kind names} $found {
      if {"$option $kind" ni {"from ports" "from clocks" "to clocks"}} {
        error "latency-free bound with -$option $kind is not corrected in the model: [string map {"\x01" " "} $statement]"
      }
      foreach name $names {
        lappend $option $kind $name
      }
    }
  }
  regexp {(\S+)\s*$} $statement -> limit
  if {![llength $from] || [llength [lsort -unique [lmap {kind name} $from {set kind}]]] != 1} {
    error "latency-free bound not understood: [string map {"\x01" " "} $statement]"
  }
  lappend bounds [list [lindex $from 0] [lmap {kind name} $from {set name}] [lmap {kind name} $to {set name}] $limit]
}
if {![llength $bounds]} {
  error "no latency-free bound in the constraints"
}

# Inputs under each bound and the clocks they reach, a port's own bound ahead of its clock's
set clocks [lmap clock [all_clocks] {get_name $clock}]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clocks} {
    lappend inputs [get_full_name $port]
  }
}
set arguments {}
set covered {}
foreach bound [lsort -index 0 -decreasing $bounds] {
  lassign $bound kind sources targets limit
  set ports [expr {$kind eq "ports" ? $sources : $inputs}]
  foreach port $ports {
    set reached {}
    foreach clock [expr {[llength $targets] ? $targets : $clocks}] {
      set path [lindex [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay max] 0]
      if {$path eq "" || [dict exists $covered $port $clock]} {
        continue
      }
      set start [get_property $path startpoint_clock]
      if {$kind eq "clocks" && ($start eq "" || [get_name $start] ni $sources)} {
        continue
      }
      lappend reached $clock
    }
    if {![llength $reached]} {
      if {$kind eq "ports"} {
        error "the latency-free bound from $port times no path to a clock"
      }
      continue
    }

    # Worst path under the bound, from the port's own arrival
    set options [expr {[llength $targets] ? [list -to [get_clocks $reached]] : {}}]
    set path [lindex [find_timing_paths -from [get_ports $port] {*}$options -path_delay max -sort_by_slack] 0]
    set start [get_property [lindex [get_property $path points] 0] arrival]
    set worst [expr {[get_property $path arrival] - $start + $limit - [get_property $path required]}]
    puts [format "bound from %s to %s: %g ps, worst path %.2f ps to %s" $port [join $reached ,] $limit $worst \
      [get_full_name [get_property $path endpoint]]]
    foreach clock $reached {
      dict set covered $port $clock 1
      lappend arguments [format "bound:%s:%s:%.2f" $port $clock $worst]
    }
  }
}

# Largest insertion delay of each bounded clock, partition trees included
foreach clock [lsort -unique [lmap argument $arguments {lindex [split $argument :] 2}]] {
  with_output_to_variable report {report_clock_latency -clock [get_clocks $clock] -include_internal_latency -digits 2}
  set latest {}
  set edge ""
  foreach line [split $report "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> edge]} {
      continue
    }
    if {$edge ne "" && [regexp {^\s*[-\d.]+\s+([-\d.]+)\s+latency$} $line -> late]} {
      dict set latest $edge $late
      set edge ""
    }
  }
  if {![dict exists $latest rise] || ![dict exists $latest fall]} {
    error "the latency report of $clock gives no largest rise and fall latency"
  }
  puts "latency of $clock: [dict get $latest rise] ps rising, [dict get $latest fall] ps falling, partitions included"
  lappend arguments latency:$clock:[dict get $latest rise]:[dict get $latest fall]
}

puts [exec python3 flow/top_model_bounds.py $model.written $model {*}$arguments 2>@1]
file delete $model.written

if {$mode eq "func" && $corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $env(VIEWS_OUT)/prc_top.lef
}

# Clock-to-output times of prc_partition at the clock slews and loads of VIEW_AXES (the full axes of its
# timing view and the points half way between), for the corner in CORNERS, from the same database,
# parasitics and constraints as the view. complete_view.py checks the view's points against them and
# completes its tables.

set corner [expr {[info exists env(CORNERS)] ? $env(CORNERS) : ""}]
proc fail {message} {
  puts "VIEW POINTS FAIL $::corner: $message"
  exit 1
}

# Inputs
if {[llength $corner] != 1} {
  fail "CORNERS must name one corner"
}
foreach name {RESULTS SDC VIEW_AXES VIEW_POINTS} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $env(RESULTS)/final.odb $env(RESULTS)/final.spef $env(SDC) $env(VIEW_AXES)] {
  if {![file isfile $file]} {
    fail "missing input $file"
  }
}

# The session of the view
source flow/platform.tcl
read_db $env(RESULTS)/final.odb
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
# COUPLING_BOUND (a late and an early factor) grounds the coupling capacitance at a Miller factor for
# late and for early times, so that late times are no faster and early times no slower than crosstalk makes
# them
if {[info exists env(COUPLING_BOUND)] && $env(COUPLING_BOUND) ne ""} {
  lassign $env(COUPLING_BOUND) late early
  read_spef -corner $corner -max -coupling_reduction_factor $late $env(RESULTS)/final.spef
  read_spef -corner $corner -min -coupling_reduction_factor $early $env(RESULTS)/final.spef
} else {
  read_spef -corner $corner $env(RESULTS)/final.spef
}

# Axes: the clock slews, then each output's loads, the first being its own pin capacitance
set clock_slews {}
set outputs {}
set handle [open $env(VIEW_AXES)]
while {[gets $handle line] >= 0} {
  set fields [split $line ,]
  switch -- [lindex $fields 0] {
    kind {}
    clock_slews {
      set clock_port [lindex $fields 1]
      set clock_slews [split [lindex $fields 3] " "]
    }
    loads {
      set name [lindex $fields 1]
      set port [get_ports -quiet $name]
      if {![llength $port] || [get_property $port direction] ne "output"} {
        fail "the view's output $name is no output of the design"
      }
      lappend outputs $name
      set pin_capacitance($name) [lindex $fields 2]
      set loads($name) [split [lindex $fields 3] " "]
    }
    default {
      fail "unknown line in $env(VIEW_AXES): $line"
    }
  }
}
close $handle
if {![llength $clock_slews] || ![llength $outputs]} {
  fail "$env(VIEW_AXES) gives no clock slews or no outputs"
}
# An output whose own capacitance lies above the grid's first loads has fewer points, and keeps its last
# load while the others go on
set load_count 0
foreach name $outputs {
  set load_count [expr {max($load_count, [llength $loads($name)])}]
}

# Every output is set the same point of its axis at once, so each must drive a net of its own
foreach name $outputs {
  set net [get_nets -quiet -of_objects [get_ports $name]]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $ports] != 1} {
    fail "$name shares its net with [llength $ports] ports"
  }
}

# The view's output arcs are times from the registers' clock alone, without the derates, which go into its
# check tables only. Paths from the data inputs are cut.
unset_timing_derate
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne $clock_port} {
    lappend data_inputs $port
  }
}
set_false_path -from $data_inputs

set handle [open $env(VIEW_POINTS) w]
puts $handle "port,clock_slew,load,delay,edge,arrival_ps,transition_ps"
set started [clock seconds]
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports $clock_port]
  for {set index 0} {$index < $load_count} {incr index} {
    set timed {}
    foreach name $outputs {
      if {$index < [llength $loads($name)]} {
        set_load [expr {max(0.0, [lindex $loads($name) $index] - $pin_capacitance($name))}] [get_ports $name]
        lappend timed $name
      }
    }
    foreach name $timed {
      set port [get_ports $name]
      foreach delay {max min} {
        foreach edge {rise fall} {
          set path [lindex [find_timing_paths -path_delay $delay -${edge}_to $port] 0]
          if {$path eq ""} {
            continue
          }
          set transition [get_property $port slew_${delay}_$edge]
          puts $handle [format "%s,%s,%s,%s,%s,%.4f,%.4f" $name $clock_slew [lindex $loads($name) $index] $delay \
            $edge [get_property $path arrival] $transition]
        }
      }
    }
  }
}
close $handle
puts "view points: [llength $outputs] outputs, [llength $clock_slews] clock slews, $load_count loads,\
  [expr {[clock seconds] - $started}] s"
puts "VIEW POINTS DONE $corner"

# A level's constraints, read with a stop on any query that matches nothing

set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::unchecked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::unchecked_QUERY {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}

read_sdc $env(SDC)

foreach query $queries {
  rename ::$query {}
  rename ::unchecked_$query ::$query
}
if {[llength $unmatched]} {
  error "constraints match nothing: [join $unmatched {; }]"
}
source $env(WIRE_RC)

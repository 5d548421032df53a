# Placed cells of the level in LAYOUT_DB by origin, and the endpoints that its hold buffers serve

set level_name ""
proc fail {message} {
  puts "CLASSES FAIL $::level_name: $message"
  exit 1
}
foreach name {LAYOUT_DB SYNTH_NETLIST} {
  if {![info exists env($name)] || ![file isfile $env($name)]} {
    fail "$name does not name a file"
  }
}

source flow/platform.tcl
read_db $env(LAYOUT_DB)
set block [ord::get_db_block]
set level_name [$block getName]
set dbu [$block getDefUnits]
proc area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# Instance names of the synthesized netlist. Escaped names lose their backslashes on both sides.
set synthesized {}
set handle [open $env(SYNTH_NETLIST)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s+([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> master name]} {
    dict set synthesized [string map {\\ {}} $name] $master
  }
}
close $handle
if {![dict size $synthesized]} {
  fail "no instances in $env(SYNTH_NETLIST)"
}

# Buffers that the placement scripts put on ports that port buffering passes over
set port_stems {}
foreach bterm [$block getBTerms] {
  dict set port_stems [regsub -all {\W} [$bterm getName] _] 1
}

# Classes of cells that the flow creates: name and master patterns, in the order of the flow
set created {
  "tap cells"                     {^TAP_TAPCELL_ROW_\d+_}           {^TAPCELL_}
  "end cells"                     {^PHY_EDGE_ROW_\d+_}              {^TAPCELL_}
  "port buffers"                  {^(input|output)\d+$}             {^BUF}
  "scan output buffers"           {^scan_out_buffer_\d+$}           {^BUF}
  "tie cells"                     {_\d+$}                           {^TIE(HI|LO)x}
  "clock tree"                    {^clkbuf_}                        {^(BUF|INV)}
  "memory clock buffers"          {^memory_clock_\d+_driver$}       {^BUF}
  "partition clock delay"         {^u_partition\d+_clock_delay\d*$} {^BUF}
  "slew and capacitance repair"   {^(load_slew|max_cap)\d+$}        {.}
  "wire length repair"            {^max_length\d+$}                 {.}
  "fanout repair"                 {^(split|fanout)\d+$}             {.}
  "setup buffering"               {^rebuffer\d+$}                   {.}
  "setup gate clones"             {^clone\d+$}                      {.}
  "setup logic rebuilt"           {^remap\d+$}                      {.}
  "hold buffers"                  {^hold\d+$}                       {.}
  "fill"                          {^FILLER_}                        {^FILLER}
  "decap"                         {^FILLER_}                        {^DECAP}
}
set order {logic flops "clock gates" latches "synthesized ties"}
foreach {class name_pattern master_pattern} $created {
  lappend order $class
}
lappend order memories partitions
set apart {fill decap memories partitions}

proc classes_of {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  set found {}
  if {[dict exists $::synthesized [string map {\\ {}} $name]]} {
    if {[$master isBlock]} {
      lappend found [expr {[string match fakeram* $master_name] ? "memories" : "partitions"}]
    } elseif {[string match ICG* $master_name]} {
      lappend found "clock gates"
    } elseif {[regexp {^(DHL|DLL)} $master_name]} {
      lappend found latches
    } elseif {[$master isSequential]} {
      lappend found flops
    } elseif {[regexp {^TIE(HI|LO)x} $master_name]} {
      lappend found "synthesized ties"
    } else {
      lappend found logic
    }
  }
  foreach {class name_pattern master_pattern} $::created {
    if {[regexp $name_pattern $name] && [regexp $master_pattern $master_name]} {
      lappend found $class
    }
  }
  if {[regexp {^(.+)input\d*$} $name -> stem] && [dict exists $::port_stems $stem] && [string match BUF* $master_name]} {
    lappend found "port buffers"
  }
  return $found
}

# Every instance in exactly one class
foreach class $order {
  set count($class) 0
  set class_area($class) 0.0
  set masters($class) {}
}
set faults {}
set instances 0
foreach inst [$block getInsts] {
  incr instances
  set found [classes_of $inst]
  set name [$inst getName]
  if {[llength $found] != 1} {
    set which [expr {[llength $found] ? "in [llength $found] classes ([join $found {, }])" : "in no class"}]
    lappend faults "$name ([[$inst getMaster] getName]) falls $which"
    continue
  }
  if {![$inst isPlaced]} {
    lappend faults "$name is not placed"
  }
  set class [lindex $found 0]
  set master [$inst getMaster]
  incr count($class)
  set class_area($class) [expr {$class_area($class) + [area $master]}]
  dict incr masters($class) [$master getName]
  lappend members($class) $inst
}
if {[llength $faults]} {
  puts "CLASSES FAIL $level_name: [llength $faults] of $instances instances not in exactly one class, or not placed"
  foreach text [lrange $faults 0 29] {
    puts "  $text"
  }
  exit 1
}

# Class table; fill, decap and blocks stand apart from the placed standard cells
set kept 0
foreach class {logic flops "clock gates" latches "synthesized ties" memories partitions} {
  incr kept $count($class)
}
puts "\ncell classes of $level_name"
puts [format "%-30s %8s %12s  %s" class cells "area um2" "main masters"]
set cells 0
set cells_area 0.0
set sum 0
foreach class $order {
  incr sum $count($class)
  if {$class in $apart} {
    continue
  }
  incr cells $count($class)
  set cells_area [expr {$cells_area + $class_area($class)}]
}
proc class_line {class} {
  set common [lrange [lsort -stride 2 -index 1 -integer -decreasing $::masters($class)] 0 5]
  set listed [join [lmap {master number} $common {format "%s %d" [regsub {_ASAP7_75t_\w+$} $master {}] $number}] {, }]
  puts [format "%-30s %8d %12.2f  %s" $class $::count($class) $::class_area($class) $listed]
}
foreach class $order {
  if {$class ni $apart} {
    class_line $class
  }
}
puts [format "%-30s %8d %12.2f" "placed standard cells" $cells $cells_area]
foreach class $apart {
  class_line $class
}
puts [format "%-30s %8d" "all classes" $sum]
puts [format "%-30s %8d" "instances in the database" $instances]
puts [format "synthesized instances %d, %d of them placed under their own names, %d gone in repair" \
  [dict size $synthesized] $kept [expr {[dict size $synthesized] - $kept}]]
if {$sum != $instances} {
  fail "the classes hold $sum instances, the database $instances"
}

# Hold buffers: the register, memory, block and port pins that each one feeds, through any combinational
# cells. Each net's endpoints are kept, since chains of hold buffers share them.
proc endpoints_of {net} {
  if {[info exists ::net_endpoints($net)]} {
    return $::net_endpoints($net)
  }
  set ::net_endpoints($net) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[endpoints_of [$out getNet]]
      }
    }
  }
  set ::net_endpoints($net) [lsort -unique $found]
}

set hold_buffers [expr {[info exists members(hold\ buffers)] ? $members(hold\ buffers) : {}}]
set fanout {}
foreach buffer $hold_buffers {
  set output [$buffer findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    fail "hold buffer [$buffer getName] drives nothing"
  }
  set ends [endpoints_of [$output getNet]]
  if {![llength $ends]} {
    fail "hold buffer [$buffer getName] reaches no endpoint"
  }
  dict set fanout [$buffer getName] [llength $ends]
}

# Timing at the corner in CORNERS on the extracted wires, in the layout's own constraints
if {![info exists env(SPEF)] || ![file isfile $env(SPEF)] || ![info exists env(SDC)]} {
  fail "SPEF and SDC must name the level's parasitics and constraints"
}
if {[llength $corners] != 1} {
  fail "CORNERS must name one corner, not '$corners'"
}
set corner [lindex $corners 0]
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
read_spef -corner $corner $env(SPEF)

# Groups by the endpoint of a path, and for data pins of registers by the capture clock and the start
proc clock_name {clock} {
  expr {$clock eq "" || $clock eq "NULL" ? "unclocked" : [get_name $clock]}
}
proc path_group {path} {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  if {[llength [get_ports -quiet [escaped [get_full_name $end]]]]} {
    return "output ports"
  }
  set reference [get_property [get_cells -of_objects $end] ref_name]
  set pin_name [get_property $end lib_pin_name]
  if {[string match fakeram* $reference]} {
    return "memory inputs"
  }
  if {$reference eq "prc_partition"} {
    return "partition inputs"
  }
  if {[string match ICG* $reference]} {
    return [expr {$pin_name eq "SE" ? "scan enables" : "clock gate enables"}]
  }
  switch -regexp -- $pin_name {
    {^SI$} { return "scan inputs" }
    {^SE$} { return "scan enables" }
    {^(RESETN|SETN)$} { return "asynchronous resets" }
  }
  set start_name [get_full_name $start]
  if {$start_name in {rst_n ahb_hresetn} || [string match *reset* $start_name] || [string match *reset_sync* [get_full_name $end]]} {
    return "reset paths"
  }
  if {[llength [get_ports -quiet [escaped $start_name]]]} {
    set from ports
  } else {
    set from_reference [get_property [get_cells -of_objects $start] ref_name]
    if {[string match fakeram* $from_reference]} {
      set from memories
    } elseif {$from_reference eq "prc_partition"} {
      set from partitions
    } else {
      set from "flops on [clock_name [get_property $path startpoint_clock]]"
    }
  }
  return "register data, [clock_name [get_property $path endpoint_clock]], from $from"
}
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}
proc late_clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene $::corner -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
    return $late
  }
  return ""
}

# Worst hold path through each hold buffer: its slack, the delay of every hold buffer on it, and the time
# from the launching clock edge to the required time, which holds the clock skew, the hold time and the
# uncertainty
set records {}
foreach buffer $hold_buffers {
  set name [$buffer getName]
  set path [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y]] 0]
  if {$path eq ""} {
    dict set records $name [list "no hold check" "" "" "" "" "" "" [dict get $fanout $name]]
    continue
  }
  set points [get_property $path points]
  set launch [get_property [lindex $points 0] arrival]
  set slack [get_property $path slack]
  set required [expr {[get_property [lindex $points end] arrival] - $slack}]
  set hold_delay 0.0
  set previous {}
  foreach point $points {
    set point_name [get_full_name [get_property $point pin]]
    if {[regexp {^(hold\d+)/Y$} $point_name -> cell] && [lindex $previous 0] eq "$cell/A"} {
      set hold_delay [expr {$hold_delay + [get_property $point arrival] - [lindex $previous 1]}]
    }
    set previous [list $point_name [get_property $point arrival]]
  }
  set skew ""
  set capture_pin [get_property $path endpoint_clock_pin]
  if {$capture_pin ne "" && $capture_pin ne "NULL"} {
    set capture [late_clock_arrival $capture_pin]
    if {$capture ne ""} {
      set skew [expr {$capture - $launch}]
    }
  }
  dict set records $name [list [path_group $path] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] $slack $hold_delay [expr {$required - $launch}] $skew \
    [dict get $fanout $name]]
}

# Buffers by group; slacks and delays over the distinct worst paths of each group, in ps
proc median {values} {
  set values [lsort -real $values]
  if {![llength $values]} {
    return ""
  }
  lindex $values [expr {[llength $values] / 2}]
}
set group_buffers {}
set group_met {}
set group_paths {}
dict for {name record} $records {
  lassign $record group start end slack hold_delay
  dict incr group_buffers $group
  dict incr group_met $group [expr {$slack ne "" && $slack - $hold_delay >= 0}]
  if {$slack ne "" && (![dict exists $group_paths $group $end] || $slack < [lindex [dict get $group_paths $group $end] 3])} {
    dict set group_paths $group $end $record
  }
}
puts "\nhold buffers of $level_name by the endpoint of the worst hold path through each, at $corner"
set columns {group buffers "met without" endpoints "worst slack" "median slack" "buffer delay" "slack without" "required" "skew"}
puts [format "%-38s %7s %7s %9s %6s %6s %6s %8s %8s %6s" {*}[lmap column $columns {lindex $column 0}]]
puts [format "%-38s %7s %7s %9s %6s %6s %6s %8s %8s %6s" {*}[lmap column $columns {lindex $column 1}]]
foreach group [lsort [dict keys $group_buffers]] {
  set paths [expr {[dict exists $group_paths $group] ? [dict values [dict get $group_paths $group]] : {}}]
  set slacks [lmap record $paths {lindex $record 3}]
  set line [format "%-38s %7d %7d %9d" $group [dict get $group_buffers $group] [dict get $group_met $group] [llength $paths]]
  set figures [list [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}] [median $slacks] \
    [median [lmap record $paths {lindex $record 4}]] \
    [median [lmap record $paths {expr {[lindex $record 3] - [lindex $record 4]}}]] \
    [median [lmap record $paths {lindex $record 5}]] \
    [median [lsearch -all -inline -not [lmap record $paths {lindex $record 6}] {}]]]
  foreach value $figures width {6 6 6 8 8 6} {
    if {$value eq ""} {
      append line [format " %${width}s" -]
    } else {
      append line [format " %${width}.1f" $value]
    }
  }
  puts $line
}
puts [format "%-38s %7d" "all hold buffers" [llength $hold_buffers]]
set spread [llength [lsearch -all -inline -not -index 7 [dict values $records] 1]]
puts "$spread hold buffers feed more than one endpoint. Slack without is the slack less the hold buffers' delay on"
puts "the path, and a buffer is met without when that is not negative. Required counts from the launching clock"
puts "edge, skew is the capture clock (late) less the launch (early), at a partition's clock pin for its outputs."

if {[info exists env(HOLD_OUT)]} {
  set handle [open $env(HOLD_OUT) w]
  puts $handle "buffer,group,startpoint,endpoint,slack_ps,hold_buffer_delay_ps,required_ps,skew_ps,fanout_endpoints"
  dict for {name record} $records {
    set fields [list $name]
    foreach value $record {
      lappend fields [expr {[string is double -strict $value] ? [format %.2f $value] : "\"$value\""}]
    }
    puts $handle [join $fields ,]
  }
  close $handle
}

puts "\nCLASSES PASS $level_name: $instances instances in [llength [lsearch -all -inline -not [lmap class $order {set count($class)}] 0]] classes"

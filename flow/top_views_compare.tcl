# Setup and hold slack at each port of the top, flat across the hierarchy or through the model in TOP_MODEL

set corner [expr {[info exists env(CORNERS)] ? $env(CORNERS) : ""}]
set mode [expr {[info exists env(SIGNOFF_MODE)] ? $env(SIGNOFF_MODE) : ""}]
set view [expr {[info exists env(TOP_MODEL)] ? "model" : "flat"}]
proc fail {message} {
  puts "TOP VIEWS FAIL $::corner $::mode $::view: $message"
  exit 1
}

# Inputs
if {[llength $corner] != 1 || $mode ni {func shift}} {
  fail "CORNERS must name one corner and SIGNOFF_MODE func or shift"
}
set names [list TECH_LEF CELL_LEF MACRO_LEFS CELL_LIBS_[string toupper $corner] MACRO_LIBS TOP_NETLIST SDC]
if {$view eq "model"} {
  lappend names TOP_MODEL BLOCK_LEFS
} else {
  lappend names PARTITION_NETLIST TOP_SPEF PARTITION_SPEF
}
foreach name [concat $names PORT_SLACKS [expr {$view eq "model" ? "SHELL_NETLIST" : ""}]] {
  if {![info exists env($name)] || ![llength $env($name)]} {
    fail "$name is not set"
  }
}
foreach name $names {
  foreach file $env($name) {
    if {![file isfile $file]} {
      fail "missing input $file"
    }
  }
}
source flow/platform.tcl

if {$view eq "model"} {
  # A shell that wires every pin of the model to a port of its own name. Its ports are those of the top's
  # netlist, so that a port the model lacks fails the link.
  set handle [open $env(TOP_NETLIST)]
  set declarations {}
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*module\s+prc_top\M} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;} $line -> direction range name]} {
      lappend declarations [list $direction [string trim $range] $name]
    } elseif {[llength $declarations] && [string trim $line] ne ""} {
      break
    }
  }
  close $handle
  if {![llength $declarations]} {
    fail "no port of prc_top declared in $env(TOP_NETLIST)"
  }
  set ports [lmap declaration $declarations {lindex $declaration 2}]
  set handle [open $env(SHELL_NETLIST) w]
  puts $handle "module prc_top_shell ([join $ports {, }]);"
  foreach declaration $declarations {
    lassign $declaration direction range name
    puts $handle "  [join [concat $direction $range $name]];"
  }
  puts $handle "  prc_top u_model ([join [lmap name $ports {format ".%s(%s)" $name $name}] {, }]);"
  puts $handle "endmodule"
  close $handle

  read_liberty -corner $corner $env(TOP_MODEL)
  read_verilog $env(SHELL_NETLIST)
  if {[catch {link_design prc_top_shell} message]} {
    fail "the shell does not link with $env(TOP_MODEL) ($message)"
  }
  if {[get_property [get_cells u_model] ref_name] ne "prc_top"} {
    fail "the shell's instance is not the model's cell prc_top"
  }
} else {
  # Both netlists linked with their hierarchy, the top's parasitics and the partition's for each placement
  read_verilog $env(PARTITION_NETLIST)
  read_verilog $env(TOP_NETLIST)
  link_design -hier prc_top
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
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
    fail "parasitics are missing in part on the drivers of [expr {[info exists partial] ? $partial : "unknown"}] nets"
  }
}

# Constraints of the mode on the built trees
set ::clock_tree_built 1
if {[catch {source flow/read_constraints.tcl} message]} {
  fail "$env(SDC) does not read ($message)"
}
set_propagated_clock [all_clocks]

# The port budgets count from the clock arrival at the register that the constraints pick at the mean
# arrival of each clock. Flat timing finds it inside the design. The shell holds no register, so there the
# budgets count from the clock edge at the port, and the model's arcs carry the tree inside. The reference
# arrival, late and early, goes first for each clock, and is zero in the shell.
set handle [open $env(PORT_SLACKS) w]
puts $handle "port,direction,check,clock,slack_ps,arrival_ps,required_ps,endpoint"
foreach clock {clk hclk} words [list $core $fabric] {
  set at [lsearch $words -reference_pin]
  set late 0.0
  set early 0.0
  set pin "[get_name [get_clocks $clock]] edge"
  if {$at >= 0} {
    set reference [lindex $words $at+1]
    set late [get_property $reference arrival_max_rise]
    set early [get_property $reference arrival_min_rise]
    set pin [get_full_name $reference]
  }
  puts [format "reference of %s: %s, late %.2f ps, early %.2f ps" $clock $pin $late $early]
  puts $handle [join [list reference clock both $clock "" [format %.2f $late] [format %.2f $early] $pin] ,]
}

# Worst setup and hold path of each port but the clocks, with the clock of its budget
set clocks [lmap clock [all_clocks] {get_name $clock}]
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clocks} {
    continue
  }
  set direction [get_property $port direction]
  foreach delay {max min} check {setup hold} {
    if {$direction eq "input"} {
      set path [lindex [find_timing_paths -path_delay $delay -from $port -sort_by_slack] 0]
      set budget startpoint_clock
    } else {
      set path [lindex [find_timing_paths -path_delay $delay -to $port -sort_by_slack] 0]
      set budget endpoint_clock
    }
    if {$path eq ""} {
      puts $handle [join [list $name $direction $check "" "" "" "" ""] ,]
      continue
    }
    set clock [get_property $path $budget]
    set times [lmap property {slack arrival required} {format %.2f [get_property $path $property]}]
    puts $handle [join [list $name $direction $check [expr {$clock eq "" ? "" : [get_name $clock]}] {*}$times \
      [get_full_name [get_property $path endpoint]]] ,]
    incr count
  }
}
close $handle
puts "TOP VIEWS DONE $corner $mode $view: $count port paths in $env(PORT_SLACKS)"

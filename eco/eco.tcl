# ECO of one level at the updated kit, on its frozen routed database: banned cells swapped, repairs at the
# updated RC, incremental placement and routing of what changed. Writes route.odb for flow/final.tcl and
# the change list.

source flow/platform.tcl
read_db $env(FROZEN_DB)
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set results $env(RESULTS)

# Frozen cells by name, without fill and decap, which are placed again after the repairs
source flow/fill_cells.tcl
set frozen [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} {
    dict set frozen [$inst getName] [[$inst getMaster] getName]
  }
}

# Banned cells: none may stay, and none may come back in a repair
set handle [open $env(KIT_BANNED)]
set banned [regexp -all -inline {\S+} [read $handle]]
close $handle
if {![llength $banned]} {
  error "$env(KIT_BANNED) names no cell"
}
set loaded [get_lib_cells -quiet $banned]
if {[llength $loaded]} {
  set_dont_use $loaded
}

# Each banned instance takes the LVT cell of the same function and drive
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $banned} {
    continue
  }
  set allowed [regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L]
  set replacement [[ord::get_db] findMaster $allowed]
  if {$allowed eq $master || $replacement eq "NULL"} {
    error "no allowed cell for [$inst getName] ($master)"
  }
  $inst swapMaster $replacement
  incr swapped
}
puts "banned instances swapped: $swapped"

# Timing at the updated RC, extracted from the frozen wires. COUPLING_FACTORS (corner and factor pairs)
# grounds the coupling capacitance at a Miller factor for each corner, so that the repairs see the crosstalk
# bound: 2 at SS for setup, as if every neighbour switched against the net, and 0 at FF for hold.
extract_parasitics -ext_model_file $env(RCX_RULES)
write_spef $results/frozen.spef
set coupling_factors [expr {[info exists env(COUPLING_FACTORS)] ? $env(COUPLING_FACTORS) : {}}]
foreach corner $corners {
  if {[dict exists $coupling_factors $corner]} {
    read_spef -corner $corner -coupling_reduction_factor [dict get $coupling_factors $corner] $results/frozen.spef
  } else {
    read_spef -corner $corner $results/frozen.spef
  }
}
proc report_state {stage} {
  set worst [dict create setup 1e9 hold 1e9]
  foreach corner $::corners {
    foreach delay {max min} check {setup hold} {
      set slack [get_property [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0] slack]
      puts [format "%s: worst %s slack at %s %+.1f ps" $stage $check $corner $slack]
      dict set worst $check [expr {min([dict get $worst $check], $slack)}]
    }
  }
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  puts "$stage: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and\
    [sta::max_fanout_violation_count] fanout violations"
  dict set worst electrical $electrical
  return $worst
}
set before [report_state "frozen at the updated RC"]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repairs only where the extracted wires show a violation, so that the ECO changes no cell without a cause
remove_fillers
global_route -start_incremental
# SLEW_MARGIN, default 0, has the repair keep that share (%) below the slew limit, and run even where the
# extracted wires show no violation
set slew_margin [expr {[info exists env(SLEW_MARGIN)] ? $env(SLEW_MARGIN) : 0}]
if {[dict get $before electrical] || $slew_margin > 0} {
  repair_design -slew_margin $slew_margin
}
# REPAIR_SETUP_MARGIN, default 0, has the repair keep that much setup slack. SETUP_IN_FUNC has it time
# scan_en held low, as both modes hold it constant: left free, scan_en reaches the AHB side's scan enables
# under the crossing bound of one core period, which no mode times, and the repair stops there.
source tools/repair_effort.tcl
set func_controls {}
if {[info exists env(SETUP_IN_FUNC)] && $env(SETUP_IN_FUNC)} {
  set func_controls [get_ports -quiet scan_en]
  set_case_analysis 0 $func_controls
}
if {[info exists env(REPAIR_SETUP_MARGIN)]} {
  repair_timing -setup -setup_margin $env(REPAIR_SETUP_MARGIN)
} elseif {[dict get $before setup] < 0} {
  repair_timing -setup
}
if {[llength $func_controls]} {
  unset_case_analysis $func_controls
}
# HOLD_MARGIN, default 0, has the repair keep that much hold slack
set hold_margin [expr {[info exists env(HOLD_MARGIN)] ? $env(HOLD_MARGIN) : 0}]
source tools/hold_repair.tcl
if {[dict get $before hold] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
  # DESIGN_AFTER_HOLD, default 0, has the limits repaired again behind the hold repair, which can size a
  # buffer down to a delay cell that then drives its load too slowly
  if {[info exists env(DESIGN_AFTER_HOLD)] && $env(DESIGN_AFTER_HOLD)} {
    repair_design -slew_margin $slew_margin
  }
}
report_state "repaired, on estimated wires for the changed nets"

# Cells that the ECO does not change stay where they are
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen $name] || [dict get $frozen $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental

# The change list: added, removed and resized instances by name
set handle [open $results/changes.txt w]
set counts [dict create added 0 removed 0 resized 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $frozen $name]} {
    puts $handle "added $name $master"
    dict incr counts added
  } elseif {[dict get $frozen $name] ne $master} {
    puts $handle "resized $name [dict get $frozen $name] $master"
    dict incr counts resized
  }
}
dict for {name master} $frozen {
  if {[$block findInst $name] eq "NULL"} {
    puts $handle "removed $name $master"
    dict incr counts removed
  }
}
close $handle
puts "changes: [dict get $counts added] added, [dict get $counts removed] removed, [dict get $counts resized] resized\
  (fill and decap are placed again and not counted)"

# With nothing changed, the frozen routed database stands as it is, fill included
if {![llength $changed] && ![dict get $counts removed]} {
  file copy -force $env(FROZEN_DB) $results/route.odb
  puts "no cell changed: the routed database is the frozen one"
  exit
}

# Nets whose pins changed lose their wires and are routed again
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend rerouted $net
    }
  }
}
set rerouted [lsort -unique $rerouted]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [llength $rerouted]"

# Fill, then detailed routing of the open nets
filler_placement $fill_cells
global_connect
check_placement
set lowest_layer M2
set highest_layer $env(ECO_TOP_LAYER)
set_routing_layers -signal M2-$highest_layer -clock M4-$highest_layer
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer $lowest_layer -top_routing_layer $highest_layer
source flow/route_violations.tcl
check_antennas

write_db $results/route.odb

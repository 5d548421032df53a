# Constraints, macros and supplies of the placed level in LAYOUT_DB

source flow/platform.tcl
read_db $env(LAYOUT_DB)
source flow/read_constraints.tcl

set block [ord::get_db_block]
set faults {}

# Constraints
with_output_to_variable gaps {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
}
if {[string trim $gaps] ne ""} {
  lappend faults "constraints leave gaps:\n$gaps"
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart from each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {[string compare $name [$other getName]] < 0 && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}
with_output_to_variable legality {
  check_placement -verbose
}
if {[regexp -nocase {violation|fail} $legality]} {
  lappend faults "placement is not legal:\n$legality"
}

# Supplies: every supply pin on a supply net, and each supply net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on the grid"
      }
    }
  }
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    lappend faults "supply $supply: $message"
  }
}

if {[llength $faults]} {
  puts "CHECK FAIL [llength $faults] faults"
  foreach fault [lrange $faults 0 49] {
    puts "  $fault"
  }
  exit 1
}
puts "CHECK PASS [llength $macros] macros, constraints and supplies of [$block getName]"

# Floorplan targets of prc_top in LAYOUT_DB

read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEF) {
  read_lef $lef
}
foreach lef [concat $env(MACRO_LEFS) $env(BLOCK_LEFS)] {
  read_lef $lef
}
read_db $env(LAYOUT_DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults {}
proc um {value} {
  expr {$value / double($::dbu)}
}
proc fault {text} {
  lappend ::faults $text
}

set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
proc side_of {box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2 < $::middle_x ? "west" : "east"}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 < $::middle_y ? "south" : "north"}]
  return "$y $x"
}

# Signal pins of an instance all on one edge of its outline
proc check_pin_edge {inst edge} {
  set box [$inst getBBox]
  set away 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    set pin [$iterm getBBox]
    if {($edge eq "east" && [$pin xMax] != [$box xMax]) || ($edge eq "west" && [$pin xMin] != [$box xMin])} {
      incr away
    }
  }
  if {$pins == 0 || $away} {
    fault "$away of $pins signal pins of [$inst getName] are off its $edge edge"
  }
}

# Partitions: 2x2, u_partition0 to 3 in the north-west, south-west, north-east and south-east, the west column
# upright (R0) and the east column mirrored (MY)
set places {u_partition0 {north west} u_partition1 {south west} u_partition2 {north east} u_partition3 {south east}}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "prc_partition"} {
    dict set partitions [side_of [$inst getBBox]] $inst
    set name [$inst getName]
    if {![dict exists $places $name]} {
      fault "unexpected partition $name"
    } elseif {[side_of [$inst getBBox]] ne [dict get $places $name]} {
      fault "$name is in the [side_of [$inst getBBox]], not the [dict get $places $name]"
    }
  }
}
if {[dict size $partitions] != 4} {
  fault "partitions fill [dict size $partitions] of the four quarters of the die"
  set partitions {}
}
dict for {place inst} $partitions {
  set column [lindex $place 1]
  set orient [expr {$column eq "west" ? "R0" : "MY"}]
  if {[$inst getOrient] ne $orient} {
    fault "partition [$inst getName] is [$inst getOrient], not $orient"
  }
  check_pin_edge $inst [expr {$column eq "west" ? "east" : "west"}]
}

# Outline: the partitions on the die corners, aligned in rows and columns, at most 10 um of channel
# between the rows of each column and a spine of 90 to 100 um between the columns
if {[dict size $partitions] == 4} {
  set north_west [[dict get $partitions {north west}] getBBox]
  set south_west [[dict get $partitions {south west}] getBBox]
  set north_east [[dict get $partitions {north east}] getBBox]
  set south_east [[dict get $partitions {south east}] getBBox]
  foreach {box side} [list $north_west xMin $south_west xMin $north_west yMax $north_east yMax \
                           $north_east xMax $south_east xMax $south_west yMin $south_east yMin] {
    set gap [um [expr {abs([$box $side] - [$die $side])}]]
    if {$gap > 0.5} {
      fault [format "a partition edge is %.3f um off the die edge at %s" $gap $side]
    }
  }
  if {[$north_west xMin] != [$south_west xMin] || [$north_east xMin] != [$south_east xMin] ||
      [$north_west yMin] != [$north_east yMin] || [$south_west yMin] != [$south_east yMin]} {
    fault "the partitions are not aligned in two rows and two columns"
  }
  foreach column {west east} north [list $north_west $north_east] south [list $south_west $south_east] {
    set channel [um [expr {[$north yMin] - [$south yMax]}]]
    puts [format "channel between the %s partitions: %.3f um" $column $channel]
    if {$channel > 10.0 || $channel <= 0.0} {
      fault [format "channel between the %s partitions is %.3f um, not within 0 to 10" $column $channel]
    }
  }
  set spine_west [expr {max([$north_west xMax], [$south_west xMax])}]
  set spine_east [expr {min([$north_east xMin], [$south_east xMin])}]
  set spine [um [expr {$spine_east - $spine_west}]]
  puts [format "spine: %.3f um between the partition columns" $spine]
  if {$spine < 90.0 || $spine > 100.0} {
    fault [format "spine of %.3f um, not 90 to 100" $spine]
  }

  # Weight banks: inside the spine, set A north and set B south of the channel, the west column R0 and the
  # east column MY with their pins facing the partitions
  set places {u_bank0 {north west} u_bank1 {north east} u_bank2 {south west} u_bank3 {south east}}
  set banks 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
      continue
    }
    incr banks
    set box [$inst getBBox]
    set place [side_of $box]
    set column [lindex $place 1]
    if {[$box xMin] < $spine_west || [$box xMax] > $spine_east} {
      fault "weight bank [$inst getName] lies outside the spine"
    }
    set name [lindex [split [$inst getName] .] 0]
    if {![dict exists $places $name]} {
      fault "unexpected weight bank [$inst getName]"
    } elseif {$place ne [dict get $places $name]} {
      fault "weight bank [$inst getName] is in the $place of the spine, not the [dict get $places $name]"
    }
    set orient [expr {$column eq "west" ? "R0" : "MY"}]
    if {[$inst getOrient] ne $orient} {
      fault "weight bank [$inst getName] is [$inst getOrient], not $orient"
    }
    check_pin_edge $inst $column
  }
  if {$banks != 4} {
    fault "$banks weight banks, not 4"
  }
}

# Ports: sounding input on the west edge, weight output on the east, AHB and test on the north, every signal
# pin on M7 or below
set edges {snd_* west wt_* east ahb_* north scan_* north test_mode north}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge ""
  foreach {pattern side} $edges {
    if {$edge eq "" && [string match $pattern $name]} {
      set edge $side
    }
  }
  if {![llength [$bterm getBPins]]} {
    fault "port $name has no pin"
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > 7} {
        fault "port $name is on [$layer getName], above M7"
      }
      switch $edge {
        west { set off [expr {[$box xMin] != [$die xMin]}] }
        east { set off [expr {[$box xMax] != [$die xMax]}] }
        north { set off [expr {[$box yMax] != [$die yMax]}] }
        default { set off 0 }
      }
      if {$off} {
        fault "port $name is not on the $edge edge"
      }
    }
  }
}

# Supplies: M8 and M9 carry the power mesh
set mesh {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && ![$box isVia]} {
        dict set mesh [$net getName] [[$box getTechLayer] getName] 1
      }
    }
  }
}
foreach supply {VDD VSS} {
  foreach layer {M8 M9} {
    if {![dict exists $mesh $supply $layer]} {
      fault "supply $supply has no stripes on $layer"
    }
  }
}

if {[llength $faults]} {
  puts "CHECK FAIL [llength $faults] top floorplan faults"
  foreach text [lrange $faults 0 49] {
    puts "  $text"
  }
  exit 1
}
puts "CHECK PASS floorplan of [$block getName]: partitions 2x2, banks in the spine, ports on their edges"

# Floorplan and scan targets of the placed prc_partition in LAYOUT_DB

read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEF) {
  read_lef $lef
}
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_db $env(LAYOUT_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set faults {}
proc um {value} {
  expr {$value / double($::dbu)}
}
proc fault {text} {
  lappend ::faults $text
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Outline: 3:2 upright, 56% of synthesized cells and macros over the core
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$property eq "NULL"} {
  fault "the layout does not record the synthesized cell area"
} else {
  set utilization [expr {([$property getValue] + $macro_area) / ($core_width * $core_height)}]
  if {abs($utilization - 0.56) > 0.005} {
    fault [format "starting utilization %.3f, not 0.56" $utilization]
  }
}
set aspect [expr {$core_height / $core_width}]
if {abs($aspect - 1.5) > 0.01} {
  fault [format "core %.2f x %.2f um is not 3:2 upright" $core_width $core_height]
}

# Macros: all mirrored to face east; three history macros side by side in the north-west with pin channels
# of 9 um or more and a setback from the north edge; the taps macro in the south-west corner
set history {}
set taps {}
foreach inst $macros {
  if {[$inst getOrient] ne "MY"} {
    fault "macro [$inst getName] is [$inst getOrient], not MY"
  }
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend history $inst }
    fakeram7_64x256 { lappend taps $inst }
    default { fault "unexpected macro [$inst getName]" }
  }
}
if {[llength $history] != 3 || [llength $taps] != 1} {
  fault "[llength $history] history and [llength $taps] taps macros, not 3 and 1"
}
set history [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $history]
set previous ""
foreach inst $history {
  set box [$inst getBBox]
  foreach other $taps {
    if {[$box yMin] < [[$other getBBox] yMax]} {
      fault "history macro [$inst getName] is not north of the taps macro"
    }
  }
  set setback [um [expr {[$core yMax] - [$box yMax]}]]
  if {$setback < 5.0} {
    fault [format "history macro %s is %.1f um from the north edge, under 5" [$inst getName] $setback]
  }
  if {$previous eq ""} {
    if {[$box xMin] - [$core xMin] > 2 * $dbu} {
      fault "the westmost history macro [$inst getName] is not at the west edge"
    }
  } else {
    set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    if {$channel < 9.0} {
      fault [format "pin channel of %.2f um west of %s, under 9" $channel [$inst getName]]
    }
    if {[$box yMin] != [[$previous getBBox] yMin]} {
      fault "history macros [$previous getName] and [$inst getName] are not side by side"
    }
  }
  set previous $inst
}
foreach inst $taps {
  set box [$inst getBBox]
  if {[$box xMin] - [$core xMin] > 2 * $dbu || [$box yMin] - [$core yMin] > 2 * $dbu} {
    fault "taps macro [$inst getName] is not in the south-west corner"
  }
}

# Keep-outs: no standard cell within 2 um of a macro
set keep_out [expr {round(2.0 * $dbu) - 1}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set zone [$macro getBBox]
    if {[$box xMax] > [$zone xMin] - $keep_out && [$box xMin] < [$zone xMax] + $keep_out &&
        [$box yMax] > [$zone yMin] - $keep_out && [$box yMin] < [$zone yMax] + $keep_out} {
      fault "[$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}

# Pins: every signal port on the east edge on M4, groups north to south, the clock near the middle
set groups {ch_* ctl_* tap_* wr_* {scan_* test_mode}}
set spans {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fault "port $name has [llength $pins] pins"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    if {[[$box getTechLayer] getName] ne "M4"} {
      fault "port $name is on [[$box getTechLayer] getName], not M4"
    }
    if {[$box xMax] != [$die xMax]} {
      fault "port $name is not on the east edge"
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach group $groups {
    foreach pattern $group {
      if {[string match $pattern $name]} {
        dict lappend spans $group $y
      }
    }
  }
  if {$name eq "clk" && abs($y - ([$die yMin] + [$die yMax]) / 2) > 0.05 * [$die dy]} {
    fault "clk is not near the middle of the east edge"
  }
}
set south_end ""
foreach group $groups {
  if {![dict exists $spans $group]} {
    fault "no ports of group $group"
    continue
  }
  set ys [dict get $spans $group]
  if {$south_end ne "" && [tcl::mathfunc::max {*}$ys] >= $south_end} {
    fault "group $group is not south of the group before it"
  }
  set south_end [tcl::mathfunc::min {*}$ys]
}

# Routing: signals M2 to M5, supply shapes no higher than M5
if {[$block getMaxRoutingLayer] != [[$tech findLayer M5] getRoutingLevel]} {
  fault "the top routing layer is not M5"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 5} {
        fault "supply net [$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}

# Scan: no plain flop left, every scan flop on one of four chains from scan_in[i] to scan_out[i], the chains
# within 1% of each other in length, every scan enable fed from scan_en with its own polarity. Buffers and
# inverters that repair put on these nets are passed through, and each load is returned with the number of
# inverters before it.
proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}
proc loads {net {inverters 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set through [expr {$inverters + [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]}]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend found {*}[loads [$out getNet] $through]
          }
        }
      } else {
        lappend found [list $iterm $inverters]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list $bterm $inverters]
  }
  return $found
}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    fault "flop [$inst getName] is not a scan flop"
  }
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  }
}
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  unset -nocomplain name
  while {$net ne "NULL"} {
    set next ""
    set ended 0
    foreach entry [loads $net] {
      set load [lindex $entry 0]
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        if {$next ne ""} {
          fault "chain $chain forks at net [$net getName]"
        }
        set next [$load getInst]
      }
    }
    if {$next eq ""} {
      if {!$ended} {
        fault "chain $chain stops at net [$net getName] short of scan_out\[$chain\]"
      } elseif {[info exists name] && [string match {*_sync.stage\[0\]*} $name]} {
        fault "chain $chain ends on the synchronizer stage $name"
      }
      break
    }
    set name [$next getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      fault "chain $chain passes $name twice or a second time"
      break
    }
    dict set scan_flops $name 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
}
set unchained 0
dict for {name on_chain} $scan_flops {
  if {!$on_chain} {
    incr unchained
  }
}
if {$unchained} {
  fault "$unchained scan flops are on no chain"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.01 * [tcl::mathfunc::max {*}$lengths] + 1} {
  fault "chain lengths $lengths differ by more than 1%"
}
set enable_loads {}
foreach entry [loads [[$block findBTerm scan_en] getNet]] {
  lassign $entry load inverters
  if {![string match *dbBTerm* $load] && $inverters % 2 == 0} {
    dict set enable_loads [[$load getInst] getName]/[[$load getMTerm] getName] 1
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    if {![dict exists $enable_loads [$inst getName]/SE]} {
      fault "[$inst getName]/SE is not fed from scan_en"
    }
  }
}

if {[llength $faults]} {
  puts "CHECK FAIL [llength $faults] floorplan and scan faults"
  foreach text [lrange $faults 0 49] {
    puts "  $text"
  }
  exit 1
}
puts "CHECK PASS floorplan and scan of [$block getName]: chains $lengths"

# Scan chains by location, as scan_chains assigns them to clocks. After the first global placement each
# flop is placed on its own. Once the clock tree stands (scan_by_leaf 1) the chains are stitched again and
# the flops of one leaf driver stay together, so that most shift paths share their whole clock path and
# need no hold buffers.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set column [expr {10 * $dbu}]
if {![info exists scan_by_leaf]} {
  set scan_by_leaf 0
}

# Clock port of a flop: back through the tree's buffers and the clock gates, which pass CLK to GCLK
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set inst NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set inst [$other getInst]
      }
    }
    if {$inst eq "NULL" || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      error "no clock port found behind [[$iterm getInst] getName]"
    }
    set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  }
}

# Serpentine through columns: west along one strip of height, or east when reversed
proc serpentine {members east_first} {
  set columns {}
  foreach member $members {
    dict lappend columns [expr {int([lindex $member 0]) / $::column}] $member
  }
  set order [lsort -integer [dict keys $columns]]
  if {$east_first} {
    set order [lreverse $order]
  }
  set path {}
  set upward 0
  foreach key $order {
    set sorted [lsort -real -index 1 [dict get $columns $key]]
    lappend path {*}[expr {$upward ? $sorted : [lreverse $sorted]}]
    set upward [expr {!$upward}]
  }
  return $path
}

# A net that nothing reads goes, with the cells that drive only it, back to the tie cell
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getInst] isDoNotTouch]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set drives_more [[$inst getMaster] isSequential]
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set drives_more 1
      }
    }
    if {$drives_more} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread $input
    }
  }
}

# Flops by clock and unit: a flop alone, or the flops of one leaf net
array unset unit_flops
set unit_names {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set clock [clock_port $clock_pin]
  set unit [expr {$scan_by_leaf ? [[$clock_pin getNet] getName] : [$inst getName]}]
  if {![info exists unit_flops($clock,$unit)]} {
    dict lappend unit_names $clock $unit
  }
  lassign [$inst getLocation] x y
  lappend unit_flops($clock,$unit) [list $x $y $inst]
}

# Nets that the old chains leave, cleared once the new ones stand. A scan output that has its own buffer
# keeps it, and the buffer takes the new chain's end; one that has none gets one that repair may not take
# away.
set old_nets {}
array unset port_buffer
foreach chain [concat {*}[dict values $scan_chains]] {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
      set port_buffer($chain) [$inst findITerm A]
    }
  }
  if {[info exists port_buffer($chain)]} {
    [$port_buffer($chain) getInst] setDoNotTouch 0
    lappend old_nets [[$port_buffer($chain) getNet] getName]
    $port_buffer($chain) disconnect
  } else {
    lappend old_nets [$net getName]
    $port disconnect
  }
}
foreach name [array names unit_flops] {
  foreach flop $unit_flops($name) {
    set pin [[lindex $flop 2] findITerm SI]
    if {[$pin getNet] ne "NULL"} {
      lappend old_nets [[$pin getNet] getName]
      $pin disconnect
    }
  }
}

# A clock's units are cut into bands by height, one band a chain, with equal counts of flops. Each chain runs
# from its scan input west along the upper half of its band and back east along the lower half. The scan
# flops have only QN, so every chain inverts from flop to flop.
dict for {clock chains} $scan_chains {
  if {![dict exists $unit_names $clock]} {
    error "no scan flops on clock $clock"
  }
  set units {}
  set count 0
  foreach unit [dict get $unit_names $clock] {
    set flops [lsort -real -decreasing -index 1 $unit_flops($clock,$unit)]
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $flops {
      set sum_x [expr {$sum_x + [lindex $flop 0]}]
      set sum_y [expr {$sum_y + [lindex $flop 1]}]
    }
    lappend units [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}] $flops]
    incr count [llength $flops]
  }
  set units [lsort -real -decreasing -index 1 $units]

  set total [llength $chains]
  foreach chain $chains position [lsearch -all $chains *] {
    set size [expr {($position + 1) * $count / $total - $position * $count / $total}]
    set band {}
    set taken 0
    while {$taken < $size} {
      lassign [lindex $units 0] x y flops
      set room [expr {$size - $taken}]
      if {[llength $flops] > $room} {
        lappend band [list $x $y [lrange $flops 0 [expr {$room - 1}]]]
        lset units 0 [list $x $y [lrange $flops $room end]]
        set taken $size
      } else {
        lappend band [lindex $units 0]
        set units [lrange $units 1 end]
        incr taken [llength $flops]
      }
    }

    set upper {}
    set lower {}
    set half 0
    foreach unit $band {
      if {$half < $size / 2} {
        lappend upper $unit
      } else {
        lappend lower $unit
      }
      incr half [llength [lindex $unit 2]]
    }
    set path {}
    foreach unit [concat [serpentine $upper 1] [serpentine [lreverse $lower] 0]] {
      lappend path {*}[serpentine [lindex $unit 2] 0]
    }

    # A chain must not end on the first stage of a synchronizer, whose output would then reach a scan port
    # unsynchronized: the nearest other flop moves to the end
    for {set last [expr {[llength $path] - 1}]} {$last >= 0} {incr last -1} {
      set first_stage 0
      foreach pattern $scan_not_last {
        if {[string match $pattern [[lindex $path $last 2] getName]]} {
          set first_stage 1
        }
      }
      if {!$first_stage} {
        break
      }
    }
    set path [concat [lreplace $path $last $last] [list [lindex $path $last]]]

    # A scan input's own buffer leads the chain
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set readers [$previous getITerms]
    if {[llength $readers] == 1 && [string match BUF* [[[[lindex $readers 0] getInst] getMaster] getName]]} {
      set previous [[[[lindex $readers 0] getInst] findITerm Y] getNet]
    }
    foreach member $path {
      set inst [lindex $member 2]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_[$inst getId]"]
      }
      set previous [$output getNet]
    }
    if {![info exists port_buffer($chain)]} {
      set port [$block findBTerm "scan_out\[$chain\]"]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "scan_out_buffer_$chain"]
      set net [odb::dbNet_create $block "scan_out_$chain"]
      [$buffer findITerm Y] connect $net
      $port connect $net
      set pin_box [[lindex [$port getBPins] 0] getBBox]
      $buffer setLocation [$pin_box xMin] [$pin_box yMin]
      $buffer setPlacementStatus PLACED
      set port_buffer($chain) [$buffer findITerm A]
    }
    $port_buffer($chain) connect $previous
    puts "scan chain $chain on $clock: [llength $path] flops"
  }
}

# The scan outputs' buffers go on the supplies and stay as they are
global_connect
foreach chain [array names port_buffer] {
  [$port_buffer($chain) getInst] setDoNotTouch 1
}

# The RTL ties the scan outputs low: their ties, and buffers left driving nothing, go
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unread $net
  }
}

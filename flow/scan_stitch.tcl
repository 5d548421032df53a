# Scan chains by location after the first global placement, as scan_chains assigns them to clocks

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set column [expr {10 * $dbu}]

# Clock port of a flop: back through the clock gates, which pass CLK to GCLK
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "GCLK"} {
      error "no clock port found behind [[$iterm getInst] getName]"
    }
    set iterm [[$driver getInst] findITerm CLK]
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend flops [clock_port [$inst findITerm CLK]] [list $x $y $inst]
  }
}

# Serpentine through columns: west along one strip of height, or east when reversed
proc serpentine {members east_first} {
  set columns {}
  foreach member $members {
    dict lappend columns [expr {[lindex $member 0] / $::column}] $member
  }
  set order [lsort -integer [dict keys $columns]]
  if {$east_first} {
    set order [lreverse $order]
  }
  set path {}
  set upward 0
  foreach key $order {
    set sorted [lsort -integer -index 1 [dict get $columns $key]]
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
    if {[$iterm isInputSignal]} {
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

# A clock's flops are cut into bands by height, one band a chain. Each chain runs from its scan input west
# along the upper half of its band and back east along the lower half. The scan flops have only QN, so every
# chain inverts from flop to flop.
dict for {clock chains} $scan_chains {
  if {![dict exists $flops $clock]} {
    error "no scan flops on clock $clock"
  }
  set members [lsort -integer -decreasing -index 1 [dict get $flops $clock]]
  set count [llength $members]
  set total [llength $chains]
  foreach chain $chains position [lsearch -all $chains *] {
    set band [lrange $members [expr {$position * $count / $total}] [expr {($position + 1) * $count / $total - 1}]]
    set half [expr {[llength $band] / 2}]
    set path [concat [serpentine [lrange $band 0 [expr {$half - 1}]] 1] \
                     [serpentine [lreverse [lrange $band $half end]] 0]]

    # A chain must not end on the first stage of a synchronizer, whose output would then reach a scan port
    # unsynchronized: the nearest other flop moves to the end
    for {set last [expr {[llength $path] - 1}]} {$last >= 0} {incr last -1} {
      if {![string match $scan_not_last [[lindex $path $last 2] getName]]} {
        break
      }
    }
    set path [concat [lreplace $path $last $last] [list [lindex $path $last]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach member $path {
      set inst [lindex $member 2]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties the scan output low: the port leaves its tie, which goes once nothing else reads it
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    remove_unread $old
    $port connect $previous
    puts "scan chain $chain on $clock: [llength $path] flops"
  }
}

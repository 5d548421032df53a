# Memory clock pins around the clock tree

# The tree builder would give the memories a tree of their own, whose arrival strays far from the
# registers' and costs hold buffers. Their clock pins leave the net before the tree is built. Each comes
# back by a buffer of its own, a stage ahead of the nearest registers, because the memories hold their
# inputs 50 ps after the edge and their read data is registered a cycle later.

proc detach_memory_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm clk]
    lappend detached [list $pin [$pin getNet]]
    $pin disconnect
  }
  return $detached
}

# Nets of the tree that drive register clock pins, reached from a clock net through buffers and inverters
proc register_leaf_nets {root} {
  set leaves {}
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
          incr registers
        }
      }
      if {$registers} {
        lappend leaves $net
      }
    }
    set front $next
  }
  return $leaves
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc attach_memory_clocks {detached} {
  set block [ord::get_db_block]
  set count 0
  foreach pair $detached {
    lassign $pair pin root
    set inst [$pin getInst]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [register_leaf_nets $root] {
      foreach driver [$leaf getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $driver
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      # No tree below this clock net: the pin goes back where it was
      $pin connect $root
      continue
    }

    # A buffer like the leaf driver 5 um out from the memory's pin edge, in full rows on the supply, fed from
    # the tree one buffer above that driver's input, so that the clock pin sees a short wire and a sharp edge
    set leaf_driver [$best getInst]
    set source [input_net $leaf_driver]
    foreach iterm [$source getITerms] {
      set upper [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$upper getMaster] getName]]} {
        set source [input_net $upper]
      }
    }
    set name "memory_clock_[incr count]"
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] ${name}_driver]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $source
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    $pin connect $net
    set box [$inst getBBox]
    set clearance [expr {5 * [[ord::get_db_block] getDefUnits]}]
    set x [expr {int($pin_x)}]
    if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
      incr x $clearance
    } else {
      incr x -$clearance
    }
    $buffer setLocation $x [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts "memory clock: [$inst getName] from [$source getName] by $name"
  }
  global_connect
}

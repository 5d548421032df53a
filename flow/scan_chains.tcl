# Scan chains of the level in LAYOUT_DB, traced from each scan_in to its scan_out, for the shift
# simulation: one line "chain flops" each in CHAINS_OUT. A chain that enters a block goes on at the block's
# scan output of the same number, with that chain's length from BLOCK_CHAINS.

read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEF) {
  read_lef $lef
}
foreach lef [concat $env(MACRO_LEFS) [expr {[info exists env(BLOCK_LEFS)] ? $env(BLOCK_LEFS) : {}}]] {
  read_lef $lef
}
read_db $env(LAYOUT_DB)
set block [ord::get_db_block]

set block_chains {}
if {[info exists env(BLOCK_CHAINS)]} {
  set handle [open $env(BLOCK_CHAINS)]
  foreach line [split [string trim [read $handle]] \n] {
    dict set block_chains {*}$line
  }
  close $handle
}

# Readers of a net, through the buffers and inverters that repair put on it (the setup repair also takes
# the clock inverters CKINVDC for data)
proc readers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[readers [$out getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

set lengths {}
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {![regexp {^scan_in\[(\d+)\]$} $port -> chain]} {
    continue
  }
  set net [[$block findBTerm $port] getNet]
  set length 0
  set ended 0
  while {!$ended} {
    set next NULL
    foreach reader [readers $net] {
      if {[string match *dbBTerm* $reader]} {
        if {[$reader getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
        continue
      }
      set pin [[$reader getMTerm] getName]
      if {$pin eq "SI"} {
        if {$next ne "NULL"} {
          error "chain $chain forks at net [$net getName]"
        }
        set next [[$reader getInst] findITerm QN]
        incr length
      } elseif {[regexp {^scan_in\[(\d+)\]$} $pin -> inner]} {
        if {$next ne "NULL"} {
          error "chain $chain forks at net [$net getName]"
        }
        set next [[$reader getInst] findITerm "scan_out\[$inner\]"]
        incr length [dict get $block_chains $inner]
      }
    }
    if {$ended} {
      break
    }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      error "chain $chain stops at net [$net getName] short of scan_out\[$chain\]"
    }
    set net [$next getNet]
  }
  lappend lengths "$chain $length"
}
if {![llength $lengths]} {
  error "no scan input found"
}
set handle [open $env(CHAINS_OUT) w]
puts $handle [join $lengths \n]
close $handle
puts "scan chains: [join $lengths {, }]"

# prc_top floorplan

source flow/platform.tcl
read_verilog $env(RESULTS)/synth.v
link_design prc_top
source flow/read_constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  expr {$value / double($::dbu)}
}
proc snap {value step} {
  expr {round($value / $step) * $step}
}
proc instances_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
proc one_instance {master_name pattern} {
  set found [instances_of $master_name $pattern]
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master_name match $pattern"
  }
  return [lindex $found 0]
}

# Outline: two partitions side by side with the spine between them, two high with the channel between.
# Partition corners sit on a grid of 0.432 um across and 2.16 um up, common to the rows, the sites and the
# M4 and M5 tracks, so that the partitions' pins and straps land on the top's tracks.
set partition_master [[one_instance prc_partition *u_partition0] getMaster]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
set spine 96.0
set channel 9.99
set east_x [snap [expr {$partition_width + $spine}] 0.432]
set north_y [snap [expr {$partition_height + $channel}] 2.16]
set die_width [expr {$east_x + $partition_width}]
set die_height [expr {$north_y + $partition_height}]
set die_width [expr {ceil($die_width / 0.054) * 0.054}]
set die_height [expr {ceil($die_height / 0.27) * 0.27}]
puts [format "outline: die %.3f x %.3f um, spine %.3f um, channel %.3f um" $die_width $die_height \
  [expr {$east_x - $partition_width}] [expr {$north_y - $partition_height}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $env(TRACKS)
set_routing_layers -signal M2-M7 -clock M2-M7

# Partitions: the west pair upright, the east pair mirrored so that every pin edge faces the spine
place_macro -macro_name [[one_instance prc_partition *u_partition0] getName] -location [list 0 $north_y] -orientation R0
place_macro -macro_name [[one_instance prc_partition *u_partition1] getName] -location [list 0 0] -orientation R0
place_macro -macro_name [[one_instance prc_partition *u_partition2] getName] -location [list $east_x $north_y] -orientation MY
place_macro -macro_name [[one_instance prc_partition *u_partition3] getName] -location [list $east_x 0] -orientation MY

# Weight banks: set A (banks 0 and 1) north of the channel, set B (banks 2 and 3) south of it. The west
# column faces the west partitions (R0, pins west), the east column the east partitions (MY, pins east).
set bank_master [[one_instance fakeram7_256x256 *u_bank0*] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set pin_gap 10.0
set row_gap 20.0
set middle [expr {$partition_height + $channel / 2}]
set west_bank_x [snap [expr {$partition_width + $pin_gap}] 0.432]
set east_bank_x [snap [expr {$east_x - $pin_gap - $bank_width}] 0.432]
set north_bank_y [snap [expr {$middle + $row_gap / 2}] 2.16]
set south_bank_y [snap [expr {$middle - $row_gap / 2 - $bank_height}] 2.16]
place_macro -macro_name [[one_instance fakeram7_256x256 *u_bank0*] getName] -location [list $west_bank_x $north_bank_y] -orientation R0
place_macro -macro_name [[one_instance fakeram7_256x256 *u_bank2*] getName] -location [list $west_bank_x $south_bank_y] -orientation R0
place_macro -macro_name [[one_instance fakeram7_256x256 *u_bank1*] getName] -location [list $east_bank_x $north_bank_y] -orientation MY
place_macro -macro_name [[one_instance fakeram7_256x256 *u_bank3*] getName] -location [list $east_bank_x $south_bank_y] -orientation MY
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Rows cut around partitions and banks with a 2 um keep-out, taps within 25 um of every cell
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 -halo_width_y 2.0

# Power: rails on M1 and M2, M5 straps in the spine and channels, M6 straps over everything, which also
# feed the partitions' M5 supply pins, M7 straps, and the M8 and M9 mesh that the bumps feed
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
# M8 and M9 carry power only. STRAPS_M8 and STRAPS_M9 (width, spacing, pitch and offset in um) let a speed
# grade of higher current put two straps of each net under every bump.
set straps_m8 {1.6 1.6 12.0 3.0}
set straps_m9 {1.6 1.6 12.0 3.0}
foreach layer {M8 M9} {
  set name STRAPS_$layer
  if {[info exists env($name)]} {
    set straps_[string tolower $layer] $env($name)
  }
  lassign [set straps_[string tolower $layer]] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between the M6 and M7 straps and between M8 and M9 get wider cut pitches for the via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name partitions -macro -cells prc_partition
add_pdn_connect -grid partitions -layers {M5 M6}
define_pdn_grid -name banks -macro -cells fakeram7_256x256 -halo 2.0
add_pdn_connect -grid banks -layers {M4 M5}
pdngen

# Pins. The sounding input leaves the west edge and the weight output the east edge, each centred on the
# channel between the partitions: on M4 inside the channel and on M6 above the partitions' edges, clear of
# the M6 straps. AHB, clocks and test enter the north edge over the spine on M5.
proc ports_like {patterns} {
  set found {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        set index 0
        regexp {\[(\d+)\]$} [$bterm getName] -> index
        lappend bits [list $index $bterm]
      }
    }
    foreach bit [lsort -integer -decreasing -index 0 $bits] {
      lappend found [lindex $bit 1]
    }
  }
  return $found
}
set strap_rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6" && ![$box isVia]} {
        lappend strap_rows [list [um [$box yMin]] [um [$box yMax]]]
      }
    }
  }
}
proc clear_of_straps {y} {
  foreach row $::strap_rows {
    if {$y > [lindex $row 0] - 0.1 && $y < [lindex $row 1] + 0.1} {
      return 0
    }
  }
  return 1
}
# Places on one side edge: M4 tracks in the channel, then M6 tracks outwards, nearest the middle first
proc side_slots {count} {
  set slots {}
  set low [expr {$::partition_height + 0.5}]
  set high [expr {$::north_y - 0.5}]
  for {set y [expr {0.012 + ceil(($low - 0.012) / 0.192) * 0.192}]} {$y < $high} {set y [expr {$y + 0.192}]} {
    lappend slots [list [expr {abs($y - $::middle)}] M4 $y]
  }
  for {set step 0} {[llength $slots] < $count} {incr step} {
    foreach y [list [expr {$::north_y + 0.016 + $step * 0.256}] [expr {$::partition_height - 0.240 - $step * 0.256}]] {
      if {[clear_of_straps $y]} {
        lappend slots [list [expr {abs($y - $::middle)}] M6 $y]
      }
    }
  }
  return [lrange [lsort -real -index 0 $slots] 0 [expr {$count - 1}]]
}
proc place_side {ports x} {
  foreach bterm $ports slot [side_slots [llength $ports]] {
    lassign $slot distance layer y
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}
place_side [ports_like {snd_valid snd_ready snd_last snd_data*}] 0
place_side [ports_like {wt_valid wt_ready wt_last wt_data*}] $die_width

set north [concat [ports_like {ahb_*}] [ports_like {hclk clk rst_n}] [ports_like {scan_en test_mode scan_in* scan_out*}]]
set x [snap [expr {$die_width / 2 - [llength $north] * 0.24 / 2}] 0.048]
foreach bterm $north {
  place_pin -pin_name [$bterm getName] -layer M5 -location [list [expr {$x + 0.012}] $die_height] -force_to_die_boundary
  set x [expr {$x + 0.24}]
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
set placed [expr {[llength $north] + [llength [ports_like {snd_*}]] + [llength [ports_like {wt_*}]]}]
if {$placed != $signal_ports} {
  error "pins placed for $placed of $signal_ports ports"
}

source flow/scan_swap.tcl

write_db $env(RESULTS)/floorplan.odb
write_def $env(RESULTS)/floorplan.def

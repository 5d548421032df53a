# prc_partition floorplan

source flow/platform.tcl
read_verilog $env(RESULTS)/synth.v
link_design prc_partition
source flow/read_constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.270

# Outline: 3:2 upright at 56% of synthesized cells plus macros over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / 0.56}]
set core_width [expr {ceil(sqrt($core_area / 1.5) / $site_width) * $site_width}]
set core_height [expr {ceil(1.5 * $core_width / $row_height / 2) * 2 * $row_height}]
# A speed grade keeps the 850 MHz core (CORE_SIZE, width and height in um), so that it fits the same chip
if {[info exists env(CORE_SIZE)]} {
  lassign $env(CORE_SIZE) core_width core_height
}
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $env(TRACKS)
set_routing_layers -signal M2-M5 -clock M2-M5

# Macros along the west edge, pins facing east (MY). The history macros stand side by side in the north-west
# with 9 um pin channels, set back from the north edge so that their nets leave the channels at both ends.
proc macro_named {pattern master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set history [macro_named *u_history* fakeram_256x128]
set taps [macro_named *u_taps* fakeram7_64x256]
if {[llength $history] != 3 || [llength $taps] != 1} {
  error "expected 3 history macros and 1 taps macro, found [llength $history] and [llength $taps]"
}
set channel 9.0
set north_setback 8.1
set core_top [expr {$margin + $core_height}]
set x $margin
foreach inst $history {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $north_setback - $height}]] -orientation MY
  set x [expr {$x + $width + $channel}]
}
place_macro -macro_name [[lindex $taps 0] getName] -location [list $margin $margin] -orientation MY
foreach inst [concat $history $taps] {
  $inst setPlacementStatus FIRM
}

# Rows cut around the macros with a 2 um keep-out, taps within 25 um of every cell
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 -halo_width_y 2.0

# Power: rails on M1 and M2, straps on M5 over the whole partition, macros included. The M5 straps are the
# partition's supply pins, which the top joins from M6.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
define_pdn_grid -name memories -macro -default -halo 2.0
add_pdn_connect -grid memories -layers {M4 M5}
pdngen

# Pins on the east edge on M4, north to south: channel write, control, tap access, weight write, test,
# with the clock and reset in the middle of the edge
proc ports_like {patterns} {
  set found {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        regexp {\[(\d+)\]$} [$bterm getName] -> index
        lappend bits [list [expr {[info exists index] ? $index : 0}] $bterm]
        unset -nocomplain index
      }
    }
    foreach bit [lsort -integer -decreasing -index 0 $bits] {
      lappend found [lindex $bit 1]
    }
  }
  return $found
}
set groups [list \
  [ports_like {ch_valid ch_ready ch_index* ch_data*}] \
  [ports_like {ctl_start ctl_busy ctl_slot* ctl_depth* ctl_alpha*}] \
  [ports_like {clk rst_n}] \
  [ports_like {tap_valid tap_ready tap_write tap_addr* tap_wdata* tap_rdata*}] \
  [ports_like {wr_valid wr_ready wr_index* wr_data*}] \
  [ports_like {scan_en test_mode scan_in* scan_out*}]]
set placed 0
foreach group $groups {
  incr placed [llength $group]
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$placed != $signal_ports} {
  error "pin groups hold $placed of $signal_ports ports"
}
set pin_pitch 0.288
set group_gap 2.016
set track_offset 0.012
set track_pitch 0.048
set middle [expr {$die_height / 2}]
proc put_pin {bterm x y} {
  set y [expr {$::track_offset + round(($y - $::track_offset) / $::track_pitch) * $::track_pitch}]
  place_pin -pin_name [$bterm getName] -layer M4 -location [list $x $y] -force_to_die_boundary
}
lassign $groups channel_pins control_pins clock_pins tap_pins weight_pins test_pins
set y $middle
foreach bterm $clock_pins {
  put_pin $bterm $die_width $y
  set y [expr {$y - $pin_pitch}]
}
set y [expr {$middle + $group_gap}]
foreach group [list $control_pins $channel_pins] {
  foreach bterm [lreverse $group] {
    if {$y > $die_height - $margin} {
      error "pin [$bterm getName] falls off the east edge"
    }
    put_pin $bterm $die_width $y
    set y [expr {$y + $pin_pitch}]
  }
  set y [expr {$y + $group_gap}]
}
set y [expr {$middle - [llength $clock_pins] * $pin_pitch - $group_gap}]
foreach group [list $tap_pins $weight_pins $test_pins] {
  foreach bterm $group {
    if {$y < $margin || $y > $die_height - $margin} {
      error "pin [$bterm getName] falls off the east edge"
    }
    put_pin $bterm $die_width $y
    set y [expr {$y - $pin_pitch}]
  }
  set y [expr {$y - $group_gap}]
}


source flow/scan_swap.tcl

write_db $env(RESULTS)/floorplan.odb
write_def $env(RESULTS)/floorplan.def

# Places that detailed routing left with violations: the cells there get a site of room on each side, and
# the route goes on around them

set report $env(RESULTS)/route_drc.rpt
set handle [open $report]
set boxes [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} [read $handle]]
close $handle
if {[llength $boxes]} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set crowded {}
  foreach {match x0 y0 x1 y1} $boxes {
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[$box xMax] > ($x0 - 0.5) * $dbu && [$box xMin] < ($x1 + 0.5) * $dbu &&
          [$box yMax] > ($y0 - 0.3) * $dbu && [$box yMin] < ($y1 + 0.3) * $dbu} {
        lappend crowded [$inst getName]
      }
    }
  }
  set crowded [lsort -unique $crowded]
  puts "route violations: [expr {[llength $boxes] / 5}] violations, [llength $crowded] cells given room"
  remove_fillers
  set_placement_padding -instances [get_cells $crowded] -left 1 -right 1
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $report -bottom_routing_layer $lowest_layer -top_routing_layer $highest_layer
}

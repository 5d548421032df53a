# Global route of a placed level, on the routing layers that its floorplan set, for the congestion figures
# only; nothing is saved

source flow/platform.tcl
read_db $env(LAYOUT_DB)
source $env(WIRE_RC)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal $lowest-$highest -clock $lowest-$highest
global_route -allow_congestion -congestion_report_file $env(RESULTS)/congestion.rpt -verbose

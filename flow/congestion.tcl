source flow/common.tcl
load_stage $out/8_dpl.odb

# GLOBAL ROUTE
# A trial route of the placed design, only to read congestion; nothing is written back.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/global_route_slack.rpt
report_tns -digits 1 >> $reports/global_route_slack.rpt

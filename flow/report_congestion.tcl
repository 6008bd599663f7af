source [file dirname [info script]]/settings.tcl
load_stage $::env(FLOW_STAGE) $::env(FLOW_STAGE_BASE)
read_sdc $::env(FLOW_SDC)
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# global route with the route stage's adjustments, for the placed design's
# congestion; the database is not written back
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$max_routing_layer 0.10
global_route -congestion_report_file $::env(FLOW_CONGESTION_REPORT) -verbose

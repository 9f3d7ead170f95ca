# Global-route congestion and timing

set ::env(FLOW_BUILD) [file dirname $::env(TIMING_DB)]
source flow/common.tcl
load_design $::env(TIMING_DB)

# Route globally with the layer adjustments that keep Metal2 and Metal3 free for pin access
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -verbose -congestion_report_file $build/reports/congestion_[file rootname [file tail $::env(TIMING_DB)]].rpt

# Timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
